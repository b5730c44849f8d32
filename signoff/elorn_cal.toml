include = "signoff/elorn_cal.limits.toml"
# Release 1.1: the frozen sources with eco/elorn_cal_1.1.patch applied, which eco/tree.sh (make eco-tree) writes
design = "build/eco/tree/design.json"

# The lane's hand-off views (-D lane_views=FOLDER). Before the lane is routed, an early run can take views written
# from its placed database.
[vars]
lane_views = "build/elorn_lane"

[files]
synth = "build/elorn_cal/synth.v"
odb = "build/elorn_cal/final.odb"
gds = "build/elorn_cal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elorn_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elorn_cal_shift.sdc"]

# Port budgets of the shift mode, which the specification leaves to us, from the mean clock arrival at the registers
[[timing.port]]
name = ["tap_*", "paddr", "psel", "penable", "pwrite", "pwdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.000]

[[timing.port]]
name = ["coef_*", "prdata", "pready", "pslverr", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.000]

# memories, with the kit's LEF and Liberty and our own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# lane partition, hardened and placed eight times
[[macro]]
name = "elorn_lane"
lef = "$lane_views/elorn_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/elorn_lane_slow.lib", typical = "$lane_views/elorn_lane_typ.lib", fast = "$lane_views/elorn_lane_fast.lib" }

# hand-off views, committed under views/ and written again by make views
[[rebuilt]]
committed = "views/elorn_cal/*.lef"
built = "build/views/elorn_cal/*.lef"

[[rebuilt]]
committed = "views/elorn_cal/*.lib"
built = "build/views/elorn_cal/*.lib"

[[rebuilt]]
committed = "views/elorn_cal/*.sdc"
built = "build/views/elorn_cal/*.sdc"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow connects every scan flop's enable and stitches the chains after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released by u_clocks.u_sync_rst on clk_smp and u_clocks.u_sync_preset on pclk"

# scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is low in this mode, so no register takes the scan inputs"

# toggles and alive flags, two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_toggle", "u_apb.win_toggle", "u_apb.snap_ack", "u_clocks.rst_pclk_n", "u_apb.u_sync_alive.q"]
reason = "pclk toggles, the APB side's reset state and READY as the APB side sees it, into clk_half"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.cfg_ack", "u_apb_bridge.cfg_wanted", "u_apb_bridge.win_response", "u_apb_bridge.snap_toggle", "u_clocks.func_alive"]
reason = "clk_half toggles, the configuration request and the functional side's reset state, into pclk"

# data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_word", "u_apb.win_write", "u_apb.win_mem", "u_apb.win_addr", "u_apb.win_wdata_hi", "u_apb.win_wdata_lo"]
reason = "configuration words and window requests stay still from the toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.win_response_error", "u_apb_bridge.win_response_rdata", "u_apb_bridge.snap_word"]
reason = "window responses and counter snapshots stay still from the toggle until the acknowledge returns"

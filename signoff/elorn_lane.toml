include = "signoff/elorn_lane.limits.toml"
design = "designs/elorn_lane.json"

# both clocks come from the top's divider, with coincident rising edges
related_clocks = [["clk_smp", "clk_qtr"]]

[files]
synth = "build/elorn_lane/synth.v"
odb = "build/elorn_lane/final.odb"
gds = "build/elorn_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elorn_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elorn_lane_shift.sdc"]

# Port budgets, measured from the mean clock arrival at the lane's registers. The top's fan-out, block control and bank
# reader registers sit at that arrival, so these split each path between the two levels.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_smp_n", "enable", "group_start", "sample", "residual", "sample_prev", "sample_next", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.600]

# tied per instance in the top
[[timing.port]]
name = ["wrap_prev", "wrap_next"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["rst_qtr_n", "bank_swap", "bank_sel"]
modes = ["func"]
input_ns = [0.0, 1.500]

[[timing.port]]
name = "bank_data"
modes = ["func"]
output_ns = [0.0, 3.500]

[[timing.port]]
name = ["rst_smp_n", "enable", "group_start", "sample", "residual", "sample_prev", "sample_next", "wrap_prev", "wrap_next", "rst_qtr_n", "bank_swap", "bank_sel", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.000]

[[timing.port]]
name = ["bank_data", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.000]

# hand-off views, committed under views/ and written again by make views
[[rebuilt]]
committed = "views/elorn_lane/*.lef"
built = "build/views/elorn_lane/*.lef"

[[rebuilt]]
committed = "views/elorn_lane/*.lib"
built = "build/views/elorn_lane/*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches two chains after global placement"

# Elorn-CAL top level, ASAP7

export ELORN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Views of the hardened lane. Before the lane is routed, views written from its placed database can stand in
# (ELORN_LANE_VIEWS=FOLDER on make's command line).
ELORN_LANE_VIEWS ?= $(ELORN_ROOT)/build/elorn_lane

export DESIGN_NAME = elorn_cal
export DESIGN_NICKNAME = elorn_cal
export PLATFORM = asap7

# sources
# Release 1.1 is built from the frozen sources with eco/elorn_cal_1.1.patch applied, a copy that eco/tree.sh writes
# into build/eco/tree (make eco-tree). The lane is a hardened block: synthesis keeps it as a black box with its RTL's
# ports, and later stages take its abstract and timing views. The clock gate, clock mux and clock buffer wrappers are
# replaced by kit cells.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ELORN_ROOT)/build/eco/tree/rtl/elorn_pkg.sv \
                       $(ELORN_ROOT)/build/eco/tree/rtl/elorn_solver_pkg.sv \
                       $(filter-out %/elorn_pkg.sv %/elorn_solver_pkg.sv %/elorn_clock_gate.sv %/elorn_clock_mux.sv %/elorn_clock_buffer.sv, \
                         $(sort $(wildcard $(ELORN_ROOT)/build/eco/tree/rtl/*.sv))) \
                       $(ELORN_ROOT)/flow/cells/elorn_clock_gate_asap7.v \
                       $(ELORN_ROOT)/flow/cells/elorn_clock_mux_asap7.v \
                       $(ELORN_ROOT)/flow/cells/elorn_clock_buffer_asap7.v
export SYNTH_BLACKBOXES = elorn_lane
export SDC_FILE = $(ELORN_ROOT)/constraints/elorn_cal_func.sdc
export ELORN_SDC = $(SDC_FILE)

# macros
# The lane's Liberty goes only into the corner lists, so that synthesis can run before the lane has views.
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(ELORN_LANE_VIEWS)/elorn_lane.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export ADDITIONAL_GDS = $(ELORN_LANE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ELORN_LANE_VIEWS)/elorn_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ELORN_LANE_VIEWS)/elorn_lane_fast.lib

# synthesis
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_MAP_FILE = $(ELORN_ROOT)/flow/cells/elorn_dff_map_asap7.v

# floorplan
# Channels and margins are whole placement sites (0.054 um), so that the lanes stay on the row grid.
export ELORN_CHANNEL = 8.64
export ELORN_SOUTH_STRIP = 10.8
export ELORN_EAST_MARGIN = 30.24
# The north band carries the memory buses east and west under the memory row, where the macros leave only M6 free
# for horizontal wires. At 10.8 um global routing overflowed by 3,245 at the channel mouths. At 27 um the solver
# sits under its memories and a global route of the placed top has no overflow.
export ELORN_NORTH_BAND = 27.0
export ELORN_TOP_UTILIZATION = 45
export ELORN_MEMORY_CHANNEL = 10.044
export ELORN_M5_STRAP_PITCH = 5.4
export ELORN_M5_STRAP_OFFSET = 0.3
export PRE_FLOORPLAN_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_floorplan.tcl
export POST_FLOORPLAN_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_pins.tcl
export MACRO_PLACEMENT_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_tapcell.tcl
export PDN_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_pdn.tcl

# placement
# The top's own cells fill a sixth of the area beside the macros, so global placement skips its routability passes.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# Repair puts buffers on the long wires through the plain channels between lanes, up to 63 um from the nearest row.
# Legalization may move them that far, out to the mouth of the channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 300}
export ELORN_SCAN_CHAINS = {scan_in[16] scan_out[16] {u_clocks.u_mux_half.mux:H}} \
                           {scan_in[17] scan_out[17] {u_clocks.u_mux_smp.mux:L u_clocks.u_mux_pclk.mux:H u_clocks.u_mux_smp.mux:H u_clocks.u_mux_qtr.mux:H}}
export ELORN_SCAN_NOT_LAST = *u_sync_*.first*
export POST_GLOBAL_PLACE_TCL = $(ELORN_ROOT)/flow/scripts/scan_stitch.tcl
export ELORN_SCAN_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R
export PRE_RESIZE_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_resize.tcl
# Repair aims 30% under the slew limits, because the routed wires of the long nets through the channels came out
# slower than their estimates (0.54 ns at SS against the limit of 0.32 ns).
export SLEW_MARGIN = 30

# clock tree and repair
export LAYER_PARASITICS_FILE = $(ELORN_ROOT)/flow/scripts/elorn_cal_rc.tcl
# SLVT buffers for the trees. The lanes add about 290 ps of their own behind the pins, and with LVT buffers (and RVT
# cells at the clock entry) the lane registers sat 130 ps later at the slow corner.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export PRE_CTS_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_post_cts.tcl
# Script of the shift-mode hold step after the tree (cal-shift-hold in flow/flow.mk), named here so that a change
# to it redoes the tree stage
export ELORN_SHIFT_HOLD_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_shift_hold.tcl
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_grt.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Hold margins at global route. On the first rebuild the routed top missed functional hold by 11.4 ps at 8
# endpoints that had +20 ps here, and shift-mode hold by 34.5 ps more than a global route in the session showed.
# A margin of 45 ps in the functional mode put 6,408 endpoints under repair here, and 35 ps in shift mode 4,848
# (each at about 100 endpoints a minute), so the margins stay modest, and the misses that remain are left to the
# ECO. The shift-mode repair runs after the flow's global route in a session of its own (cal-grt-hold in
# flow/flow.mk).
export ELORN_GRT_HOLD_MARGIN = 25
export ELORN_GRT_SHIFT_HOLD_MARGIN = 10
export ELORN_GRT_HOLD_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_grt_hold.tcl
export MIN_CLK_ROUTING_LAYER = M4

# finish
export PRE_FINAL_REPORT_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_final.tcl

# ECO on the routed database (cal-eco in flow/flow.mk), in rounds between routing and the finish. The finish stage
# follows these settings, so that a change here also finishes the top again.
export ELORN_ECO_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_eco.tcl
export ELORN_ECO_FIND_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_eco_find.tcl
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ELORN_LANE_VIEWS)/elorn_lane_typ.lib
# Hold buffers bring each endpoint to 10 ps at FF, the margin that flat timing needs over the block alone.
export ELORN_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ELORN_ECO_HOLD_TARGET = 10
export ELORN_ECO_HOLD_MAX_BUFFERS = 4
export ELORN_ECO_SETUP_KEEP = 20
export ELORN_ECO_SLEW_MARGIN = 10
export ELORN_ECO_SLEW_CELL = BUFx6f_ASAP7_75t_L
export ELORN_ECO_CLOCK_SLEW = 60
export ELORN_ECO_CLOCK_CELL = BUFx16f_ASAP7_75t_SL
# A repeater halfway along a slew net drives 80 to 130 um of wire and one or a few loads.
export ELORN_ECO_REPEATER_CELL = BUFx12f_ASAP7_75t_L
# A register clock pin farther than this (um) from its leaf buffer, on a leaf over the clock slew limit, goes to a
# nearer leaf or behind a clock buffer of its own.
export ELORN_ECO_SINK_DISTANCE = 25
# Lane clock trim: a lane whose clk_qtr leads its clk_smp by more than this (ps, SS) gets SLVT buffers at its pin.
export ELORN_ECO_TRIM_CELL = BUFx4_ASAP7_75t_SL
export ELORN_ECO_TRIM_LIMIT = 12
# clk_smp branch trim: the top's clk_smp registers are held within this (ps, SS, before the credit of the tree's
# common part, 6.5 ps on the build from d58823c) of the lanes' latest register, about 10 ps under the 100 ps limit.
export ELORN_ECO_SMP_SKEW = 95
# Flat findings (elorn_cal_eco_flat.tcl), and memory pins where a trial buffer shows no gain, estimate a chain from
# the shortfall at this much hold per buffer, below the 9.9 to 12 ps (median 10.9) that one BUFx2 added at FF in the
# first ECO's own findings.
export ELORN_ECO_FLAT_TCL = $(ELORN_ROOT)/flow/scripts/elorn_cal_eco_flat_run.tcl
export ELORN_ECO_FLAT_HOLD_STEP = 6

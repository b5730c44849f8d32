# Elorn lane partition, ASAP7

export ELORN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = elorn_lane
export DESIGN_NICKNAME = elorn_lane
export PLATFORM = asap7

# sources
# The clock gate wrapper is replaced by a file that instantiates ICGx1, so the RTL's latch and AND never reach Yosys.
export VERILOG_FILES = $(ELORN_ROOT)/rtl/elorn_pkg.sv \
                       $(filter-out %/elorn_clock_gate.sv,$(sort $(wildcard $(ELORN_ROOT)/rtl/elorn_lane*.sv))) \
                       $(ELORN_ROOT)/flow/cells/elorn_clock_gate_asap7.v
export SDC_FILE = $(ELORN_ROOT)/constraints/elorn_lane_func.sdc
export ELORN_SDC = $(SDC_FILE)

# corners and threshold voltages
# RVT comes first, so flops and clock buffers stay RVT, with LVT and SLVT for speed.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# synthesis
# The stock adder map and ABC's own pass leave slow ripple adders in the multipliers. Every $lcu becomes a
# Kogge-Stone adder through ORFS's own extra map, which applies while SYNTH_OPERATIONS_ARGS stays unset.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_MAP_FILE = $(ELORN_ROOT)/flow/cells/elorn_dff_map_asap7.v

# floorplan
export ELORN_UTILIZATION = 58
export ELORN_ASPECT = 2.04
export ELORN_CORE_SPACE = 1.08 1.08 0.54 0.54
export ELORN_M5_STRAP_PITCH = 5.4
export ELORN_M5_STRAP_OFFSET = 0.3
export PRE_FLOORPLAN_TCL = $(ELORN_ROOT)/flow/scripts/elorn_lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(ELORN_ROOT)/flow/scripts/elorn_lane_pins.tcl
export PDN_TCL = $(ELORN_ROOT)/flow/scripts/elorn_lane_pdn.tcl

# placement
export PLACE_DENSITY = 0.66
export ELORN_SCAN_CHAINS = {scan_in[0] scan_out[0] {clk_smp:H}} {scan_in[1] scan_out[1] {clk_qtr:H}}
export POST_GLOBAL_PLACE_TCL = $(ELORN_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(ELORN_ROOT)/flow/scripts/scan_enable.tcl
export POST_RESIZE_TCL = $(ELORN_ROOT)/flow/scripts/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(ELORN_ROOT)/flow/scripts/supply_connect.tcl

# clock tree and repair
export LAYER_PARASITICS_FILE = $(ELORN_ROOT)/flow/scripts/elorn_lane_rc.tcl
# Both trees are built from SLVT buffers, because the early and late derates widen every skew in proportion to the
# insertion. With the stock RVT BUFx24 the lane's own insertion was about 310 ps and each clock spread over 70 ps.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export ELORN_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export ELORN_TREE_ROOT_CELL = BUFx16f_ASAP7_75t_SL
# Leaf clusters of at most 30 sinks within 25 um. Against 20 sinks within 20 um the gated branches need a third fewer
# leaves and reach their registers about 4 ps sooner. With 40 sinks within 30 um the leaves were too coarse to trim,
# and they ended 12 ps apart instead of 6.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(ELORN_ROOT)/flow/scripts/elorn_lane_cts.tcl
# Cells that a leaf may take when it is trimmed to the common insertion, and the slew it may leave at its registers
# (ps, slow corner). At 45 ps the slowest leaves reached 52 ps at global route, and at 30 ps too few cells were left
# to slow the early leaves, which ended 21 ps apart.
ELORN_TREE_LEAF_SIZES = BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export ELORN_TREE_LEAF_CELLS = $(foreach size,$(ELORN_TREE_LEAF_SIZES),$(foreach vt,SL L R,$(size)_ASAP7_75t_$(vt)))
export ELORN_TREE_LEAF_SLEW = 35
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ELORN_ROOT)/flow/scripts/elorn_lane_post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Shift-mode hold repair on the global route, in a session of its own, before detailed routing

# The shift-mode step after the tree (elorn_cal_shift_hold.tcl) repairs on placement parasitics. On the first
# rebuild it left every endpoint above zero there (+11.6 ps at FF), and the routed top then missed by 84.1 ps at
# 643 endpoints. Asked on the global-routed database, the same check read -26.9 ps with parasitics estimated from
# the database alone and -49.6 ps after a global route in the session, so the estimate that sees the routes is the
# only one close enough, and it was still 34.5 ps short of the routed figure. This step therefore routes the
# database again in the session, repairs shift-mode hold at both corners with a margin above that gap
# (ELORN_GRT_SHIFT_HOLD_MARGIN), routes the changed nets and writes the global-routed database back.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_shift.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# As at the tree: the coefficient port's hold is judged in the functional mode.
set_false_path -hold -to [get_ports {coef_valid coef_addr* coef_data*}]

# The M3 blockage of the channels is in the database, their M5 adjustment is not.
source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_channels.tcl
elorn_channel_adjust
set route_args [concat $::env(GLOBAL_ROUTE_ARGS)]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt {*}$route_args
estimate_parasitics -global_routing

proc grt_hold_summary {label} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set count [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000]]
    puts "shift hold at global route $label: $corner worst $worst ps, $count endpoints below zero"
  }
}

grt_hold_summary before
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ELORN_GRT_SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
grt_hold_summary after

# Trunk spacing
# The tree hook's trunk and strip leaf nets ran at minimum M4 spacing beside each other and beside long data wires
# in the south strip. On the routed top, coupling on the next track made the east lanes' clk_smp 11 to 25 ps later
# and their clk_qtr 20 to 30 ps earlier than the west lanes'. They get five times the minimum spacing for the
# detailed route. The global route does not carry the rule: with it, the route dropped the rule net by net and
# started its iterations again for each, and an incremental route after setting it rerouted none of these nets.
# The coefficient port's leaf nets go without it: among its 143 registers, packed at the south-east corner, the
# rule left 8 to 29 M2 and M3 spacing violations through 22 iterations of the flow's detailed route.
create_ndr -name elorn_trunk -spacing {M2:M7 *5}
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule elorn_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[regexp {^(lane_trunk_|strip_trunk|strip_leaf_|strip_far_|coef_trunk).*_net$} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
if {$trunks == 0} { utl::error FLW 967 "no trunk nets found for elorn_trunk" }
puts "grt hold: elorn_trunk on $trunks trunk and strip leaf nets"

# global_route stops with an error on overflow, so reaching this line means none.
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb

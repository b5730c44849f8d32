# Shift-mode hold repair on the built tree, in a session of its own

# The tree stage repairs the functional mode only. In shift mode tclk runs every tree through the muxes, so paths
# that are asynchronous in the functional mode (the APB window into the memories, the synchronizers) become hold
# checks between trees that are balanced only to within 100 ps. OpenSTA keeps one constraint set per session, and
# reading the shift SDC over the functional one stops on the ports' reference pins, so this mode gets its own step.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_shift.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The coefficient port's hold is judged in the functional mode, one corner at a time (the tree stage's note), and
# shift buffers there would eat its setup.
set_false_path -hold -to [get_ports {coef_valid coef_addr* coef_data*}]

proc shift_hold_summary {label} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set count [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000]]
    puts "shift hold $label: $corner worst $worst ps, $count endpoints below zero"
  }
}

shift_hold_summary before
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
shift_hold_summary after

write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ELORN_SHIFT_OUT)] ? $::env(ELORN_SHIFT_OUT) : {4_cts.odb}}]

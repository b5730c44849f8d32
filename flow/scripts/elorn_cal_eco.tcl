# ECO on the routed top, one mode and one corner per session

# The flow repairs in one functional session with both corners loaded and without the SDC's derates, which its
# written SDC drops. Three kinds of miss are left for here: setup with 5% OCV where a path crosses the whole
# insertion (the reset synchronizer into the root-clocked dividers), shift-mode hold between trees that are
# asynchronous in functional mode, and the coefficient port, whose forwarded clock gets the slow corner's latency
# in a two-corner session. Each round reads the committed SDC of one mode with one corner, repairs setup or hold on
# the routed database and routes the changes.
set mode $::env(ELORN_ECO_MODE)
set check $::env(ELORN_ECO_CHECK)
set round ${mode}_${check}_$::env(CORNERS)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A round without a miss leaves the database as it is.
set worst [expr {$check eq "setup" ? [sta::worst_slack_cmd max] : [sta::worst_slack_cmd min]}]
if {$worst >= 0} {
  puts [format "eco: %s, worst slack %.1f ps, nothing to repair" $round [sta::time_sta_ui $worst]]
  exit
}

# repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
remove_fillers
global_route -start_incremental
if {$check eq "setup"} {
  repair_timing -setup -setup_margin 5 -verbose
} else {
  repair_timing -hold -hold_margin 10 -verbose
}

# Only new and resized cells may move, so the rest of the routing stays valid.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: $round, [llength $moved] new or resized cells"

# The wires of every net on a new or resized cell are routed again.
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
# On the routed database the incremental pass stopped with GRT-0116 after 61 hold buffers, where the full global
# route had no overflow. Congestion is allowed here, and the detailed router settles the few new nets.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/elorn_eco_${round}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# result
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_$round.odb
write_db $::env(RESULTS_DIR)/5_route.odb

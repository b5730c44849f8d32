# Register clock pins far from their leaf buffer, after the ECO rounds

# Repair after the tree can leave a register 50 um from its leaf buffer, and the ECO's clock step moves only memory
# pins. On the release 1.1 build from 83c3b61 three leaves stayed over the kit's 60 ps of clock slew at TT this way:
# clknet_leaf_15_pclk_tree at 142.1 ps (u_apb.win_wdata_lo[14] and [28], 48 um east of the leaf buffer, with no
# other pclk leaf near them), clknet_leaf_27_clk_half at 80.8 ps and clknet_leaf_7_clk_half at 60.2 ps. On each leaf
# that the last round's typical-corner findings name, a register clock pin farther than ELORN_ECO_SINK_DISTANCE from
# the leaf buffer goes to the nearest leaf of the same clock whose buffer is within half that distance, or else
# behind a clock buffer of its own beside it. The data nets and the touched clock nets are then routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::env(ELORN_ECO_SINK_DISTANCE) * $dbu)}]
set round $::env(ELORN_ECO_ROUNDS)

set findings $::env(RESULTS_DIR)/eco_${round}_find_func_typ.tcl
if {![file exists $findings]} { utl::error FLW 973 "ECO findings $findings are missing" }
set eco_clock_slew {}
source $findings

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return ""
}

# leaf buffers by clock
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} { continue }
  set point [driver_point $net]
  if {$point ne ""} { dict lappend leaves $tree [list $net $point] }
}

# far pins of the named leaves
set moves {}
set buffered {}
dict for {name slew} $eco_clock_slew {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> tree]} {
    utl::warn FLW 974 "clock net $name is not a leaf of the tree and is left"
    continue
  }
  set driver [driver_point $net]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} { continue }
    if {![[[$iterm getInst] getMaster] isSequential]} { continue }
    lassign [$iterm getAvgXY] found x y
    set pin [list $x $y]
    if {[distance $pin $driver] <= $limit} { continue }
    set best ""
    foreach other [dict get $leaves $tree] {
      lassign $other other_net other_driver
      if {$other_net eq $net || [distance $pin $other_driver] > $limit / 2} { continue }
      if {$best eq "" || [distance $pin $other_driver] < [distance $pin [lindex $best 1]]} { set best $other }
    }
    if {$best eq ""} {
      lappend far [list $iterm $pin]
    } else {
      lappend moves [list $iterm $net [lindex $best 0] [distance $pin $driver] [distance $pin [lindex $best 1]]]
    }
  }
  if {[llength $far]} { dict set buffered $name $far }
  puts [format "eco sinks: %s (%.1f ps), %d pins to other leaves, %d behind a buffer" $name $slew \
    [llength [lsearch -all -index 1 $moves $net]] [llength $far]]
}
if {[llength $moves] == 0 && [dict size $buffered] == 0} {
  puts "eco sinks: nothing to change"
  exit
}

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
remove_fillers
source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_channels.tcl
elorn_channel_adjust
global_route -start_incremental
set touched {}

foreach move $moves {
  lassign $move iterm from to before after
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] 1
  dict set touched [$to getName] 1
  puts [format "eco sinks: %s from %s (%.1f um) to %s (%.1f um)" [$iterm getName] [$from getName] \
    [expr {double($before) / $dbu}] [$to getName] [expr {double($after) / $dbu}]]
}

set clock_cell $::env(ELORN_ECO_CLOCK_CELL)
set count 0
dict for {name far} $buffered {
  set iterms [lmap item $far { lindex $item 0 }]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} { continue }
    if {$iterm in $iterms} { lappend pins $pin }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 0 }]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 1 }]] / [llength $far]}]
  set buffer eco_sinks_clock_[incr count]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer \
    -net_name ${buffer}_net]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  dict set touched $name 1
  dict set touched [[[$inst findITerm Y] getNet] getName] 1
  puts [format "eco sinks: %d pins of %s behind %s at %.1f %.1f um" [llength $pins] $name [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Only the new buffers may move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
global_route -end_incremental -allow_congestion

# Route the data nets again
# As in the ECO rounds (elorn_cal_eco.tcl), every data wire is destroyed and routed again from the guides, and the
# clock nets keep theirs but for the touched ones. A detailed route around the standing wires did not converge on
# this build: 3,401 violations after its first pass and 3,321 after its second.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
pin_access
if {[catch {global_route {*}$::env(GLOBAL_ROUTE_ARGS)} message]} {
  utl::warn FLW 968 "the global route after the incremental one stopped ($message), its guides stand"
}
foreach item $trunk_nets {
  lassign $item net rule
  $net setNonDefaultRule $rule
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} { continue }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco sinks: wires of $destroyed nets destroyed"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set arguments [concat -output_drc $::env(REPORTS_DIR)/eco_sinks_drc.rpt -verbose 1 $arguments]
set start [clock seconds]
if {[catch {detailed_route {*}$arguments} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $stream]
  close $stream
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco sinks: wires of [[$iterm getNet] getName] destroyed after DRT-1231 at $pin"
  }
  detailed_route {*}$arguments
}
set violations [drt::detailed_route_num_drvs]
puts "eco sinks: [llength $moves] pins moved, $count clock buffers, [dict size $touched] clock nets routed again,\
  detailed route [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} { utl::error FLW 971 "the clock sink ECO left $violations routing violations" }
if {![design_is_routed]} { utl::error FLW 972 "the clock sink ECO left unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_sinks.odb
write_db $::env(RESULTS_DIR)/5_route.odb

# Slew nets across the lane row that the last ECO round left, routed again on M7

# A net from the north band to the south strip crosses the lane row, where no repeater fits. The global route
# blocks M3 and M5 in the channels, but a reroute can still take the east or west margin on M2 to M4, and on the
# build from 19ed661 the second round's route put net8497 and net8498 (BUFx16f drivers beside lane 7) on 128 um of
# M3 down the east margin, with 0.41 and 0.36 ns of slew at their far ends at SS (limit 0.32 ns), where the round's
# repeater rule found no point. Such a net is routed again with M2 to M6 taken out of the global router's capacity
# over the whole height of the row during the incremental global route, so that it crosses on M7 (13 ohm/um), and
# every data net is then routed again from its guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ELORN_ECO_ROUNDS)

set findings $::env(RESULTS_DIR)/eco_${round}_find_func_slow.tcl
if {![file exists $findings]} { utl::error FLW 975 "ECO findings $findings are missing" }
set eco_slew {}
source $findings

# the lane row
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "elorn_lane"} { continue }
  set box [$inst getBBox]
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} { set row_bottom [$box yMin] }
  if {$row_top eq "" || [$box yMax] > $row_top} { set row_top [$box yMax] }
}
if {$row_bottom eq ""} { utl::error FLW 976 "no lane found" }

# nets with pins on both sides of the row
set crossings {}
dict for {name slew} $eco_slew {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    utl::warn FLW 977 "slew net $name is not in the routed database"
    continue
  }
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$y < $row_bottom} { set below 1 }
    if {$y > $row_top} { set above 1 }
  }
  if {$below && $above} {
    lappend crossings $net
    puts [format "eco crossings: %s (%.1f ps at the last find) crosses the lane row" [$net getName] $slew]
  }
}
if {[llength $crossings] == 0} {
  puts "eco crossings: nothing to change"
  exit
}

remove_fillers
source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_channels.tcl
elorn_channel_adjust
set die [$block getDieArea]
set row [lmap value [list [$die xMin] $row_bottom [$die xMax] $row_top] { expr {double($value) / $dbu} }]
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_region_adjustment $row -layer $layer -adjustment 1.0
}
global_route -start_incremental
foreach net $crossings {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_region_adjustment $row -layer $layer -adjustment 0.0
}

# Route the whole top again, as the ECO rounds do (elorn_cal_eco.tcl). A detailed route around the standing wires
# grew to 1,976 violations at 30% of its first pass on this build, and was stopped there at 18.5 GB.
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
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco crossings: wires of $destroyed nets destroyed"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set arguments [concat -output_drc $::env(REPORTS_DIR)/eco_crossings_drc.rpt -verbose 1 $arguments]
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
    puts "eco crossings: wires of [[$iterm getNet] getName] destroyed after DRT-1231 at $pin"
  }
  detailed_route {*}$arguments
}
set violations [drt::detailed_route_num_drvs]
puts "eco crossings: [llength $crossings] nets routed again, detailed route [expr {[clock seconds] - $start}] s,\
  $violations violations"
if {$violations > 0} { utl::error FLW 978 "the crossing ECO left $violations routing violations" }
if {![design_is_routed]} { utl::error FLW 979 "the crossing ECO left unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_crossings.odb
write_db $::env(RESULTS_DIR)/5_route.odb

# Layers of the crossings after the route, written after the database
set tech [ord::get_db_tech]
foreach net $crossings {
  set lengths [drt::route_layer_lengths [$net getWire]]
  set text {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend text [format "%s %.1f" $layer [expr {double([lindex $lengths [[$tech findLayer $layer] getNumber]]) / $dbu}]]
  }
  puts "eco crossings: [$net getName] now [join $text {, }]"
}

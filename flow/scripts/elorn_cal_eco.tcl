# ECO on the routed top, one mode and one corner per session

# The flow repairs in one functional session with both corners loaded and without the SDC's derates, which its
# written SDC drops. Three kinds of miss are left for here: setup with 5% OCV where a path crosses the whole
# insertion (the reset synchronizer into the root-clocked dividers), shift-mode hold between trees that are
# asynchronous in functional mode, and the coefficient port, whose forwarded clock gets the slow corner's latency
# in a two-corner session. Each round reads the committed SDC of one mode with one corner, repairs setup or hold on
# the routed database and routes only the nets that the repair touched.
set mode $::env(ELORN_ECO_MODE)
set check $::env(ELORN_ECO_CHECK)
set round ${mode}_${check}_$::env(CORNERS)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_slack {label} {
  upvar #0 check check round round
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst [sta::time_sta_ui [expr {$delay eq "max" ? [sta::worst_slack_cmd max] : [sta::worst_slack_cmd min]}]]
  puts [format "eco: %s %s, worst %s slack %.1f ps, %d endpoints below zero" $round $label $check $worst [llength $paths]]
  return $worst
}

# Wire length (dbu, routing layers only) and encoded size of every routed net, to find the nets that routing changed
proc eco_wires {} {
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getNumber] }
  }
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set lengths [drt::route_layer_lengths $wire]
    set total 0
    foreach number $routing { incr total [lindex $lengths $number] }
    dict set wires [$net getName] [list $total [$wire length]]
  }
  return $wires
}

# Parasitics from global routing
# Extraction rewrites every routed wire in the order it walks them, and the detailed router reads such wires back as
# different shapes: after extract_parasitics its first pass counted over 100,000 violations on a database that it
# reads clean otherwise. The session therefore repairs on global-route parasitics, as the flow's global route step
# does, writes the database before it extracts, and judges the result on extracted parasitics only at the end.
# With the extracted parasitics of all 48,000 nets loaded, hold repair also took minutes for ten moves.
set wires_before [eco_wires]
remove_fillers
global_route -allow_congestion
estimate_parasitics -global_routing
set worst [eco_slack "before, global-route parasitics, all endpoints"]

# In shift mode the coefficient port's hold is judged in the functional mode, as in the shift hold step after the
# tree, and shift buffers there would eat its setup.
if {$mode eq "shift"} {
  set_false_path -hold -to [get_ports {coef_valid coef_addr* coef_data*}]
  set worst [eco_slack "before, without the coefficient port"]
}

# A round without a miss leaves the database as it is.
if {$worst >= 0} {
  puts "eco: $round, nothing to repair"
  exit
}

# repair
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set limit {}
if {[info exists ::env(ELORN_ECO_BUFFER_PERCENT)]} {
  set limit [list -max_buffer_percent $::env(ELORN_ECO_BUFFER_PERCENT)]
}
# A capped repair stops with RSZ-0060 once it has inserted its share of buffers, and keeps them.
set repair [expr {$check eq "setup" ? {-setup -setup_margin 5} : {-hold -hold_margin 10}}]
if {[catch {repair_timing {*}$repair {*}$limit -verbose} message]} {
  if {$limit eq {} || ![string match *RSZ-0060* $message]} { error $message }
}

# Only new and resized cells may move, so the rest of the routing stays valid.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

# Guides for the new and changed nets
global_route -end_incremental -allow_congestion

# Nets to route: those with two or more pins and no wire
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $net }
}
puts "eco: $round, [llength $open] nets to route"

# Window of the routing change
# The detailed router walks the whole die in every pass even when only a few nets lack wires. Nets that cannot come
# near the changed nets are hidden from it to shorten the passes: their wires are detached and their guides
# removed, and both return after the router. Making them special nets instead stopped the router's write-back with
# DRT-0300, because their pins get no preferred access point. The margin covers a router window (7 gcells) on each side of the guides
# of the open nets, so that every wire the router can see or move near a change is still in its view. The router's
# own count cannot see a clash with a hidden net, so the sign-off drc check after the finish is what shows one.
set margin [expr {round(10.0 * $dbu)}]
set bin [expr {5 * $dbu}]
set window {}
foreach net $open {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
        dict set window $x,$y 1
      }
    }
  }
}

proc eco_near {net} {
  upvar #0 window window bin bin
  set guides [$net getGuides]
  if {[llength $guides] == 0} { return 1 }
  set box [[lindex $guides 0] getBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach guide $guides {
    set box [$guide getBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[dict exists $window $x,$y]} { return 1 }
    }
  }
  return 0
}

set hidden {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [eco_near $net]} { continue }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set wire [$net getWire]
  $wire detach
  lappend hidden [list $net $wire $guides]
}
puts "eco: $round, [llength $hidden] nets outside the window hidden from the router"

# detailed route
# With the stock window of 7 gcells the router's first pass on this top passed 17 GB a third of the way across the
# die, so the passes that route the open nets (0 to 2) run in windows of 5 gcells, stepped by hand, and the later
# passes follow the stock schedule. Nets that already have wires are not ripped up in the first three passes
# (ripup mode 3, incremental).
# A pin without access point (DRT-1231) has stopped this step on nets that the repair did not touch. Their wires
# are destroyed as well and the step runs once more.
set start [clock seconds]
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set arguments [list -output_drc $::env(REPORTS_DIR)/elorn_eco_${round}_drc.rpt -verbose 1 -single_step_dr]

proc eco_detailed_route {arguments} {
  detailed_route {*}$arguments
  set shape 8
  set marker 32
  drt::step_dr 5 0 3 $shape 0 $shape 0.95 3 1
  drt::step_dr 5 -2 3 $shape $shape $shape 0.95 3 1
  drt::step_dr 5 -4 3 $shape $shape $shape 0.95 3 1
  set schedule {
    {7 0 8 1 1 2} {7 -1 8 1 1 2} {7 -2 8 1 1 2} {7 -3 8 1 1 2} {7 -4 8 1 1 2} {7 -5 8 1 1 2} {7 -6 8 1 1 2}
    {7 0 8 2 1 3} {7 -1 8 2 1 3} {7 -2 8 2 1 3} {7 -3 8 2 1 3} {7 -4 8 2 1 3} {7 -5 8 2 1 4} {7 -6 8 2 1 4}
    {7 0 8 4 1 4} {7 -1 8 4 1 4} {7 -2 8 4 1 10} {7 -3 8 4 1 10} {7 -4 8 4 1 10} {7 -6 8 4 1 10}
    {7 0 8 8 2 10} {7 -1 8 8 2 10} {7 -2 8 8 2 10} {7 -3 8 8 2 10} {7 -5 8 8 2 50} {7 -6 8 8 2 50}
  }
  foreach pass $schedule {
    if {[drt::detailed_route_num_drvs] == 0} { break }
    lassign $pass size offset iterations drc markers fixed
    drt::step_dr $size $offset $iterations [expr {$drc * $shape}] [expr {$markers * $marker}] \
      [expr {$fixed * $shape}] 0.95 0 0
  }
  drt::step_end
}

if {[catch {eco_detailed_route $arguments} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: $round, wires of [[$iterm getNet] getName] destroyed after DRT-1231 at $pin"
  }
  eco_detailed_route $arguments
}
puts "eco: $round, detailed route [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"

# The hidden nets return with their own wires and guides.
foreach entry $hidden {
  lassign $entry net wire guides
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via x1 y1 x2 y2 congested jumper term
    set created [odb::dbGuide_create $net $layer $via [odb::Rect $x1 $y1 $x2 $y2] $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
}

filler_placement $::env(FILL_CELLS)
global_connect

# Routing change against the database read
set wires_after [eco_wires]
set changed 0
set length_before 0
set length_after 0
dict for {name figures} $wires_after {
  incr length_after [lindex $figures 0]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $figures} { incr changed }
}
set lost 0
dict for {name figures} $wires_before {
  incr length_before [lindex $figures 0]
  if {![dict exists $wires_after $name]} { incr lost }
}
puts [format "eco: %s, %d nets with new wires, %d nets without wire, wire length %.1f um before and %.1f um after" \
  $round $changed $lost [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

# result
set output [expr {[info exists ::env(ELORN_ECO_OUT)] ? $::env(ELORN_ECO_OUT) : "5_route.odb"}]
if {$output eq "5_route.odb"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_$round.odb
}
write_db $::env(RESULTS_DIR)/$output
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_slack "after, extracted parasitics"

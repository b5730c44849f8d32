# ECO on the routed top, from the findings of elorn_cal_eco_find.tcl

# The edits come from sign-off's kind of timing on the finished database (one mode and corner per session), so
# this session needs no timing of its own. It reads the routed database, makes the edits, places only the new and
# resized cells, routes the whole top again on a new global route and writes the routed database back. Nothing here
# extracts, because the finish does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(ELORN_ECO_ROUND)
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc findings {mode corner} {
  upvar #0 round round
  set path $::env(RESULTS_DIR)/eco_${round}_find_${mode}_$corner.tcl
  if {![file exists $path]} { utl::error FLW 955 "ECO findings $path are missing" }
  set eco_hold {}
  set eco_slew {}
  set eco_clock_slew {}
  set eco_lane_trim {}
  source $path
  return [list $eco_hold $eco_slew $eco_clock_slew $eco_lane_trim]
}

source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_eco_chains.tcl
set chains [hold_chains $round]
set slew_nets [lindex [findings func slow] 1]
set clock_nets [lindex [findings func typ] 2]
set lane_trims [lindex [findings func slow] 3]
puts "eco: round $round, [dict size $chains] hold chains, [dict size $slew_nets] slew nets, [dict size $clock_nets] clock nets,\
  [dict size $lane_trims] lane clock pins to trim"

# The findings name nets as the timer does, and sta_to_db_net finds them with their escaped brackets.
proc db_net {name} {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} { return "NULL" }
  return [sta::sta_to_db_net $nets]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
  upvar #0 dbu dbu
  return [lmap value $point { expr {double($value) / $dbu} }]
}

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
remove_fillers
source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_channels.tcl
elorn_channel_adjust
global_route -start_incremental
set rerouted {}

# clock slew
# A leaf net that carries memory clock pins as well as registers is slowed by the macros' pin load and the wire
# out to their pins. The memory pins get buffers of their own, one for each pair of memories whose pins face one
# channel, which leaves the leaf to its registers. The channel has no rows, so the buffer is legalized into the
# gap beside the pair, 15 to 30 um from its pins. On the release 1.1 build from d58823c one buffer took the clock
# pins of P macros 0 to 3 and reached the second pair with 130 ps of wire delay and 0.30 ns of slew, which cost
# 21 ps of hold at FF at their inputs.
set clock_cell $::env(ELORN_ECO_CLOCK_CELL)
set clock_buffers 0
dict for {name slew} $clock_nets {
  set net [db_net $name]
  set macro_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} { continue }
    # 3 um out from the macro edge that holds the pin
    lassign [center $iterm] x y
    set box [$inst getBBox]
    set outward [expr {[$box xMax] - $x < $x - [$box xMin] ? 3.0 : -3.0}]
    lappend macro_pins [list [expr {$x + round($outward * $dbu)}] $y [get_pins [$iterm getName]]]
  }
  if {[llength $macro_pins] == 0} {
    utl::warn FLW 956 "clock net $name ([format %.1f $slew] ps) has no macro pins to move"
    continue
  }
  # Pins of one pair stand about 10 um apart across their channel, and pairs about 50 um apart.
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 0 $macro_pins] {
    if {[llength $group] && [lindex $pin 0] - [lindex $group end 0] > round(15.0 * $dbu)} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
    set location [microns [list $x $y]]
    set buffer eco${round}_clock_[incr clock_buffers]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_cell -load_pins [lmap pin $group { lindex $pin 2 }] \
      -location $location -buffer_name $buffer -net_name ${buffer}_net]]
    set buffer [$inst getName]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    puts "eco: clock net $name, [llength $group] macro pins moved to $buffer at $location"
  }
}

# far register clock pins
# Repair after the tree can leave a register 50 um from its leaf buffer (on the release 1.1 build from 83c3b61,
# u_apb.win_wdata_lo[14] and [28] 48 um east of theirs, with 142 ps of clock slew at TT). On the leaves that the
# findings name, a register clock pin farther than ELORN_ECO_SINK_DISTANCE from the leaf buffer goes to the nearest
# leaf of the same clock whose buffer is within half that distance, or else behind a clock buffer of its own beside
# it. Both leaves are routed again.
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

set sink_limit [expr {round($::env(ELORN_ECO_SINK_DISTANCE) * $dbu)}]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} { continue }
  set point [driver_point $net]
  if {$point ne ""} { dict lappend leaves $tree [list $net $point] }
}
set sink_moves 0
set sink_buffers 0
dict for {name slew} $clock_nets {
  set net [db_net $name]
  if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} { continue }
  set driver [driver_point $net]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} { continue }
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    lassign [$iterm getAvgXY] found x y
    set pin [list $x $y]
    if {[distance $pin $driver] <= $sink_limit} { continue }
    set best ""
    foreach other [dict get $leaves $tree] {
      lassign $other other_net other_driver
      if {$other_net eq $net || [distance $pin $other_driver] > $sink_limit / 2} { continue }
      if {$best eq "" || [distance $pin $other_driver] < [distance $pin [lindex $best 1]]} { set best $other }
    }
    if {$best eq ""} {
      lappend far [list $iterm $pin]
      continue
    }
    set to [lindex $best 0]
    $iterm disconnect
    $iterm connect $to
    dict set rerouted [$net getName] 1
    dict set rerouted [$to getName] 1
    incr sink_moves
    puts [format "eco: %s from %s (%.1f um) to %s (%.1f um)" [$iterm getName] [$net getName] \
      [expr {double([distance $pin $driver]) / $dbu}] [$to getName] [expr {double([distance $pin [lindex $best 1]]) / $dbu}]]
  }
  if {[llength $far] == 0} { continue }
  set x [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 0 }]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 1 }]] / [llength $far]}]
  set buffer eco${round}_sink_[incr sink_buffers]
  set iterms [lmap item $far { lindex $item 0 }]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} { continue }
    if {$iterm in $iterms} { lappend pins $pin }
  }
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_cell -load_pins $pins \
    -location [microns [list $x $y]] -buffer_name $buffer -net_name ${buffer}_net]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  puts "eco: [llength $far] far pins of $name behind [$inst getName] at [microns [list $x $y]]"
}
puts "eco: $clock_buffers memory clock buffers, $sink_moves register clock pins to nearer leaves, $sink_buffers far-pin buffers"

# violations left by the flow's detailed route
# The trunk rule's five-times spacing on M2 and M3 can leave a net too close to the rails beside a register's pins
# (strip_leaf_14_net against VDD and VSS at a tap register on the third rebuild). Such a net keeps the rule on M4
# to M7 only and is routed again, and any other net named in the report is routed again as it is.
if {$round == 1 && [file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set report [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted $name]} { continue }
    if {[$net getNonDefaultRule] ne "NULL"} {
      if {[$block findNonDefaultRule elorn_trunk_upper] eq "NULL"} {
        create_ndr -name elorn_trunk_upper -spacing {M4:M7 *5}
      }
      $net setNonDefaultRule [$block findNonDefaultRule elorn_trunk_upper]
    }
    dict set rerouted $name 1
    puts "eco: $name routed again after the flow's detailed route left a violation on it"
  }
}

# clock trims at the lanes' clk_qtr pins and at the roots of the top's clk_smp branches
set trim_cell $::env(ELORN_ECO_TRIM_CELL)
set trim_buffers 0
dict for {pin count} $lane_trims {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  # The trunk buffers at the branch roots are dont_touch, which insert_buffer refuses (RSZ-3017), so the mark is
  # lifted for the insertion.
  set owner [$iterm getInst]
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    set buffer eco${round}_trim_[incr trim_buffers]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $pin] \
      -location [microns [list $x $y]] -buffer_name $buffer -net_name ${buffer}_net]]
    # The new net takes the trunk's wide spacing from insert_buffer. In the south strip that overflowed the
    # incremental global route, and the full route after it stopped in its extra iterations (vector range check).
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    $net setNonDefaultRule NULL
  }
  $owner setDoNotTouch $kept
  puts "eco: $count trim buffers at $pin"
}

# slew
# A net behind a weaker driver gets the slew cell next to its driver. A buffer there behind a driver as strong only
# adds a stage (on the first ECO three such nets went from 0.29 ns to 0.35 to 0.40 ns), so a buffer driver of many
# loads is made larger instead. Any other net gets a repeater on its path to its farthest load, and the repeater
# takes only the loads nearer to that load than to the driver. On the second release 1.1 build one repeater took
# every load of the scan_mode select net, so the clock-entry muxes in the south strip and the pclk mux 285 um to
# the west stayed on one long net (0.63 ns at sign-off). The repeater goes to the free point that splits the path
# most evenly: halfway along it where that is outside the lane row and its channels, or else in the band, strip or
# margin around the row. The row's end margins count, since the router takes crossings near lane 7 down the east
# margin on M3: on that build two such crossings of 130 um kept 0.37 and 0.40 ns at sign-off, with their repeaters
# put just outside the row at the south end of the crossing.
set slew_cell $::env(ELORN_ECO_SLEW_CELL)
set repeater_cell $::env(ELORN_ECO_REPEATER_CELL)

# Drive strength from the kit's cell name (BUFx6f, NAND2x1p5, INVx11)
proc drive_strength {master} {
  if {![regexp {x([0-9]+)(?:p([0-9]+))?[a-z]*_ASAP7} $master -> whole fraction]} { return 0.0 }
  return [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
}

# The lane row with its channels, where nothing is placed
set row_box {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ne "elorn_lane"} { continue }
  set box [$inst getBBox]
  if {$row_box eq ""} {
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $row_box x0 y0 x1 y1
    set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc free_point {point} {
  upvar #0 row_box row_box
  lassign $row_box x0 y0 x1 y1
  lassign $point x y
  set margin [expr {round(2.0 * $::dbu)}]
  return [expr {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin}]
}

# Manhattan distance in database units
proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Point halfway along an L-shaped path, vertical leg first or horizontal first
proc path_middle {from to vertical_first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  set dy [expr {abs($y1 - $y0)}]
  set dx [expr {abs($x1 - $x0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$vertical_first} {
    if {$half <= $dy} { return [list $x0 [expr {$y0 + $sy * $half}]] }
    return [list [expr {$x0 + $sx * ($half - $dy)}] $y1]
  }
  if {$half <= $dx} { return [list [expr {$x0 + $sx * $half}] $y0] }
  return [list $x1 [expr {$y0 + $sy * ($half - $dx)}]]
}

# Repeater site for a path: the free candidate with the shorter longer leg, then the shorter total
proc repeater_point {from to} {
  upvar #0 row_box row_box core_box core_box
  lassign $row_box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  set step [expr {round(3.0 * $::dbu)}]
  set xs [list [lindex $from 0] [lindex $to 0] [expr {([lindex $from 0] + [lindex $to 0]) / 2}]]
  set ys [list [lindex $from 1] [lindex $to 1] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set candidates [list [path_middle $from $to 1] [path_middle $from $to 0]]
  foreach x $xs {
    lappend candidates [list $x [expr {$y1 + $step}]] [list $x [expr {$y0 - $step}]]
  }
  foreach y $ys {
    lappend candidates [list [expr {$x1 + $step}] $y] [list [expr {$x0 - $step}] $y]
  }
  set best ""
  foreach point $candidates {
    lassign $point x y
    if {![free_point $point] || $x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} { continue }
    set longer [expr {max([distance $from $point], [distance $point $to])}]
    set total [expr {[distance $from $point] + [distance $point $to]}]
    if {$best eq "" || $longer < [lindex $best 1] || ($longer == [lindex $best 1] && $total < [lindex $best 2])} {
      set best [list $point $longer $total]
    }
  }
  return [lindex $best 0]
}

set slew_strength [drive_strength $slew_cell]
set slew_buffers 0
dict for {name slew} $slew_nets {
  set net [db_net $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    utl::warn FLW 957 "slew net $name is not a signal net of the database and is left"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    utl::warn FLW 958 "slew net $name has no cell driver and is left"
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  set strength [drive_strength $driver_master]
  if {$strength < $slew_strength} {
    set buffer eco${round}_slew_[incr slew_buffers]
    insert_buffer -buffer_cell $slew_cell -net [get_nets $name] -location [microns [center [$driver getInst]]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco: slew net %s (%.1f ps), %s after %s" $name $slew $buffer [$driver getName]]
    continue
  }
  if {[llength $loads] > 8 && $strength < 16 && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(.+)$} $driver_master -> flavour]} {
    set larger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
    [$driver getInst] swapMaster $larger
    puts [format "eco: slew net %s (%.1f ps, %d loads), %s from %s to %s" $name $slew [llength $loads] \
      [[$driver getInst] getName] $driver_master [$larger getName]]
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set from [list $driver_x $driver_y]
  set farthest ""
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {$farthest eq "" || [distance $from [list $x $y]] > [distance $from $farthest]} { set farthest [list $x $y] }
  }
  # A repeater is of use only where it takes 20 um or more off the longer leg. A crossing with a horizontal leg
  # gets it at the end of the crossing, so that the router's M2 along the band or strip is driven apart from the
  # crossing's M7 (on this build's first ECO round a rule of a quarter of the path left seven such nets, up to
  # 0.42 ns with 137 um of M7 and 72 um of M2). A straight crossing of the row has no such point, and a buffer
  # driver is made as large as the kit has.
  set location [repeater_point $from $farthest]
  if {$location eq "" ||
      max([distance $from $location], [distance $location $farthest]) > [distance $from $farthest] - 20 * $dbu} {
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.+)$} $driver_master -> size flavour] && $size < 16} {
      set larger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
      [$driver getInst] swapMaster $larger
      puts [format "eco: slew net %s (%.1f ps), no repeater point, %s from %s to %s" $name $slew \
        [[$driver getInst] getName] $driver_master [$larger getName]]
      continue
    }
    utl::warn FLW 962 [format "slew net %s (%.1f ps) has no point on its path where a repeater helps and is left" \
      $name $slew]
    continue
  }

  # The far group, by the timer's pins of the net
  set far_pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || ![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {[distance [list $x $y] $farthest] < [distance [list $x $y] $from]} { lappend far_pins $pin }
  }
  set buffer eco${round}_repeater_[incr slew_buffers]
  insert_buffer -buffer_cell $repeater_cell -load_pins $far_pins -location [microns $location] -buffer_name $buffer \
    -net_name ${buffer}_net
  puts [format "eco: slew net %s (%.1f ps, %.1f um to its farthest load), %s at %.1f %.1f um for %d of %d loads" \
    $name $slew [expr {double([distance $from $farthest]) / $dbu}] $buffer {*}[microns $location] \
    [llength $far_pins] [llength $loads]]
}

# hold
set hold_cell $::env(ELORN_ECO_HOLD_CELL)
set hold_buffers 0
dict for {pin count} $chains {
  # at the capturing cell, or at the pin itself on a lane's edge
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    set location [microns [list $x $y]]
  } else {
    set location [microns [center [$iterm getInst]]]
  }
  for {set index 0} {$index < $count} {incr index} {
    set buffer eco${round}_hold_[incr hold_buffers]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -location $location -buffer_name $buffer \
      -net_name ${buffer}_net
  }
}
puts "eco: $hold_buffers hold buffers on [dict size $chains] pins"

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
check_placement
puts "eco: [llength $moved] new or resized cells placed"

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] 1 }
  }
}
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $rerouted] nets to route"
if {[dict size $rerouted] == 0} {
  puts "eco: round $round, nothing to change"
  exit
}

global_connect
global_route -end_incremental -allow_congestion

# Route the whole top again
# An incremental detailed route of the touched nets did not converge on two rebuilds. On the fourth, 601 of 655
# violations after its first pass were M2 spacing of the strip_leaf trunks. On the fifth, after the trunks kept
# their rule on M4 to M7 only, 202 shorts stayed through 64 passes, and again after the wires of the 90 nets that
# they named were destroyed. They lay where the incremental global route had let the slew nets and the moved memory
# clock pins overflow the north band's M6. So every data wire is destroyed and the detailed route starts again
# from the guides, which takes about as long as the flow's own detailed route. The global route called here after
# the incremental one printed nothing on the fifth rebuild and left the guides as they were: the untouched nets
# keep the flow's guides and the touched ones those of the incremental route.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
pin_access
# With overflow left by the incremental route, this route stopped in its extra iterations on a second round on the
# fifth rebuild's database (vector range check). The guides of the incremental route then stand.
if {[catch {global_route {*}$::env(GLOBAL_ROUTE_ARGS)} message]} {
  utl::warn FLW 968 "the global route after the incremental one stopped ($message), its guides stand"
}
foreach item $trunk_nets {
  lassign $item net rule
  $net setNonDefaultRule $rule
}
# Clock nets keep their wires. On the fifth rebuild, where they were routed again too, the west lanes' clk_smp came
# out about 30 ps later than the east lanes' and port skew went over its limits by 0.5 and 1.5 ps. This rule has
# not run yet.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $trunk_nets] trunk nets keep their rule, wires of $destroyed nets destroyed"

# detailed route
# The stock arguments of the flow's detailed route. A pin without access point (DRT-1231) stops this step: the
# wires of its net are destroyed as well and the step runs once more.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/eco_${round}_drc.rpt
set arguments [concat -output_drc $drc_report -verbose 1 $arguments]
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
    puts "eco: wires of [[$iterm getNet] getName] destroyed after DRT-1231 at $pin"
  }
  detailed_route {*}$arguments
}
set violations [drt::detailed_route_num_drvs]
puts "eco: round $round, detailed route [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} { utl::error FLW 959 "the ECO's detailed route left $violations violations" }
if {![design_is_routed]} { utl::error FLW 960 "the ECO left unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_$round.odb
write_db $::env(RESULTS_DIR)/5_route.odb

# Layers of the slew nets after the route
# Written after the database, because the same report in nested substitutions stopped the fifth rebuild's first
# round with a parse error once its 30-minute route had finished.
set tech [ord::get_db_tech]
foreach name [dict keys $slew_nets] {
  set net [db_net $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
  set lengths [drt::route_layer_lengths [$net getWire]]
  set text {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set length [lindex $lengths [[$tech findLayer $layer] getNumber]]
    lappend text [format "%s %.1f" $layer [expr {double($length) / $dbu}]]
  }
  puts "eco: slew net $name now [join $text {, }]"
}

# Top macros: the lane row above the south strip, the memory row along the north edge, and the channels

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set channel $::env(ELORN_CHANNEL)

# Macros start on the placement site grid, so that the rows cut around them stay aligned.
proc on_site {x} {
  return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

proc micron_box {block dbu x_min y_min x_max y_max} {
  return [list $block [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]]
}

# macros by master
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "elorn_lane"} {
    # The database keeps the netlist's escaped brackets in instance names.
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend lanes [list $index $inst]
  } elseif {[string match fake* $master]} {
    lappend memories $inst
  }
}
if {[llength $lanes] != 8} {
  utl::error FLW 931 "found [llength $lanes] lanes, expected 8"
}

# Lanes, west to east in sub-ADC order, each with a channel on its west side, so that the tap pins below run in the
# correction datapath's order.
set lane_y [expr {$core_bottom + $::env(ELORN_SOUTH_STRIP)}]
set x $core_left
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry index lane
  set master [$lane getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set x [on_site [expr {$x + $channel}]]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
  set lane_x($index) $x
  set x [expr {$x + $width}]
  set lane_east($index) $x
}

# Channels between lanes take no cells, only wires. The centre one carries the clocks and resets north.
for {set index 1} {$index < 8} {incr index} {
  odb::dbBlockage_create {*}[micron_box $block $dbu $lane_east([expr {$index - 1}]) $lane_y \
    $lane_x($index) [expr {$lane_y + $height}]]
}

# Memories along the north edge: the five P banks, the gain memory and, at the east end nearest the coefficient
# port, the work memory. They stand in pairs around a shared channel that opens south. fakeram's pins are on its
# west edge, so the first of each pair is mirrored (MY) to face the second.
set order {}
foreach pattern {*u_p* *u_gain* *u_work*} {
  foreach memory [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
    if {[string match $pattern [$memory getName]] && $memory ni $order} { lappend order $memory }
  }
}
if {[llength $order] != [llength $memories]} {
  utl::error FLW 932 "memories with unexpected names: [lmap memory $memories {$memory getName}]"
}

set memory_channel $::env(ELORN_MEMORY_CHANNEL)
set pairs [expr {([llength $order] + 1) / 2}]
set row_width [expr {$pairs * $memory_channel + ($pairs - 1) * 2 * $channel}]
foreach memory $order {
  set row_width [expr {$row_width + [[$memory getMaster] getWidth] / $dbu}]
}
set x [on_site [expr {($core_left + $core_right - $row_width) / 2}]]
set index 0
foreach memory $order {
  set master [$memory getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set y [expr {floor(($core_top - $height) / 0.27) * 0.27}]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation $orientation
  puts [format "macros: %s %s at %.3f %.3f" [$memory getName] $orientation $x $y]
  if {$index % 2} {
    set x [on_site [expr {$x + $width + 2 * $channel}]]
  } else {
    # The shared channel stays open for routing. A soft blockage keeps the placer from filling its mouth, and
    # still lets repair put hold buffers beside the pins.
    set channel_x [expr {$x + $width}]
    set blockage [odb::dbBlockage_create {*}[micron_box $block $dbu $channel_x $y \
      [expr {$channel_x + $memory_channel}] [expr {$y + $height}]]]
    $blockage setSoft
    set x [on_site [expr {$channel_x + $memory_channel}]]
  }
  incr index
}
puts "macros: 8 lanes and [llength $order] memories placed"

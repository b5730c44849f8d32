# Pin placement in a fixed order along the north and south edges, on M5 tracks clear of the M5 straps

proc port_bits {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $pattern} {
      lappend found [list $index $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 911 "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spreads the pins evenly between x_min and x_max (um), west to east. A position that falls on an M5 strap pair moves
# east to the next free track, since a pin there could not leave the edge on M5.
proc place_between {edge names x_min x_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]

  set count [llength $names]
  set step [expr {($x_max - $x_min) / $count}]
  set track_offset 0.012
  set track_pitch 0.048
  set strap_offset $::env(ELORN_M5_STRAP_OFFSET)
  set strap_pitch $::env(ELORN_M5_STRAP_PITCH)
  set strap_span 0.312
  set clearance 0.1

  set last -1.0
  set index 0
  foreach name $names {
    set x [expr {$x_min + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    while {1} {
      set phase [expr {fmod($x - $core_left - $strap_offset + $clearance, $strap_pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
      if {$phase > $strap_span + 2 * $clearance && $x > $last + $track_pitch} break
      set x [expr {$x + $track_pitch}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    set last $x
    incr index
  }
  puts "pins: $count on the $edge edge between [format %.2f $x_min] and [format %.2f $x_max] um"
}

# Whole ports, spread over the core's width.
proc place_edge {edge ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  place_between $edge $names [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]
}

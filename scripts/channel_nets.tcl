# Nets that run up the channels between lanes, with the logic that each joins
# Usage: ELORN_ODB=... ELORN_GUIDES=... openroad -exit -no_init scripts/channel_nets.tcl
# A net counts where its global-route guides run at least ELORN_CHANNEL_RUN um (default 40) up one channel on one
# layer. Buffers and inverters are followed back to the logical driver and forward to the logical loads.

read_db $::env(ELORN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_run [expr {[info exists ::env(ELORN_CHANNEL_RUN)] ? $::env(ELORN_CHANNEL_RUN) : 40.0}]

# channels
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] eq "elorn_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} { error "found [llength $lanes] lanes, not 8" }
set channels {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set west_box [lindex $west 1]
  set east_box [lindex $east 1]
  lappend channels [list [$west_box xMax] [$east_box xMin] [$west_box yMin] [$west_box yMax]]
}

# guides: net -> {channel layer} -> y intervals
set stream [open $::env(ELORN_GUIDES)]
array set runs {}
set net ""
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set net [lindex $fields 0]
  } elseif {[llength $fields] == 5} {
    lassign $fields x1 y1 x2 y2 layer
    set center [expr {($x1 + $x2) / 2}]
    set index 0
    foreach channel $channels {
      lassign $channel left right bottom top
      if {$center > $left && $center < $right} {
        set low [expr {max($y1, $bottom)}]
        set high [expr {min($y2, $top)}]
        if {$high > $low} { lappend runs($net,$index,$layer) [list $low $high] }
      }
      incr index
    }
  }
}
close $stream

proc covered {intervals} {
  set total 0
  set intervals [lsort -integer -index 0 $intervals]
  lassign [lindex $intervals 0] start end
  foreach interval [lrange $intervals 1 end] {
    lassign $interval low high
    if {$low > $end} {
      incr total [expr {$end - $start}]
      set start $low
      set end $high
    } elseif {$high > $end} {
      set end $high
    }
  }
  return [expr {$total + $end - $start}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# logical driver, back through repeaters
proc source_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
      return "none"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![is_repeater $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [$input getNet]
  }
}

# logical loads, forward through repeaters
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {![$inst isBlock] && [is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] { lappend sinks "port [$bterm getName]" }
  }
  return $sinks
}

set long {}
foreach key [lsort [array names runs]] {
  lassign [split $key ,] name index layer
  set length [expr {double([covered $runs($key)]) / $dbu}]
  if {$length >= $min_run} {
    dict lappend long $name [format "channel %d %s %.1f um" [expr {$index + 1}] $layer $length]
  }
}

set count 0
dict for {name pieces} $long {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  incr count
  set sinks [sinks_of $net]
  set shown [lrange $sinks 0 3]
  if {[llength $sinks] > 4} { lappend shown "and [expr {[llength $sinks] - 4}] more" }
  puts "channel net $name: [join $pieces {, }]"
  puts "  from [source_of $net]"
  puts "  to [join $shown {, }]"
}
puts "channel nets: $count with a run of $min_run um or more"

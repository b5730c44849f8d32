# Clock paths of register clock pins, and the skew figures over groups of them

# A sink is one record per clock pin: name, place, clock, edge, late and early arrival (ps), late and early pins
# of its clock path from the source. The arrivals count from the edge at the clock's port (clk_smp for a divided
# clock) less port_arrival(side,edge), which the caller sets at its own level.

# Arrival of one clock edge at a pin, in ps after that edge at the clock's source, and the pins of the clock path
# from the source. The late side takes the largest arrival and the early side the smallest.
proc clock_path {pin clock edge side} {
  set mark [dict get {rise ^ fall v} $edge]
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> name clock_mark kind]} continue
        if {$name ne $clock || $clock_mark ne $mark} continue
        if {$kind ne "prop"} { refuse "$clock reaches [get_full_name $pin] as an ideal clock" }
        set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        if {$found eq "" || ($side eq "max" ? $arrival > [lindex $found 0] : $arrival < [lindex $found 0])} {
          set found [list $arrival [lreverse [$path pins]]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Clock reconvergence pessimism shared by a group of sinks: late minus early arrival at the last pin that every
# one of their clock paths passes, taken for each clock and edge in the group. Its smallest value is the credit.
proc common_credit {group} {
  set common [lindex $group 0 6]
  foreach sink $group {
    foreach pins [lrange $sink 6 7] {
      set length [expr {min([llength $common], [llength $pins])}]
      for {set index 0} {$index < $length && [lindex $common $index] eq [lindex $pins $index]} {incr index} {}
      set common [lrange $common 0 [expr {$index - 1}]]
    }
  }
  if {[llength $common] == 0} { return [list 0.0 "(none)"] }
  set pin [lindex $common end]
  set credit ""
  foreach kind [lsort -unique [lmap sink $group { lrange $sink 2 3 }]] {
    lassign $kind clock edge
    foreach source [list $clock clk_smp] {
      set late [clock_path $pin $source $edge max]
      set early [clock_path $pin $source $edge min]
      if {$late ne "" && $early ne ""} break
    }
    if {$late eq "" || $early eq ""} { refuse "no arrival at the common clock pin [get_full_name $pin]" }
    set port_edge [expr {$clock eq "clk_smp" ? $edge : "rise"}]
    set value [expr {([lindex $late 0] - $::port_arrival(max,$port_edge)) \
      - ([lindex $early 0] - $::port_arrival(min,$port_edge))}]
    if {$credit eq "" || $value < $credit} { set credit $value }
  }
  return [list $credit [get_full_name $pin]]
}

proc pick {group field} {
  set index [dict get {late 4 early 5} $field]
  return [lmap sink $group { lindex $sink $index }]
}

# The sink with the latest late or the earliest early arrival
proc extreme {group field} {
  set index [dict get {late 4 early 5} $field]
  set best [lindex $group 0]
  foreach sink $group {
    if {$field eq "late" ? [lindex $sink $index] > [lindex $best $index] : [lindex $sink $index] < [lindex $best $index]} {
      set best $sink
    }
  }
  return $best
}

proc members {group index value} {
  return [lsearch -all -inline -exact -index $index $group $value]
}

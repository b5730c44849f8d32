# ECO hold findings from flat timing, with every lane resolved by its routed netlist and parasitics

# The top's own sessions time the lanes through their Liberty views, and one path read above the target there
# (u_clocks.lane_group_start[5] into lane 5) missed hold by 0.19 ps flat. This session, in the stand-alone sta with
# one mode at the fast corner, lists every path between the top's registers and a lane's under the hold target. A
# path into a lane gets its chain in front of the lane's input pin, in the top, and a path out of a lane in front of
# the capturing pin. The chain length is estimated from the shortfall, and the slow corner's find session checks the
# setup that it leaves.
set flat_check "ECO FLAT FIND"
source $::env(ELORN_ROOT)/scripts/timing/flat_load.tcl

set round $::env(ELORN_ECO_ROUND)
set target $::env(ELORN_ECO_HOLD_TARGET)
set step $::env(ELORN_ECO_FLAT_HOLD_STEP)
set limit $::env(ELORN_ECO_HOLD_MAX_BUFFERS)
set findings [setting ELORN_ECO_FLAT_FINDINGS ""]
if {$findings eq ""} { refuse "ELORN_ECO_FLAT_FINDINGS is not set" }

set lane_registers {}
set top_registers {}
foreach register [all_registers -edge_triggered] {
  if {[string match {g_lane\[*} [get_full_name $register]]} {
    lappend lane_registers $register
  } else {
    lappend top_registers $register
  }
}
if {[llength $lane_registers] == 0 || [llength $top_registers] == 0} { refuse "no registers on one side of the lanes" }

proc lane_of {name} {
  if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)/} $name -> lane]} { return $lane }
  return ""
}

# chains: top pin (capturing pin) or {driver pin, lane} with their buffer count
set top_chains {}
set lane_chains {}
foreach {direction from to} [list into $top_registers $lane_registers out $lane_registers $top_registers] {
  set ends [find_timing_paths -from $from -to $to -path_delay min -slack_max $target -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "eco flat: $mode, [llength $ends] endpoints [dict get {into into out {out of}} $direction] the lanes under $target ps"
  foreach end $ends {
    set slack [get_property $end slack]
    set buffers [expr {min($limit, int(ceil(($target - $slack) / $step)))}]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$direction eq "out"} {
      if {![dict exists $top_chains $endpoint] || [dict get $top_chains $endpoint] < $buffers} {
        dict set top_chains $endpoint $buffers
      }
      puts [format "eco flat: hold %s %.2f ps, %d buffers at the pin" $endpoint $slack $buffers]
      continue
    }

    # the last pin in the top before the path enters the lane
    set lane [lane_of $endpoint]
    set driver ""
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {[lane_of $pin] eq $lane} { break }
      set driver $pin
    }
    if {$driver eq "" || [lane_of $driver] ne ""} { refuse "no driver in the top found on the path to $endpoint" }
    set key [list $driver $lane]
    if {![dict exists $lane_chains $key] || [dict get $lane_chains $key] < $buffers} { dict set lane_chains $key $buffers }
    puts [format "eco flat: hold %s %.2f ps, %d buffers after %s at %s" $endpoint $slack $buffers $driver $lane]
  }
}

set stream [open $findings w]
puts $stream "# ECO round $round, $mode mode at the fast corner, flat, written by elorn_cal_eco_flat.tcl"
puts $stream "set eco_flat_pins [list $top_chains]"
puts $stream "set eco_flat_lanes [list $lane_chains]"
close $stream
puts "ECO FLAT FIND PASS: $mode, [dict size $top_chains] top pins, [dict size $lane_chains] lane inputs"

# ECO findings on the finished top, one mode and one corner per session

# Each session times the finished database on its extracted parasitics with the committed SDC of one mode, as
# sign-off does, and writes what it finds as Tcl for the ECO session (elorn_cal_eco.tcl). The fast corner finds the
# hold misses and the number of hold buffers each needs, the slow corner the slew misses and the setup slack that
# those buffers leave, the typical corner the register clock pins over the clock slew limit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ELORN_ECO_MODE)
set corner $::env(CORNERS)
set round $::env(ELORN_ECO_ROUND)
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]

set findings $::env(RESULTS_DIR)/eco_${round}_find_${mode}_$corner.tcl
set stream [open $findings w]
puts $stream "# ECO round $round, $mode mode at the $corner corner, written by elorn_cal_eco_find.tcl"

proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Hold buffers go in front of the capturing pin, one at a time, until the endpoint reaches the target. A chain
# that would need more than ELORN_ECO_HOLD_MAX_BUFFERS stops there and says so.
set hold_cell $::env(ELORN_ECO_HOLD_CELL)
set hold_target $::env(ELORN_ECO_HOLD_TARGET)
set hold_limit $::env(ELORN_ECO_HOLD_MAX_BUFFERS)
set setup_keep $::env(ELORN_ECO_SETUP_KEEP)

# The hold chains of this round
source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_eco_chains.tcl

# The buffers are named, since insert_buffer crashes while it makes up a name on this database.
set trial_buffers 0
proc insert_chain {pin count} {
  upvar #0 hold_cell hold_cell trial_buffers trial_buffers
  for {set index 0} {$index < $count} {incr index} {
    set buffer eco_trial_[incr trial_buffers]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name $buffer -net_name ${buffer}_net
  }
}

if {$corner eq "fast"} {
  set misses [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1]
  puts "eco find: $mode $corner, [llength $misses] endpoints under the hold target of $hold_target ps"
  # Path objects do not survive a netlist edit, so the endpoints are listed first.
  set endpoints {}
  foreach path $misses {
    lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_property [get_property $path endpoint] is_port]
  }
  set chains {}
  foreach {pin before is_port} $endpoints {
    if {$is_port} {
      utl::warn FLW 952 "hold miss at port $pin ($before ps) is left to the flow"
      continue
    }
    # A buffer that does not raise the slack (a sharper edge can raise the pin's hold time) ends the chain
    # before it. That buffer stays in this session only.
    set slack $before
    set count 0
    set best 0
    set best_slack $before
    while {$slack < $hold_target && $count < $hold_limit} {
      insert_chain $pin 1
      incr count
      set slack [endpoint_slack $pin min]
      if {$slack <= $best_slack} { break }
      set best $count
      set best_slack $slack
    }
    # At the memories' pins the first trial buffer read no gain (the work memory's ren_in stayed at -34.5 ps in
    # shift mode on the third rebuild, and sign-off then read -33.5 ps), so there the chain is estimated from the
    # shortfall as the flat findings are, and the next round's find session judges it.
    if {$best == 0 && [[[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster] isBlock]} {
      set best [expr {min($hold_limit, int(ceil(($hold_target - $before) / $::env(ELORN_ECO_FLAT_HOLD_STEP))))}]
      puts [format "eco find: hold %s %.1f ps, no gain from a trial buffer, %d buffers estimated" $pin $before $best]
    }
    set count $best
    puts [format "eco find: hold %s %.1f ps, %d buffers, %.1f ps" $pin $before $count $best_slack]
    if {$best_slack < $hold_target} {
      utl::warn FLW 953 "hold at $pin stays under the target with $count buffers ($best_slack ps)"
    }
    dict set chains $pin $count
  }
  puts $stream "set eco_hold [list $chains]"
}

if {$corner eq "slow"} {
  # Setup at the endpoints of the hold chains, with the chains in place
  set chains [hold_chains $round]
  set worst ""
  dict for {pin count} $chains {
    insert_chain $pin $count
  }
  dict for {pin count} $chains {
    set slack [endpoint_slack $pin max]
    if {$slack eq ""} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < $setup_keep} {
      utl::error FLW 954 "a hold chain of $count at $pin leaves $slack ps of setup in $mode mode"
    }
  }
  puts "eco find: $mode $corner, worst setup at the [dict size $chains] hold chains $worst ps"

  # Slew: every net with a pin over the limit less the margin, by its driver
  if {$mode eq "func"} {
    # The kit's limit is 320 ps on every pin here. A design limit the margin under it makes the pins near the
    # limit show as violators in the timer's own report, which is read back.
    set margin [expr {1.0 - $::env(ELORN_ECO_SLEW_MARGIN) / 100.0}]
    set_max_transition [expr {320.0 * $margin}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      if {$net eq ""} { continue }
      set net_name [get_full_name $net]
      if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} { dict set nets $net_name $slew }
    }
    dict for {name slew} $nets { puts [format "eco find: slew %s %.1f ps" $name $slew] }
    puts "eco find: $mode $corner, [dict size $nets] nets over [expr {round($margin * 100)}]% of their slew limit"
    puts $stream "set eco_slew [list $nets]"
  }
}

# Lane clock bands
# The lanes' clk_smp and clk_qtr trunks run side by side along the strip, and on the routed fifth rebuild the west
# lanes' clk_qtr came 33 to 39 ps before their clk_smp (the east lanes' 17 to 19 ps after it), which put clk_smp
# against clk_qtr at 105 to 111 ps there. A lane whose clk_qtr is early by more than the trim limit gets buffers at
# its clk_qtr pin until the two meet. The band is taken between the middles of the lane's own insertion windows,
# from its Liberty view, so that the two directions of the skew come out equal. Only clk_qtr is delayed: the tap
# data into the lanes' clk_smp registers had 21 ps of hold at FF.
if {$corner eq "slow" && $mode eq "func"} {
  source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_clock_report.tcl
  set late [lane_insertion]
  set early [lane_insertion min_clock_tree_path]
  foreach pin {clk_smp clk_qtr} {
    set middle($pin) [expr {([dict get $late $pin] + [dict get $early $pin]) / 2.0}]
  }
  proc lane_band {lane} {
    upvar #0 middle middle
    return [expr {[get_property [get_pins $lane/clk_qtr] arrival_max_rise] + $middle(clk_qtr)
      - [get_property [get_pins $lane/clk_smp] arrival_max_rise] - $middle(clk_smp)}]
  }
  set trim_cell $::env(ELORN_ECO_TRIM_CELL)
  set trim_limit $::env(ELORN_ECO_TRIM_LIMIT)
  set trims {}
  set trial 0
  foreach lane [lsort [lmap cell [get_cells g_lane*.u_lane] {get_full_name $cell}]] {
    set before [lane_band $lane]
    set band $before
    set count 0
    if {$band < -$trim_limit} {
      while {$band < 0 && $count < 8} {
        set buffer eco_trim_[incr trial]
        insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $lane/clk_qtr] -buffer_name $buffer \
          -net_name ${buffer}_net
        set last $band
        set band [lane_band $lane]
        incr count
      }
      # the count that leaves the band nearest zero
      if {abs($last) < abs($band)} {
        incr count -1
        set band $last
      }
      dict set trims $lane/clk_qtr $count
    }
    puts [format "eco find: lane band %s %.1f ps, %d buffers at clk_qtr, %.1f ps" $lane $before $count $band]
  }

  # Top clk_smp branches
  # The strip and far branches of clk_smp are balanced to the strip registers, which on the release 1.1 build from
  # d58823c left the top's registers 30 to 40 ps ahead of the lanes' and the skew within clk_smp at 106.4 ps at SS
  # (u_clocks.u_sync_rst on the far branch earliest, lane 7 latest). Each branch gets trim buffers at its root
  # until its earliest rising-edge register is within ELORN_ECO_SMP_SKEW of the lanes' latest register, taken as
  # the latest lane pin plus the lane's own insertion from its Liberty view with the SDC's 5% late derate. The
  # branches' falling-edge tap registers move with them.
  set lanes_late 0.0
  foreach lane [get_cells g_lane*.u_lane] {
    set value [expr {[get_property [get_pins [get_full_name $lane]/clk_smp] arrival_max_rise] \
      + 1.05 * [dict get $late clk_smp]}]
    set lanes_late [expr {max($lanes_late, $value)}]
  }
  set aim [expr {$lanes_late - $::env(ELORN_ECO_SMP_SKEW)}]
  proc branch_early {prefix} {
    set early ""
    foreach pin [all_registers -clock_pins -rise_clock clk_smp] {
      if {[string match {g_lane*} [get_full_name $pin]]} { continue }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1 || ![string match $prefix [get_full_name [get_cells -of_objects $driver]]]} { continue }
      set value [get_property $pin arrival_min_rise]
      if {$early eq "" || $value < $early} { set early $value }
    }
    return $early
  }
  foreach {root prefix} {strip_far_feed/A strip_far_* strip_trunk/A strip_leaf_*} {
    set before [branch_early $prefix]
    if {$before eq ""} { utl::error FLW 957 "no clk_smp register found on the $prefix leaves" }
    set early $before
    set count 0
    while {$early < $aim && $count < 4} {
      set buffer eco_trim_[incr trial]
      insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $root] -buffer_name $buffer -net_name ${buffer}_net
      set early [branch_early $prefix]
      incr count
    }
    if {$count > 0} { dict set trims $root $count }
    puts [format "eco find: clk_smp branch %s, earliest %.1f ps, lanes' latest %.1f ps, %d buffers at %s, %.1f ps" \
      $prefix $before $lanes_late $count $root $early]
  }
  puts $stream "set eco_lane_trim [list $trims]"
}

if {$corner eq "typ"} {
  # Clock nets that drive a register clock pin over the clock slew limit less the margin
  set limit [expr {$::env(ELORN_ECO_CLOCK_SLEW) * (1.0 - $::env(ELORN_ECO_SLEW_MARGIN) / 100.0)}]
  set nets {}
  foreach register [all_registers -edge_triggered] {
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects $register -filter "is_clock==1"] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} { dict set nets $name $slew }
        puts [format "eco find: clock slew %s %.1f ps on %s" [get_full_name $pin] $slew $name]
      }
    }
  }
  puts "eco find: $mode $corner, [dict size $nets] clock nets with register clock pins over $limit ps"
  puts $stream "set eco_clock_slew [list $nets]"
}

close $stream

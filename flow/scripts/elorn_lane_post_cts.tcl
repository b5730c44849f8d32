# Lane clock trees after the builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# Roots at the clock pins
# Each pin drives one root buffer beside it. Both pins then show the top the same small load, and whatever drives
# them (the SDC's BUFx2 on the lane alone, the top's trunks in the block) delays both trees alike.
foreach clock $clocks {
  set pin [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  set net [get_nets [[$pin getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $::env(ELORN_TREE_ROOT_CELL) -net $net -load_pins $loads -location $location \
    -buffer_name ${clock}_root -net_name ${clock}_root
  puts "cts: $clock drives ${clock}_root at $location, which takes its [llength $loads] loads"
}
detailed_placement

# Leaves
# A leaf is the cell that drives register clock pins, and it is trimmed by size and threshold voltage. The builder
# balances each clock on its own, and gated against free branches only coarsely. Its leaves ended 23 ps apart, with
# clk_qtr 9 ps ahead of clk_smp, while the lane needs both clocks at one insertion.
set_propagated_clock [all_clocks]
set leaves {}
foreach clock $clocks {
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} continue
    dict lappend leaves [get_full_name $cell] $pin
  }
}

# Late arrival at the slow corner, as {leaf {input arrival, mean arrival at its registers, worst slew there}}.
# Parasitics are estimated again before every measurement. A swapped cell's nets are otherwise timed without their
# wires, and a trim on such figures left clk_smp spread over 51 ps, where the same trim on fresh parasitics gave 34.
proc leaf_times {leaves} {
  estimate_parasitics -placement
  set times {}
  dict for {leaf pins} $leaves {
    set total 0.0
    set slew 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set input [get_property [get_pins -of_objects [get_cells $leaf] -filter "direction == input"] arrival_max_rise]
    dict set times $leaf [list $input [expr {$total / [llength $pins]}] $slew]
  }
  return $times
}

proc arrival_range {times} {
  set arrivals [lsort -real [lmap {leaf figures} $times { lindex $figures 1 }]]
  return [format "%.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
}

proc swap {leaf master} {
  [sta::sta_to_db_inst [get_cells $leaf]] swapMaster $master
}

set original {}
dict for {leaf pins} $leaves {
  dict set original $leaf [[sta::sta_to_db_inst [get_cells $leaf]] getMaster]
}
puts "cts: [dict size $leaves] leaves, mean late arrival [arrival_range [leaf_times $leaves]] from the pins"

# Each leaf's own delay to its registers with every candidate cell. All leaves take the same cell at once, which
# changes the load on their parents alike, so the delay after the leaf's input is what is kept.
set stage {}
foreach name $::env(ELORN_TREE_LEAF_CELLS) {
  set master [$db findMaster $name]
  dict for {leaf pins} $leaves { swap $leaf $master }
  dict for {leaf figures} [leaf_times $leaves] {
    lassign $figures input mean slew
    dict set stage $leaf $name [list [expr {$mean - $input}] $slew]
  }
}
dict for {leaf master} $original { swap $leaf $master }

# The target is the earliest arrival that the latest leaf can reach. Every leaf then takes the cell that brings it
# closest to the target, and the rounds repeat while the parents settle under their new loads.
set slew_limit $::env(ELORN_TREE_LEAF_SLEW)
for {set round 1} {$round <= 3} {incr round} {
  set times [leaf_times $leaves]
  set target ""
  dict for {leaf figures} $times {
    set input [lindex $figures 0]
    set fastest ""
    dict for {name option} [dict get $stage $leaf] {
      lassign $option delay slew
      if {$slew > $slew_limit} continue
      if {$fastest eq "" || $input + $delay < $fastest} { set fastest [expr {$input + $delay}] }
    }
    if {$target eq "" || $fastest > $target} { set target $fastest }
  }
  set changed 0
  dict for {leaf figures} $times {
    set input [lindex $figures 0]
    set current [[[sta::sta_to_db_inst [get_cells $leaf]] getMaster] getName]
    set choice $current
    set miss [expr {abs([lindex $figures 1] - $target)}]
    dict for {name option} [dict get $stage $leaf] {
      lassign $option delay slew
      if {$slew <= $slew_limit && abs($input + $delay - $target) < $miss} {
        set choice $name
        set miss [expr {abs($input + $delay - $target)}]
      }
    }
    if {$choice ne $current} {
      swap $leaf [$db findMaster $choice]
      incr changed
    }
  }
  puts [format "cts: leaf round %d, target %.1f ps, %d leaves changed" $round $target $changed]
}
detailed_placement
puts "cts: leaves trimmed, mean late arrival [arrival_range [leaf_times $leaves]] from the pins"

source $::env(ELORN_ROOT)/flow/scripts/post_cts.tcl

# Top clock tree, after the tree builder: the detached sinks go back, the trees are balanced across the divider,
# then the common post-tree repair runs

source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_clock_report.tcl
global elorn_detached
set block [ord::get_db_block]

# Register clock pins below a root net, through the builder's buffers
proc tree_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {![[$inst getMaster] isSequential] && ![$inst isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"
          && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend nets [$output getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc distance {a b} {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# detached sinks back
foreach entry $elorn_detached {
  lassign $entry kind iterm net_name
  if {$kind in {lane strip port forward}} { continue }
  set root [$block findNet $net_name]
  switch $kind {
    root {
      # ahead of every buffer
      set target $root
    }
    memory {
      # on the leaf net of the nearest register
      set nearest ""
      foreach sink [tree_sinks $root] {
        if {$nearest eq "" || [distance $sink $iterm] < [distance $nearest $iterm]} { set nearest $sink }
      }
      set target [$nearest getNet]
    }
  }
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $target
  $inst setDoNotTouch $keep
  puts "cts: [$iterm getName] on [$target getName]"
}

# Timing on the built tree. The stage SDC still carries the planned insertion from before the tree, including the
# divider clocks' source latency, so all of it goes before the SDC is read again.
unset_clock_latency [all_registers -clock_pins]
unset_clock_latency [all_clocks]
unset_clock_latency -source [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(ELORN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global insertion

# Lane and strip trunks
# Each lane clock gets a binary trunk of SLVT buffers along the south strip, from the centre of the lane row to the
# lane pins, with wires of equal length on both sides of every branch point. The strip registers get a third trunk
# of the same shape whose leaves sit a quarter lane to either side of each lane's pins, and each register joins the
# nearest leaf. The trunk buffers are legalized once and then held.
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::trunk_buffers {}

proc clock_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_buffers $inst
  return $net
}

# One buffer at the middle of the positions, and below it one subtree for each half. Returns the nets that each
# drive two neighbouring positions, from west to east.
proc clock_trunk {name input_net positions y} {
  set x [expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}]
  set output [clock_buffer $name $input_net $x $y]
  if {[llength $positions] <= 2} { return [list $output] }
  set half [expr {[llength $positions] / 2}]
  return [concat [clock_trunk ${name}_0 $output [lrange $positions 0 [expr {$half - 1}]] $y] \
    [clock_trunk ${name}_1 $output [lrange $positions $half end] $y]]
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set strip_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set lane_pins {}
set strip_pins {}
foreach entry $elorn_detached {
  lassign $entry kind iterm net_name
  if {$kind eq "lane"} { dict lappend lane_pins $net_name [list [pin_x $iterm] $iterm] }
  if {$kind eq "strip"} { lappend strip_pins [list [pin_x $iterm] $iterm $net_name] }
}

set trunk_roots {}
set row 30
dict for {net_name pins} $lane_pins {
  set pins [lsort -real -index 0 $pins]
  set name "lane_trunk_[string map {_tree {}} $net_name]"
  set nets [clock_trunk $name [$block findNet $net_name] [lmap pin $pins {lindex $pin 0}] \
    [expr {$strip_bottom + $row * $row_height}]]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    [lindex $pins $index 1] connect [lindex $nets [expr {$index / 2}]]
  }
  dict set trunk_roots $net_name [[$block findInst $name] findITerm A]
  incr row 3
}

set lane_x [lsort -real [lmap pin [dict get $lane_pins clk_smp_tree] {lindex $pin 0}]]
set quarter [expr {([lindex $lane_x end] - [lindex $lane_x 0]) / ([llength $lane_x] - 1) / 4.0}]
set leaf_x {}
foreach x $lane_x { lappend leaf_x [expr {$x - $quarter}] [expr {$x + $quarter}] }
global leaf_nets leaf_count
set leaf_y [expr {$strip_bottom + 20 * $row_height}]
set nets [clock_trunk strip_trunk [$block findNet [lindex $strip_pins 0 2]] $leaf_x $leaf_y]
set leaf_nets {}
foreach x $leaf_x {
  set index [llength $leaf_nets]
  lappend leaf_nets [clock_buffer strip_leaf_$index [lindex $nets [expr {$index / 2}]] $x $leaf_y]
}
# Registers far north of the strip get leaf buffers of their own beside them, one for each group within 20 um,
# fed from the trunk net of their nearest leaf. On the first rebuild the clock block's start-up registers
# (u_clocks.u_sync_rst.first, start_count, slow_n, port_open, func_alive) sat about 140 um north of the strip on
# strip leaves: port_open arrived 83.2 ps after the mean of the tap registers (port skew limit 50 ps),
# u_sync_rst.first was the latest clk_smp register (641.0 ps, 293.1 ps of clock slew at TT), and the reset
# synchronizer's paths into start_count missed hold at FF.
#
# The far leaves have a feed of their own from the root of the strip trunk, which the balance below delays until
# their registers meet the mean of the strip registers. On the fifth rebuild they hung on a trunk net, whose
# 140 um wire north slowed the two leaves beside them by 15 to 30 ps, and port_open still came 51.5 ps after the
# mean of clk_smp at SS (port skew limit 50 ps).
set leaf_count {}
set far_buffers {}
set far_feed ""
foreach pin $strip_pins {
  lassign $pin x iterm
  set best 0
  foreach candidate $leaf_x {
    if {abs($candidate - $x) < abs([lindex $leaf_x $best] - $x)} { set best [lsearch -exact $leaf_x $candidate] }
  }
  lassign [$iterm getAvgXY] ok pin_dbu_x pin_dbu_y
  set pin_y [expr {double($pin_dbu_y) / $dbu}]
  if {abs($pin_y - $leaf_y) > 30.0} {
    set far_net ""
    foreach {far_x far_y net} $far_buffers {
      if {abs($far_x - $x) + abs($far_y - $pin_y) <= 20.0} { set far_net $net }
    }
    if {$far_net eq ""} {
      if {$far_feed eq ""} {
        lassign [[[$block findInst strip_trunk] findITerm A] getAvgXY] ok root_x root_y
        set far_feed [clock_buffer strip_far_feed [$block findNet [lindex $pin 2]] [expr {double($root_x) / $dbu}] \
          [expr {$leaf_y - 3 * $row_height}]]
      }
      set far_index [expr {[llength $far_buffers] / 3}]
      set far_net [clock_buffer strip_far_$far_index $far_feed $x $pin_y]
      lappend far_buffers $x $pin_y $far_net
    }
    $iterm connect $far_net
    puts [format "cts: %s at y %.1f um on the far leaf %s" [$iterm getName] $pin_y [$far_net getName]]
    continue
  }
  $iterm connect [lindex $leaf_nets $best]
  dict incr leaf_count $best
}
puts "cts: [llength $::trunk_buffers] trunk buffers, strip registers per leaf: [dict values $leaf_count]"

# Coefficient port trunk
# The clk_half mux sits at the south edge, and the coefficient registers in its south-east corner, so their trunk
# runs east along the strip from the mux: a buffer every 80 um, then a leaf buffer for each group of about 24
# registers, at the group's centre. The balance below delays it until the registers meet the mean of clk_half.
set port_pins {}
foreach entry $elorn_detached {
  lassign $entry kind iterm net_name
  if {$kind eq "port"} {
    lappend port_pins [list [pin_x $iterm] $iterm]
    set port_root $net_name
  }
}
set port_pins [lsort -real -index 0 $port_pins]
lassign [[[$block findInst u_clocks.u_mux_half.mux] findITerm Y] getAvgXY] ok mux_x mux_y
set mux_x [expr {double($mux_x) / $dbu}]
set port_x [expr {[tcl::mathop::+ {*}[lmap pin $port_pins {lindex $pin 0}]] / [llength $port_pins]}]
set port_y [expr {$strip_bottom + 25 * $row_height}]
set stages [expr {max(1, int(ceil(($port_x - $mux_x) / 80.0)))}]
set port_net [$block findNet $port_root]
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$mux_x + ($port_x - $mux_x) * $stage / double($stages)}]
  set port_net [clock_buffer [expr {$stage == 0 ? "coef_trunk" : "coef_trunk_$stage"}] $port_net $x $port_y]
}
set groups [expr {max(1, int(round([llength $port_pins] / 24.0)))}]
set size [expr {int(ceil([llength $port_pins] / double($groups)))}]
set coef_leaves {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $port_pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [[lindex $member 1] getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set leaf_net [clock_buffer coef_leaf_$group $port_net [expr {$sum_x / [llength $members] / $dbu}] \
    [expr {$sum_y / [llength $members] / $dbu}]]
  foreach member $members { [lindex $member 1] connect $leaf_net }
  lappend coef_leaves $leaf_net
}
puts "cts: [llength $port_pins] coefficient registers on $groups leaves behind $stages trunk buffers"

# The clk_half_out buffer starts on the leaf nearest its pin and moves up below.
foreach entry $elorn_detached {
  lassign $entry kind iterm net_name
  if {$kind ne "forward"} { continue }
  set nearest ""
  foreach leaf_net $coef_leaves {
    if {$nearest eq "" || [distance [$leaf_net getFirstOutput] $iterm] < [distance [$nearest getFirstOutput] $iterm]} {
      set nearest $leaf_net
    }
  }
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $nearest
  $inst setDoNotTouch 1
  puts "cts: [$iterm getName] on [$nearest getName]"
}

detailed_placement
foreach inst $::trunk_buffers { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
report_clock_arrivals "with the trunks"

# Balance across the divider
# The divider registers sit at the root, so clk_qtr reaches its lane trunk one register, one gate and one mux
# later than clk_smp. The clk_smp lane trunk gets a delay ahead of it until the middle of the lanes' clk_smp window
# (lane pin plus the lane's own minimum and maximum insertion) meets that of clk_qtr. Every other tree is delayed
# at its root until the mean of its registers meets the lane window of its clock: the strip trunk for clk_smp, the
# builder's block control tree for clk_qtr and the solver's tree for clk_half. The two builder trees go first,
# because their delay also takes the long wires north off the mux outputs, which speeds up the lane trunks.
global insertion_min
set insertion [lane_insertion]
set insertion_min [lane_insertion min_clock_tree_path]

proc mean_arrival {pins {offset 0.0}} {
  return [lindex [arrival_summary $pins $offset] 2]
}

proc lane_window {pin} {
  global insertion insertion_min
  set middle [expr {([dict get $insertion $pin] + [dict get $insertion_min $pin]) / 2.0}]
  return [mean_arrival [get_pins g_lane*.u_lane/$pin] $middle]
}

proc lane_latest {pin} {
  global insertion
  return [mean_arrival [get_pins g_lane*.u_lane/$pin] [dict get $insertion $pin]]
}

proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![string match g_lane* [get_full_name $pin]]} { lappend pins $pin }
  }
  return [mean_arrival $pins]
}

proc strip_registers {} {
  set pins {}
  foreach net [lmap index [dict keys $::leaf_count] {lindex $::leaf_nets $index}] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
    }
  }
  return [mean_arrival $pins]
}

proc far_registers {} {
  set pins {}
  foreach inst $::trunk_buffers {
    if {![string match strip_far_\[0-9\]* [$inst getName]]} { continue }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
    }
  }
  return [mean_arrival $pins]
}

# Mean of the clk_half registers outside (0) or inside (1) the coefficient port
proc half_registers {port} {
  set pins {}
  foreach pin [all_registers -clock clk_half -clock_pins -edge_triggered] {
    if {[string match u_coef_port.* [get_full_name $pin]] == $port} { lappend pins $pin }
  }
  return [mean_arrival $pins]
}

# Loads of a clock net other than the trunks
proc tree_roots {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $::trunk_buffers} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay ahead of some loads of a clock net
# The taps capture on the falling edge and the fan-out registers on the rising one, both from the strip trunk. A
# buffer chain passes a falling edge later than a rising one (BUFx4_ASAP7_75t_R by 6 ps a stage, so 52 ps over a
# strip delay of nine), and a chain of small inverters passes both alike but is 17% faster in early than in late
# analysis (32 INVx2 gave 303 against 396 ps at the slow corner), which widens every skew figure. Each delay unit is
# therefore an inverter, buffers, an inverter and the same buffers again. Both edges then cross every buffer once
# rising and once falling, and the buffers keep the early and late figures within the derate. Large units come
# first while they overshoot by less than a fifth, then small ones, and pairs of fast inverters take the last step.
# The units sit beside the driver of the net, so that a mux output never drives the long wire to a far tree.
# They are SLVT like the trees they balance against. On the fifth rebuild they were RVT, which gains more from SS
# to FF, and the strip and block control registers balanced at SS came 20 to 40 ps early at FF (skew within
# clk_smp 100.2 ps and within clk_qtr 111.8 ps at FF, limit 100).
proc delay_unit {name count loads masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $loads 0] getNet]
  lassign [[$net getFirstOutput] getAvgXY] ok x y
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master ${name}_${index}_delay_$count]
    $inst setLocation [expr {$x + $index * 540}] [expr {$y + $dbu}]
    $inst setPlacementStatus PLACED
    lappend ::elorn_delay_cells $inst
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${index}_delay_${count}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc delay_loads {name loads gap_script} {
  set db [ord::get_db]
  set inverter [$db findMaster INVx2_ASAP7_75t_SL]
  set fast_inverter [$db findMaster INVx2_ASAP7_75t_SL]
  set units {}
  foreach buffer {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {
    set master [$db findMaster $buffer]
    lappend units [list $inverter $master $inverter $master]
  }
  lappend units [list $fast_inverter $fast_inverter]
  set count 0
  set gap [uplevel #0 $gap_script]
  foreach unit $units step {100.0 60.0 17.0} limit {0.8 0.8 0.5} {
    while {$gap > $limit * $step} {
      delay_unit $name $count $loads $unit
      incr count
      estimate_parasitics -placement
      set before $gap
      set gap [uplevel #0 $gap_script]
      set step [expr {max(1.0, $before - $gap)}]
    }
  }
  puts [format "cts: %d delay units ahead of %s, %.1f ps left" $count $name $gap]
}

set ::elorn_delay_buffers {}
set ::elorn_delay_cells {}
set qtr_net [[[$block findInst u_clocks.u_mux_qtr.mux] findITerm Y] getNet]
# The block control registers go to the lanes' latest clk_qtr registers instead. At the window middle they were the
# earliest sinks of clk_qtr in the flat view (475.8 ps early at SS against 484.9 in the lanes, 258.7 against 301.4
# at FF).
delay_loads block_qtr [tree_roots $qtr_net] {expr {[lane_latest clk_qtr] - [top_registers clk_qtr]}}
set half_net [[[$block findInst u_clocks.u_mux_half.mux] findITerm Y] getNet]
delay_loads mux_half [tree_roots $half_net] {expr {[lane_window clk_qtr] - [top_registers clk_half]}}
if {[lane_window clk_qtr] >= [lane_window clk_smp]} {
  delay_loads lane_smp [list [dict get $trunk_roots clk_smp_tree]] {expr {[lane_window clk_qtr] - [lane_window clk_smp]}}
} else {
  delay_loads lane_qtr [list [dict get $trunk_roots clk_qtr]] {expr {[lane_window clk_smp] - [lane_window clk_qtr]}}
}
# The strip registers go to the lanes' latest clk_smp registers as well. At the window middle the routed top of the
# fourth rebuild had a tap register 351.7 ps early against a lane register 463.3 ps late at SS, which put the skew
# within clk_smp at 106.1 ps.
delay_loads strip [list [[$block findInst strip_trunk] findITerm A]] {expr {[lane_latest clk_smp] - [strip_registers]}}
if {$far_feed ne ""} {
  delay_loads far [list [[$block findInst strip_far_feed] findITerm A]] {expr {[strip_registers] - [far_registers]}}
}
delay_loads coef [list [[$block findInst coef_trunk] findITerm A]] {expr {[half_registers 0] - [half_registers 1]}}
report_clock_arrivals "after balancing"

# Paths out of the root group
# The divider registers run about 640 ps (slow) ahead of the tree, and the scan chain still leaves them for a
# register on the tree. The resizer will not buffer a net that carries a generated clock, so each such load gets
# its own chain of buffers here, sized at the fast corner until its worst hold slack is 30 ps.
proc worst_hold {pin} {
  set ends [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1]
  if {$ends eq {}} { return 1e30 }
  return [get_property [lindex $ends 0] slack]
}

set dbu [$block getDbUnitsPerMicron]
set root_registers {}
foreach entry $elorn_detached {
  lassign $entry kind iterm
  if {$kind eq "root"} { lappend root_registers [[$iterm getInst] getName] }
}
set root_group $root_registers
foreach mux {u_clocks.u_mux_half.mux u_clocks.u_mux_qtr.mux} {
  set gate_output [[[$block findInst $mux] findITerm A1] getNet]
  lappend root_group [[[$gate_output getFirstOutput] getInst] getName]
}
foreach name $root_registers {
  set register [$block findInst $name]
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    set tree_loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set inst [$load getInst]
      if {[$inst getName] in $root_group} { continue }
      set reaches_root 0
      if {![[$inst getMaster] isSequential]} {
        set load_output [$inst getFirstOutput]
        foreach end [get_fanout -from [get_pins [$load_output getName]] -flat -endpoints_only] {
          if {[get_full_name [get_cells -of_objects $end]] in $root_group} { set reaches_root 1 }
        }
      }
      if {!$reaches_root} { lappend tree_loads [get_pins [$load getName]] }
    }
    if {$tree_loads eq {}} { continue }
    set count 0
    set slack [tcl::mathfunc::min {*}[lmap pin $tree_loads {worst_hold $pin}]]
    lassign [$output getAvgXY] ok x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.0}]]
    while {$slack < 30.0 && $count < 80} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $tree_loads \
        -location $location -buffer_name root_hold_$count -net_name root_hold_${count}_net]
      lappend ::elorn_delay_buffers $buffer
      set buffer_output [get_pins -of_objects $buffer -filter "direction == output"]
      set tree_loads [get_pins -of_objects $buffer -filter "direction == input"]
      set slack [worst_hold $buffer_output]
      incr count
    }
    puts [format "cts: %d hold buffers after %s, worst hold slack %.1f ps" $count [$output getName] $slack]
  }
}

# Forwarded clock
# clk_half_out has to reach its pin well ahead of the coefficient data at the fast corner to give the neighbour its
# 80 ps of hold, but from the registers' own leaf it would come out level with them. The buffer is placed at the
# pin and moves up the tree, one level at a time, until its early arrival leads the earliest coefficient output
# by 150 ps (hold, uncertainty, margin and the derate on the clock path). Both are taken at the output buffers
# beside the pins. The clock is clk_half's arrival at the buffer, because in a session with two corners
# clk_half_out's own latency is taken at the slow corner (sign-off judges it one corner at a time).
proc early_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
}

set forward [$block findInst u_coef_port.u_clock_out.buffer]
set forward_input [$forward findITerm A]
set forward_output [get_pins u_coef_port.u_clock_out.buffer/Y]
lassign [pin_location $block clk_half_out] pin_x pin_y
$forward setDoNotTouch 0
$forward swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
$forward setLocation [expr {$pin_x - 3 * $dbu}] [[$block getCoreArea] yMin]
estimate_parasitics -placement
set coefficient_outputs {}
foreach port [get_ports {coef_valid coef_addr* coef_data*}] {
  set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
  lappend coefficient_outputs [get_pins [$driver getName]]
}
set data_early [early_arrival $coefficient_outputs]
while {[early_arrival $forward_output] > $data_early - 150.0} {
  set upper [[[[$forward_input getNet] getFirstOutput] getInst] findITerm A]
  if {$upper eq "NULL" || [$upper getNet] eq "NULL" || [[$upper getNet] getSigType] ne "CLOCK"} { break }
  $forward_input connect [$upper getNet]
  estimate_parasitics -placement
}
$forward setDoNotTouch 1
puts [format "cts: clk_half_out buffer on %s, early arrival %.1f ps, earliest coefficient output %.1f ps" \
  [[$forward_input getNet] getName] [early_arrival $forward_output] $data_early]

# Design repair ahead of the shift-mode balance
# With the muxes at the clk_smp pin and in the north-west corner, the tclk net behind its placement buffer runs
# about 540 um to the four test buffers, with 0.6 to 0.8 ns of slew. Repair at global routing used to rebuild it
# after the balance below, which moved the trees' shift-mode arrivals apart. The repair runs here instead, while
# the functional SDC leaves tclk a data net, so that the feeds are balanced on the net that routing keeps.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Shift mode
# In shift mode tclk enters every tree on its mux's B1 input, so the divider path that clk_half and clk_qtr carry in
# functional mode is missing there, and pclk's shallow tree arrives half a nanosecond early. Each mux's tclk feed
# gets its own delay so that the four trees arrive together. The shift arrival of a tree is taken as the tclk
# arrival at B1 plus the functional delay from the mux output to the tree's registers, with a temporary clock on
# tclk, since the functional SDC stops tclk at the muxes.
proc tree_registers {clock} {
  global insertion
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set offset 0.0
    if {[string match g_lane* $name]} { set offset [dict get $insertion [lindex [split $name /] end]] }
    lappend arrivals [expr {[get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc shift_arrival {mux clock} {
  set feed [get_property [get_pins $mux/B1] arrival_max_rise]
  set output [get_property [get_pins $mux/Y] arrival_max_rise]
  return [expr {$feed + [tree_registers $clock] - $output}]
}

create_clock -name elorn_tclk_probe -period 10000 [get_ports tclk]
set_propagated_clock [get_clocks elorn_tclk_probe]
set trees {u_clocks.u_mux_smp.mux clk_smp u_clocks.u_mux_half.mux clk_half u_clocks.u_mux_qtr.mux clk_qtr
  u_clocks.u_mux_pclk.mux pclk}
set latest 0.0
foreach {mux clock} $trees {
  set latest [expr {max($latest, [shift_arrival $mux $clock])}]
}
set dbu [$block getDbUnitsPerMicron]
foreach {mux clock} $trees {
  set count 0
  set feed_pin [[$block findInst $mux] findITerm B1]
  lassign [$feed_pin getAvgXY] ok x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]]
  while {$latest - [shift_arrival $mux $clock] > 10.0} {
    set name "[string map {u_clocks. {} .mux {}} $mux]_shift_delay_$count"
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$feed_pin getNet] getName]] \
      -load_pins [get_pins $mux/B1] -location $location -buffer_name $name -net_name ${name}_net]
    lappend ::elorn_delay_buffers $buffer
    incr count
  }
  puts [format "cts: %d delay buffers on the tclk feed of %s, shift arrival %.1f ps against %.1f" $count $mux \
    [shift_arrival $mux $clock] $latest]
}
delete_clock [get_clocks elorn_tclk_probe]

# Repair must leave the balancing delays alone.
set_dont_touch $::elorn_delay_buffers
foreach inst [concat $::elorn_delay_cells $::trunk_buffers] { $inst setDoNotTouch 1 }

# For the same reason the flow's repair would chase a hold miss of several hundred ps at the coefficient port that
# does not exist at either corner alone. That hold check is left out of this session and of the stage SDCs that
# follow, and the ECO step checks it one corner at a time.
set_false_path -hold -to [get_ports {coef_valid coef_addr* coef_data*}]

# divided_open holds the top's clk_half and clk_qtr resets low through a stop, so it reaches the reset of every
# register in those domains. With the divided clocks late at the fast corner here, this repair read hold misses of
# up to 408 ps at 2,290 such endpoints, which would have taken a buffer chain each. These paths too are left to the
# ECO step.
set_false_path -hold -from [get_cells u_clocks.divided_open*] -to [get_clocks {clk_half clk_qtr}]

source $::env(ELORN_ROOT)/flow/scripts/post_cts.tcl

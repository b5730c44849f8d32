# Top clock tree, before the tree builder

# ORFS runs repair_clock_inverters ahead of the builder, and on this netlist the builder then crashes in
# checkFanoutPreamble (signal 11, ORFS issue 4330). The only inverters on our clocks are the divider's, which must
# stay single, so the command is replaced by a no-op for this step.
rename repair_clock_inverters {}
proc repair_clock_inverters {} {
  puts "cts: repair_clock_inverters skipped"
}

# Memories and the root registers leave their trees for now. The builder would put the memories on the lanes'
# macro tree, far from the registers they talk to, and the root registers (below) have to sit ahead of every buffer.
global elorn_detached
set elorn_detached {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend elorn_detached [list memory $iterm [$net getName]]
    $iterm disconnect
  }
}

# Each divided clock enters its mux on A1, from one inverter on a divider register's QN. The builder must not
# buffer the inverter's net either, since that delay would add to the divided clocks alone.
set gate_nets {}
set root_registers {}
set divider_gates {}
foreach mux {u_clocks.u_mux_half.mux u_clocks.u_mux_qtr.mux} {
  set gate_net [[[$block findInst $mux] findITerm A1] getNet]
  lappend gate_nets [$gate_net getName]
  set gate [[$gate_net getFirstOutput] getInst]
  set register [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  if {![[$register getMaster] isSequential]} {
    utl::error FLW 951 "$mux: no divider register behind [$gate getName]"
  }
  lappend root_registers $register
  lappend divider_gates $gate
}

# Only the divider registers are clocked at the root, ahead of the lanes' long insertion. The registers that feed
# them (phase counter, reset synchronizer) stay on the tree, so their paths into the dividers cross the whole
# insertion within one cycle. They are placed beside the dividers and made fast, which leaves that crossing a short
# gate or two.
set root_net [[[$block findInst u_clocks.u_mux_smp.mux] findITerm Y] getNet]
set feeders {}
foreach register $root_registers {
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"] \
      -flat -startpoints_only] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && $inst ni $root_registers && $inst ni $feeders} {
      lappend feeders $inst
    }
  }
}
foreach register $root_registers {
  set clock_pin [$register findITerm CLK]
  lappend elorn_detached [list root $clock_pin [$root_net getName]]
  $clock_pin disconnect
}

set_cts_config -skip_nets $gate_nets

# Lanes and strip registers
# The lane clock pins and every register left on clk_smp (all of them in the south strip) leave the builder too.
# Its trees reached the outer lanes 67 ps after the inner ones and the strip through leaves up to 190 um long, so
# elorn_cal_post_cts.tcl gives them matched trunks of its own.
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ne "elorn_lane"} { continue }
  foreach pin {clk_smp clk_qtr} {
    set iterm [$inst findITerm $pin]
    lappend elorn_detached [list lane $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} { continue }
  lappend elorn_detached [list strip $iterm [$root_net getName]]
  $iterm disconnect
}

# Coefficient port registers
# The builder hung the coefficient registers in the south-east corner on its solver tree north of the lanes, down
# the east margin behind a repeater, and on the fifth rebuild they came 100 to 138 ps after the mean of clk_half at
# SS, where the port skew limit is 100 ps. They leave the builder as well, for a trunk along the south strip.
set half_net [[[$block findInst u_clocks.u_mux_half.mux] findITerm Y] getNet]
foreach iterm [$half_net getITerms] {
  if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} { continue }
  if {![string match u_coef_port.* [[$iterm getInst] getName]]} { continue }
  if {[string match u_coef_port.coef_last* [[$iterm getInst] getName]]} { continue }
  lappend elorn_detached [list port $iterm [$half_net getName]]
  $iterm disconnect
}

# Clock entry
# The muxes, the divider registers with their gates and feeders go right beside the clk_smp pin, and pclk's mux
# beside pclk. The placer spreads them out, and legalization after the tree moved the muxes 130 um north, which cost 300 ps at the
# root. They are legalized here and then held (FIRM) for the rest of the flow.
proc pin_location {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
lassign [pin_location $block clk_smp] pin_x pin_y
set entry_cells {}
foreach name {u_mux_smp u_mux_half u_mux_qtr} {
  lappend entry_cells [$block findInst u_clocks.$name.mux] [$block findInst u_clocks.$name.select_inverter]
}
lappend entry_cells {*}$root_registers {*}$divider_gates {*}$feeders
set index 0
foreach inst $entry_cells {
  set x [expr {$pin_x + (($index % 4) - 2) * 2 * $dbu}]
  set y [expr {[$core yMin] + ($index / 4) * $row_height}]
  $inst setLocation $x $y
  incr index
}
lassign [pin_location $block pclk] pin_x pin_y
set pclk_mux [list [$block findInst u_clocks.u_mux_pclk.mux] [$block findInst u_clocks.u_mux_pclk.select_inverter]]
foreach inst $pclk_mux {
  $inst setLocation [expr {max($pin_x, [$core xMin])}] [expr {[$core yMax] - 2 * $row_height}]
}

# The divided clocks pass one register, one gate and one mux more than clk_smp, and that lead is paid on both
# trees at the lane registers, so those cells are the fastest of their kind.
set db [ord::get_db]
foreach inst [concat $entry_cells $pclk_mux] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AO22x2|INVx[0-9]+)_ASAP7_75t_[RL]$} $master -> kind]} {
    $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_SL]
  }
}
foreach register [concat $root_registers $feeders] {
  if {[string match SDFH* [[$register getMaster] getName]]} {
    $register swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
  }
}
# The divider registers are cleared by scan_mode, so they are flops with a clear and no scan twin.
foreach register $root_registers {
  if {[string match DFFASRHQNx1_ASAP7_75t_* [[$register getMaster] getName]]} {
    $register swapMaster [$db findMaster DFFASRHQNx1_ASAP7_75t_SL]
  }
}

# Mux select and test inputs
# scan_mode is held by case analysis and never buffered, so it reaches the muxes with 1.7 ns of slew at the slow
# corner, and tclk reaches mux_smp with 350 ps. OpenSTA merges the slew of every arc into a mux's output, so those
# constant or stopped inputs gave the functional clocks 95 to 160 ps of slew at the muxes in late analysis (28 to
# 42 ps in early analysis), about 20 ps of extra insertion and 40 ps of extra spread between early and late. Each
# mux therefore gets its own select buffers and a buffer on its test clock input, right beside it.
set mux_buffers {}
foreach name {u_mux_smp u_mux_half u_mux_qtr u_mux_pclk} {
  set mux [$block findInst u_clocks.$name.mux]
  lassign [$mux getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y + [[$mux getMaster] getHeight]) / $dbu}]]
  set select_loads [list [get_pins u_clocks.$name.mux/B2] [get_pins u_clocks.$name.select_inverter/A]]
  foreach cell {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    lappend mux_buffers [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $select_loads 0]] \
      -load_pins $select_loads -location $location -buffer_name ${name}_select_buffer]
  }
  set test_input [get_pins u_clocks.$name.mux/B1]
  lappend mux_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $test_input] \
    -load_pins [list $test_input] -location $location -buffer_name ${name}_test_buffer]
}
set mux_buffers [lmap buffer $mux_buffers {$block findInst [get_full_name $buffer]}]

detailed_placement
foreach inst [concat $entry_cells $pclk_mux $mux_buffers] {
  $inst setPlacementStatus FIRM
  puts "cts: [$inst getName] at [$inst getLocation]"
}

# The clk_half_out buffer is kept from optimization. It leaves the tree as well and is hung back on it afterwards,
# at the point that gives the coefficient port its hold.
set forward_buffer [$block findInst u_coef_port.u_clock_out.buffer]
set forward_input [$forward_buffer findITerm A]
lappend elorn_detached [list forward $forward_input [[$forward_input getNet] getName]]
$forward_buffer setDoNotTouch 0
$forward_input disconnect
$forward_buffer setDoNotTouch 1

set kinds {}
foreach entry $elorn_detached { dict incr kinds [lindex $entry 0] }
puts "cts: clock pins detached: $kinds"

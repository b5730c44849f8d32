# Release 1.1 functional ECO on the finished 1.0 top

# The edits follow the 1.1 RTL (eco/elorn_cal_1.1.patch). The new and changed registers take their fan-in cones
# from the synthesized 1.1 netlist (eco/cones.py), everything else keeps its cells, places and wires. Only the
# new cells are placed, only the nets whose pins changed are routed again, and the routed database is written as
# 5_route of this flow variant for the flow's own finish.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ELORN_ECO_START).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set report_path $::env(REPORTS_DIR)/eco_function.rpt
set report [open $report_path w]
proc note {text} {
  puts "eco function: $text"
  puts $::report $text
}

# cells and places before the ECO
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# Registers by their RTL name, since synthesis appends the kind of flop ($_SDFF_PN0_ and the like) and a changed
# reset changes the kind. The database escapes the brackets of bit indices and the netlist does not.
proc rtl_name {name} {
  return [string map {\\ {}} [regsub {\$.*} $name {}]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { dict set registers [rtl_name [$inst getName]] $inst }
}
proc register {name} {
  set base [rtl_name $name]
  if {![dict exists $::registers $base]} { return "NULL" }
  return [dict get $::registers $base]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 970 "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_[regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]]
    $iterm connect $net
  }
  return $net
}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# Loads of a net, with the pins that buffers and inverters pass on
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched_nets {}
set removed {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] 1 }
}
proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental

# reset retiming
# The retiming registers sit beside the reset synchronizer and share its clock leaf and tie-off. Their clear is
# the dividers' (scan_mode).
set divider [register u_clocks.half_divided]
set sync_output [register u_clocks.u_sync_rst.rst_n]
if {$divider eq "NULL" || $sync_output eq "NULL"} { utl::error FLW 971 "divider or reset synchronizer not found" }
set anchors {}
proc new_register {name master pins anchor} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 972 "cannot create $name" }
  foreach {pin reference} $pins {
    set net [[$reference findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  dict set ::registers [rtl_name $name] $inst
  dict set ::anchors $inst $anchor
  note "added register $name ($master) beside [$anchor getName]"
  return $inst
}
set retime_first [new_register {u_clocks.retime_first_n$_DFF_PP0_} DFFASRHQNx1_ASAP7_75t_R \
  [list CLK $sync_output SETN $sync_output RESETN $divider] $sync_output]
set run [new_register {u_clocks.smp_run_n$_DFF_PP0_} DFFASRHQNx1_ASAP7_75t_R \
  [list CLK $sync_output SETN $sync_output RESETN $divider] $sync_output]

# The 1.0 buffer tree that carried the synchronizer's output to the divider, the clk_smp control registers and
# the lanes' resets now carries the retimed reset: every load of the synchronizer's output moves to the second
# retiming register. The divider's new cones take the tree's branch that its old cone read.
proc tree_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return "" }
    set inst [$iterm getInst]
    if {$inst eq $::sync_output} { return $depth }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set branch ""
set nets [list [[$divider findITerm D] getNet]]
for {set level 0} {$level < 4 && $branch eq ""} {incr level} {
  set next {}
  foreach net $nets {
    if {[tree_root $net] ne ""} {
      set branch $net
      break
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
    }
  }
  set nets $next
}
if {$branch eq ""} { utl::error FLW 984 "the divider's cone reads no branch of the synchronizer's tree" }
note "the divider's cones take the retimed reset from the tree branch [$branch getName]"
set aliases [dict create u_clocks.smp_run_n $branch]

set sync_net [pin_net $sync_output QN]
set run_net [pin_net $run QN]
set moved 0
foreach iterm [loads $sync_net] {
  move_load $iterm $run_net
  incr moved
}
note "$moved loads of [$sync_net getName] moved to the retimed reset [$run_net getName]"

# cones from the 1.1 netlist
proc reference_net {text} {
  lassign [split $text :] kind name
  switch -- $kind {
    eco {
      if {[dict exists $::aliases $name]} { return [dict get $::aliases $name] }
      return [net_named eco_$name]
    }
    reg {
      set split [string last / $name]
      set inst [register [string range $name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { utl::error FLW 975 "no register for $name" }
      return [pin_net $inst [string range $name [expr {$split + 1}] end]]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { utl::error FLW 976 "no port $name" }
      return [$bterm getNet]
    }
    default { utl::error FLW 977 "connection $text is not handled" }
  }
}
set gates {}
proc eco_gate {name master pins anchor} {
  if {[dict exists $::aliases [string map {eco: {}} [dict get $pins Y]]]} return
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_[string trim $name _]]
  if {$inst eq "NULL"} { utl::error FLW 978 "cannot create a $master for $name" }
  foreach {pin text} $pins {
    set net [reference_net $text]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::gates $inst
  dict set ::anchors $inst $anchor
}
set old_inputs {}
proc eco_register {name master pins} {
  set inst [register $name]
  if {$inst eq "NULL"} { utl::error FLW 979 "no register $name in the database" }
  foreach {pin text} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend ::old_inputs $old }
    move_load $iterm [reference_net $text]
  }
}
source $::env(ELORN_ECO_CONES)
dict for {inst anchor} $anchors {
  if {[lsearch -exact $gates $inst] >= 0} { dict set anchors $inst [register $anchor] }
}
note "[llength $gates] gates from the 1.1 netlist"

# coefficient port
# The last-word flag gets its own register, placed with block control. It loads what the output registers load,
# so its D is the compare of their D inputs with the last address (4K - 1 = 19 at K = 5), made beside them, and
# its inverted output is what the 1.0 compare gave block control. The compare's loads move onto it, and the
# compare goes once nothing reads it.
set valid [register u_coef_port.valid_q]
set reference [register u_block_ctrl.last_seen]
if {$valid eq "NULL" || $reference eq "NULL"} { utl::error FLW 973 "coefficient port or block control not found" }
set compare ""
set nets [list [pin_net $valid QN]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match OR4x* $master]} {
      lappend compare [$iterm getInst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {[llength $compare] != 1} { utl::error FLW 974 "expected one compare gate on the port's valid register, found [llength $compare]" }
set compare_net [[[lindex $compare 0] findITerm Y] getNet]
set last [new_register {u_coef_port.coef_last$_SDFF_PN0_} SDFHx1_ASAP7_75t_R \
  [list CLK $reference SE $reference] $reference]
set last_net [pin_net $last QN]
foreach iterm [loads $compare_net] {
  note "block control pin [$iterm getName] moved from [$compare_net getName] to the last-word register"
  move_load $iterm $last_net
}
proc port_d {bit} {
  set inst [register u_coef_port.coef_addr\[$bit\]]
  if {$inst eq "NULL"} { utl::error FLW 985 "no output register for coef_addr\[$bit\]" }
  return [[$inst findITerm D] getNet]
}
set port_register [register u_coef_port.coef_addr\[0\]]
proc hand_gate {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::gates $inst
  dict set ::anchors $inst $::port_register
  return $inst
}
set ones [net_named eco_last_ones]
set zeros [net_named eco_last_zeros]
set last_d [net_named eco_last_d]
hand_gate eco_last_ones AND4x1_ASAP7_75t_R [list A [[$valid findITerm D] getNet] B [port_d 0] C [port_d 1] D [port_d 4] Y $ones]
hand_gate eco_last_zeros NOR3x1_ASAP7_75t_R [list A [port_d 2] B [port_d 3] C [port_d 5] Y $zeros]
hand_gate eco_last_d AND2x4_ASAP7_75t_R [list A $ones B $zeros Y $last_d]
[$last findITerm D] connect $last_d
touch $last_d
lappend old_inputs $compare_net

# dead logic
# A gate whose output nobody reads any more goes, and so in turn do the gates behind it.
proc sweep {candidates} {
  while {[llength $candidates]} {
    set candidates [lassign $candidates net]
    if {[$net isSpecial] || [llength [loads $net]] || [llength [$net getBTerms]]} continue
    set iterm [driver $net]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        touch [$input getNet]
        lappend candidates [$input getNet]
      }
    }
    set index [lsearch -exact $::gates $inst]
    if {$index >= 0} {
      set ::gates [lreplace $::gates $index $index]
      dict unset ::anchors $inst
    } else {
      lappend ::removed [$inst getName]
    }
    odb::dbInst_destroy $inst
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
set candidates $old_inputs
foreach inst $gates { lappend candidates [[$inst findITerm Y] getNet] }
sweep $candidates
note "[llength $removed] cells of the old cones and the compare removed"

# coefficient pins
# Every output register drives its pin through one gate (the inverter of its QN, or the valid gate) and the
# pin's buffer. In 1.0 those gates sat north of the lane row, pulled there by the compare or left by the placer,
# and repair carried each bit up the east margin and back through repeaters. The gates move beside their
# registers and the repeaters go, so each bit stays in the south strip. The valid gate keeps port_open's wire.
proc repeater_chain {net} {
  set chain {}
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $chain]
}
set port_gates {}
set before_count [llength $removed]
foreach bterm [$block getBTerms] {
  if {![string match coef_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set pin_buffer [driver [$bterm getNet]]
  if {$pin_buffer eq "NULL" || ![regexp {^BUF} [[[$pin_buffer getInst] getMaster] getName]]} {
    utl::error FLW 986 "[$bterm getName] has no pin buffer"
  }
  set pin_buffer [$pin_buffer getInst]
  set old [[$pin_buffer findITerm A] getNet]
  lassign [repeater_chain $old] gate_net after
  set gate [[driver $gate_net] getInst]
  set source ""
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lassign [repeater_chain [$input getNet]] register_net chain
    set register_pin [driver $register_net]
    if {$register_pin ne "NULL" && [string match u_coef_port.* [[$register_pin getInst] getName]]} {
      set source [$register_pin getInst]
      set gate_input $input
      set gate_old [$input getNet]
    }
  }
  if {$source eq ""} { utl::error FLW 987 "no output register behind [$bterm getName]" }
  if {$gate_old ne $register_net} {
    move_load $gate_input $register_net
    sweep [list $gate_old]
  }
  if {$old ne $gate_net} {
    move_load [$pin_buffer findITerm A] $gate_net
    sweep [list $old]
  }
  foreach iterm [$gate getITerms] { touch [$iterm getNet] }
  lappend port_gates $gate
  dict set anchors $gate $source
}
note "[llength $port_gates] port gates move beside their registers,\
  [expr {[llength $removed] - $before_count}] repeaters removed"

# placement of the new cells
# Each new cell goes beside its anchor: the retiming registers beside the synchronizer, the divider's gates beside
# the register they feed, the last-word register beside block control and its compare beside the port's output
# registers. The detailed placer then legalizes the new cells alone.
set new_cells [concat [list $retime_first $run $last] $gates $port_gates]
foreach inst $new_cells {
  lassign [[dict get $anchors $inst] getLocation] x y
  $inst setLocation $x $y
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells { $inst setPlacementStatus PLACED }
detailed_placement -max_displacement {200 100}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  note [format "placed %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# drive
# A new gate whose output wire reaches far, such as the first retiming register's output down the centre channel
# to the divider, gets a stronger cell of its kind.
set stronger {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R AND3x1_ASAP7_75t_R
  AND3x4_ASAP7_75t_R AND4x1_ASAP7_75t_R AND4x2_ASAP7_75t_R}
foreach inst $gates {
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set master [[$inst getMaster] getName]
  if {$span > 50.0 && [dict exists $stronger $master]} {
    $inst swapMaster [$db findMaster [dict get $stronger $master]]
    note [format "%s from %s to %s for %.1f um of wire" [$inst getName] $master [dict get $stronger $master] $span]
  }
}

# scan
# The last-word register joins the clk_half chain where it passes nearest: it takes the SI of the closest flop of
# that chain and hands its own output on to it.
set best ""
set best_distance 0
lassign [center $last] last_x last_y
set clock_net [[$last findITerm CLK] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $last || ![string match SDF* [[$inst getMaster] getName]]} continue
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL" || [driver $si] eq "NULL"} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} { utl::error FLW 980 "no chained flop on the last-word register's clock net" }
set chain_in [[$best findITerm SI] getNet]
[$last findITerm SI] connect $chain_in
touch $chain_in
move_load [$best findITerm SI] $last_net
note [format "scan: last-word register between %s and %s (%.1f um apart)" \
  [[driver $chain_in] getName] [$best getName] [expr {double($best_distance) / $dbu}]]

# coefficient hold
# Without the detour a bit reaches its pin several hundred picoseconds sooner, and at FF it must still arrive
# 80 ps plus the uncertainty after clk_half_out. This session holds the fast corner alone (CORNERS = fast), where
# the forwarded clock takes its own latency, as sign-off times it. Each pin gets hold buffers in front of its
# buffer until its slack on estimated wires reaches ELORN_ECO_HOLD_TARGET.
if {$::env(CORNERS) ne "fast"} { utl::error FLW 988 "the ECO times hold at the fast corner alone, not $::env(CORNERS)" }
set ::clock_tree_built 1
read_sdc $::env(ELORN_ROOT)/constraints/elorn_cal_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set hold_cell $::env(ELORN_ECO_HOLD_CELL)
set hold_target $::env(ELORN_ECO_HOLD_TARGET)
set hold_buffers {}
proc port_hold {port} {
  set paths [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1]
  if {![llength $paths]} { utl::error FLW 989 "no hold path to $port" }
  return [get_property [lindex $paths 0] slack]
}
proc hold_chain {port count} {
  set bterm [$::block findBTerm $port]
  set pin_buffer [[driver [$bterm getNet]] getInst]
  lassign [center $pin_buffer] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set name eco_hold_[regsub -all {[^A-Za-z0-9]} $port _]_[llength $::hold_buffers]
    lappend ::hold_buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell $::hold_cell \
      -load_pins [get_pins [$pin_buffer getName]/A] -location $location -buffer_name $name -net_name ${name}_net]]
  }
}
set ports {}
set start_slack {}
foreach bterm [$block getBTerms] {
  if {[string match coef_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend ports [$bterm getName]
    dict set start_slack [$bterm getName] [port_hold [$bterm getName]]
  }
}
# The delay of one buffer is taken from a trial on the worst pin, and each pin then gets the chain it needs at
# once, with a second round for those still short, since timing the top after every buffer takes hours.
set worst [lindex [lsort -real -stride 2 -index 1 $start_slack] 0]
hold_chain $worst 1
estimate_parasitics -placement
set step [expr {0.9 * ([port_hold $worst] - [dict get $start_slack $worst])}]
if {$step <= 1.0} { utl::error FLW 991 "a hold buffer adds [format %.1f $step] ps at $worst" }
note [format "one %s adds %.1f ps of hold at %s" $hold_cell [expr {$step / 0.9}] $worst]
foreach round {1 2} {
  set short 0
  foreach port $ports {
    set slack [port_hold $port]
    if {$slack >= $hold_target} continue
    hold_chain $port [expr {int(ceil(($hold_target - $slack) / $step))}]
    incr short
  }
  estimate_parasitics -placement
  note "hold round $round: $short pins short of $hold_target ps"
}
foreach port $ports {
  set slack [port_hold $port]
  note [format "hold %s: %.1f ps before, %.1f ps now" $port [dict get $start_slack $port] $slack]
  if {$slack < $hold_target} { utl::warn FLW 990 "$port stays at [format %.1f $slack] ps of hold" }
}
if {[llength $hold_buffers]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $hold_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {200 100}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
  foreach inst $hold_buffers {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
note "[llength $hold_buffers] hold buffers at the coefficient pins"

# The frozen table of the ECO's sign-off, written before the route: what the change removed and moved may differ
# from the 1.0 layout, and the clock tree gains the three new registers.
set stream [open $::env(RESULTS_DIR)/eco_frozen.toml w]
puts $stream "# Generated by flow/scripts/elorn_cal_eco_function.tcl (make eco-apply). Do not edit."
puts $stream {[frozen]}
puts $stream {start = "build/elorn_cal/final.odb"}
puts $stream {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
set names [lsort [concat $removed [lmap inst [concat $port_gates [list $retime_first $run $last]] { $inst getName }]]]
puts $stream "except = \["
foreach name $names { puts $stream "  \"[string map {\\ \\\\} $name]\"," }
puts $stream "\]"
puts $stream {reason = "the 1.1 ECO adds the reset retiming registers, the last-word register and their gates, moves the port's output gates beside their registers, and removes the 1.0 compare, the divider's old cones and the repeaters of the port's detour"}
close $stream

# routing of the changed nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
note "[dict size $touched_nets] nets to route, $rerouted of them still in the design"
global_connect
global_route -end_incremental -allow_congestion

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set arguments [concat -output_drc $::env(REPORTS_DIR)/eco_function_drc.rpt -verbose 1 $arguments]
set start [clock seconds]
# A pin without access point (DRT-1231) stops the route: the wires of its net go as well, and it runs once more.
if {[catch {detailed_route {*}$arguments} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $stream]
  close $stream
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    note "wires of [[$iterm getNet] getName] destroyed after DRT-1231 at $pin"
  }
  detailed_route {*}$arguments
}
set violations [drt::detailed_route_num_drvs]
note "detailed route [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} { utl::error FLW 981 "the ECO's detailed route left $violations violations" }
if {![design_is_routed]} { utl::error FLW 982 "the ECO left unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect

# what moved
set added 0
set moved_cells {}
set resized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} { lappend moved_cells $name }
}
note "cells added $added, removed [llength $removed], resized [llength $resized], moved [llength $moved_cells]"
set planned [lmap inst $port_gates { $inst getName }]
set stray {}
foreach name $moved_cells {
  if {[lsearch -exact $planned $name] < 0} { lappend stray $name }
}
foreach name $removed { note "removed: $name" }
foreach name $moved_cells { note "moved: $name" }
close $report
if {[llength $stray] || [llength $resized]} {
  utl::error FLW 983 "cells of the 1.0 layout moved or changed size: [concat $stray $resized]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ELORN_ECO_START).sdc $::env(RESULTS_DIR)/5_route.sdc

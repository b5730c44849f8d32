# Top placement, ahead of repair: the coefficient port moves into the east margin, then the scan enable tree

# The placer leaves the coefficient output registers in the south strip under lane 6, so their 71 inputs from the
# solver crossed the lane, where only M7 is free, and global routing overflowed along it. They go into the east
# margin beside lane 7, whose channel is open on every layer, and the wires come down there as planned. The move
# comes before repair, so that the scan enable tree and the buffers on the solver's wires are built to reach them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin_left [expr {[$core xMax] - 28 * $dbu}]
set index 0
# Block control reads the port's last-word register, which stays where the placer put it, beside block control.
foreach inst [$block getInsts] {
  if {![string match u_coef_port.* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} { continue }
  if {[string match u_coef_port.coef_last* [$inst getName]]} { continue }
  $inst setLocation [expr {$margin_left + ($index % 12) * 2 * $dbu}] [expr {[$core yMin] + ($index / 12) * $row_height}]
  incr index
}
puts "place: $index coefficient port cells moved to the east margin"

# The port's output gates between its registers and the pins lost the module name in synthesis, so the move above
# leaves them where the placer had the registers, north of the lane row, and every bit would run up past the lanes
# and back. Each gate north of the south strip joins the register that drives it.
set strip_top [expr {[$core yMin] + $::env(ELORN_SOUTH_STRIP) * $dbu}]
set gates 0
foreach bterm [$block getBTerms] {
  if {![string match coef_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} { continue }
  set nets [list [$bterm getNet]]
  set cone {}
  set register ""
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$inst getName] in $cone} { continue }
      if {[[$inst getMaster] isSequential]} {
        if {$register eq "" && [string match u_coef_port.* [$inst getName]]} { set register $inst }
        continue
      }
      lappend cone [$inst getName]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  if {$register eq ""} { error "no coefficient port register drives [$bterm getName]" }
  lassign [$register getLocation] x y
  foreach name $cone {
    set inst [$block findInst $name]
    if {[lindex [$inst getLocation] 1] > $strip_top} {
      $inst setLocation $x $y
      incr gates
    }
  }
}
puts "place: $gates coefficient output gates moved beside their registers"

# port_open gates coef_valid and has no other load, so it joins the valid register.
set valid_register [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_coef_port.valid_q*] 0]
set port_open [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_clocks.port_open*] 0]
if {$valid_register eq "" || $port_open eq ""} { error "coef_valid's registers not found" }
[$block findInst $port_open] setLocation {*}[[$block findInst $valid_register] getLocation]
puts "place: $port_open moved beside $valid_register"

# The clear flop's unused set pin hangs on a tie net that it shares with the registers at the centre, so after the
# move that net ran 300 um east, and its slew at SS reached 474 ps. port_open gets tie cells of its own.
set register [$block findInst $port_open]
foreach iterm [$register getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { continue }
  set pin [[$iterm getMTerm] getName]
  set tie [odb::dbInst_create $block [[$driver getInst] getMaster] port_open_tie_$pin]
  $tie setLocation {*}[$register getLocation]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block port_open_tie_${pin}_net]
  $tie_net setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $tie_net
  [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
  foreach supply {VDD VSS} { [$tie findITerm $supply] connect [$block findNet $supply] }
  puts "place: $port_open/$pin on its own tie cell, off [$net getName]"
}

source $::env(ELORN_ROOT)/flow/scripts/scan_enable.tcl

# scan_mode selects every clock mux and holds the reset synchronizers, and both modes hold it by case analysis like
# scan_en, so it gets the same treatment. Left alone, its net from the north edge reached the mux selects at the
# south strip with 0.83 ns of slew at SS.
unset_case_analysis [get_ports scan_mode]
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_mode_input -net_name scan_mode_buffered

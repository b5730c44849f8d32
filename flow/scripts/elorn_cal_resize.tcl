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
foreach inst [$block getInsts] {
  if {![string match u_coef_port.* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} { continue }
  $inst setLocation [expr {$margin_left + ($index % 12) * 2 * $dbu}] [expr {[$core yMin] + ($index / 12) * $row_height}]
  incr index
}
puts "place: $index coefficient port cells moved to the east margin"

source $::env(ELORN_ROOT)/flow/scripts/scan_enable.tcl

# scan_mode selects every clock mux and holds the reset synchronizers, and both modes hold it by case analysis like
# scan_en, so it gets the same treatment. Left alone, its net from the north edge reached the mux selects at the
# south strip with 0.83 ns of slew at SS.
unset_case_analysis [get_ports scan_mode]
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_mode_input -net_name scan_mode_buffered

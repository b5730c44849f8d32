# Lane clock trees, before the tree builder

# Clock gates
# Every cell on a clock pin's net that is not a register is one of the lane's clock gates. Each becomes a strong SLVT
# gate. ICGx1 in RVT took 28 to 37 ps to drive the root buffer of its branch, and the builder made up that delay with
# chains of delay buffers on the free branches (six on clk_smp, four on clk_qtr). ICGx8DC left the registers 4 ps
# sooner than ICGx4.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(ELORN_CLOCK_GATE_CELL)]
set registers [all_registers -cells]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {$cell in $registers} continue
      set inst [sta::sta_to_db_inst $cell]
      puts "cts: clock gate [$inst getName] on [get_name $clock], [[$inst getMaster] getName] to [$gate_master getName]"
      $inst swapMaster $gate_master
    }
  }
}

# Lane pins: sample side south with the clocks at the centre, bank port north

source $::env(ELORN_ROOT)/flow/scripts/pins.tcl

# West to east. The previous neighbour's sample comes from the west and the next one's from the east.
place_edge south {
  sample_prev rst_smp_n enable group_start wrap_prev scan_en scan_in sample
  clk_smp clk_qtr
  residual scan_out wrap_next sample_next
}

place_edge north {
  bank_data
  rst_qtr_n bank_swap bank_sel
}

# Top pins: taps under their lanes, the clock between groups 3 and 4, the coefficients at the east end, the rest north

source $::env(ELORN_ROOT)/flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set channel $::env(ELORN_CHANNEL)
set lane [[ord::get_db] findMaster elorn_lane]
set lane_width [expr {[$lane getWidth] / $dbu}]

# tap groups, each under its own lane
for {set index 0} {$index < 8} {incr index} {
  set x_min [expr {$core_left + $channel + $index * ($lane_width + $channel)}]
  set names {}
  foreach port {tap_sample tap_residual} {
    for {set bit [expr {12 * $index}]} {$bit < 12 * ($index + 1)} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  place_between south $names $x_min [expr {$x_min + $lane_width}]
}

# clock in the centre channel
set centre [expr {$core_left + $channel + 4 * $lane_width + 3.5 * $channel}]
place_between south {clk_smp} [expr {$centre - 0.5}] [expr {$centre + 0.5}]

# coefficient group in the east margin
set names {}
foreach port {coef_data coef_addr coef_valid clk_half_out} {
  lappend names {*}[port_bits $port]
}
place_between south $names [expr {$core_right - $::env(ELORN_EAST_MARGIN)}] $core_right

# APB, resets and test on the north edge
place_edge north {
  pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr
  rst_n tclk scan_mode scan_en scan_in scan_out
}

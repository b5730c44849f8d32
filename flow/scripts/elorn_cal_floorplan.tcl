# Top: scan flops, then the outline from the lanes, the memories and the top's own cells

source $::env(ELORN_ROOT)/flow/scripts/scan_connect.tcl

# forwarded clock
# Repair and timing-driven placement remove buffers. The one that drives clk_half_out is kept, and its port gets no
# second buffer, so that clk_half_out leaves the clk_half branch of the output registers through exactly one cell.
set forwarded [get_nets clk_half_out]
set_dont_touch $forwarded
set_dont_touch [get_cells -of_objects [get_pins -of_objects $forwarded -filter "direction == output"]]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# sizes
set lane [[ord::get_db] findMaster elorn_lane]
set lane_width [expr {[$lane getWidth] / $dbu}]
set lane_height [expr {[$lane getHeight] / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
set memory_height 0.0
set memory_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  if {[$master getName] eq "elorn_lane"} continue
  if {[$master isBlock]} {
    set memory_height [expr {max($memory_height, $height)}]
    set memory_area [expr {$memory_area + ($width + 2 * $halo) * ($height + $halo)}]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Width: the lane row, each lane with a channel on its west side, and the east margin that carries the
# coefficients down beside lane 7.
set channel $::env(ELORN_CHANNEL)
set core_width [expr {8 * ($channel + $lane_width) + $::env(ELORN_EAST_MARGIN)}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]

# Height: the south strip, the lane row and the north region. The north region holds the memory row and at least a
# band for the bank reader along the lanes' north edges. The band grows until the top's own cells fill no more than
# ELORN_TOP_UTILIZATION of the area that the lanes, the blocked channels and the memories leave.
set strip $::env(ELORN_SOUTH_STRIP)
set utilization [expr {$::env(ELORN_TOP_UTILIZATION) / 100.0}]
set taken [expr {(8 * $lane_width + 7 * $channel) * $lane_height + $memory_area}]
set band [expr {($cell_area / $utilization + $taken) / $core_width - $strip - $lane_height - $memory_height}]
set band [expr {max($::env(ELORN_NORTH_BAND), $band)}]
set core_height [expr {$strip + $lane_height + $band + $memory_height}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]

set margin 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set free [expr {$core_width * $core_height - $taken}]
puts [format "floorplan: lane %.2f x %.2f um, top cells %.0f um2, memories %.0f um2 with halos, band %.2f um" \
  $lane_width $lane_height $cell_area $memory_area $band]
puts [format "floorplan: core %.2f x %.2f um, top cells fill %.1f%% of the free %.0f um2" \
  $core_width $core_height [expr {100.0 * $cell_area / $free}] $free]

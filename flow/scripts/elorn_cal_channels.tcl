# Channels between lanes for global routing

# A region adjustment lives only in the global router of its session, and is not written to the database, so every
# session that routes globally sources this file. On the fourth and fifth rebuilds the shift-mode hold step routed
# the whole top again without it, and 158 crossings that the flow's global route had put on M7 went back to M5 in
# the channels (net8886: 127 um of M5 up channel 6, 0.37 ns of slew at its far end at SS).
proc elorn_channel_boxes {} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq "elorn_lane"} {
      lappend lanes [list [[$inst getBBox] xMin] [$inst getBBox]]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]

  # The boxes reach 1 um into each lane, which blocks M3 anyway. Ending at the lane's edge, the M3 blockage left a
  # track or two free along that edge in the global-routing cell that straddles it, and seven nets ran 126 um there.
  set overlap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    set west_box [lindex $west 1]
    set east_box [lindex $east 1]
    lappend boxes [list [expr {[$west_box xMax] - $overlap}] [expr {max([$west_box yMin], [$east_box yMin])}] \
      [expr {[$east_box xMin] + $overlap}] [expr {min([$west_box yMax], [$east_box yMax])}]]
  }
  if {[llength $boxes] != 7} { utl::error FLW 963 "found [llength $boxes] channels between lanes, expected 7" }
  return $boxes
}

# The top's M5 power straps cross the channels, so M5 loses its capacity there rather than getting an obstruction,
# which the straps would overlap.
proc elorn_channel_adjust {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box [elorn_channel_boxes] {
    set microns [lmap value $box { expr {double($value) / $dbu} }]
    set_global_routing_region_adjustment $microns -layer M5 -adjustment 1.0
    puts [format "channels: no M5 in the channel %.2f to %.2f um, y %.2f to %.2f um" {*}[lmap index {0 2 1 3} {
      lindex $microns $index }]]
  }
}

# Top finish: supplies of every cell

# global_connect skips cells marked dont_touch (ODB-0383), and the forwarded clock buffer has been one since the
# floorplan, so its supply pins stayed on no net. Nothing resizes or moves a cell after this point, so the marks are
# taken off ahead of the stage's own global_connect.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "final: dont_touch taken off $released cells"

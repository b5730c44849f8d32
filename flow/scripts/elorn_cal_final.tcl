# Top finish: supplies of every cell, net names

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

# A net that shares its name with a cell makes the written Verilog illegal, since both become one identifier. The
# output buffers of the stitched chains gave their nets the buffers' own names, so such nets get a suffix here.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    lappend renamed $name
  }
}
puts "final: [llength $renamed] nets renamed: $renamed"

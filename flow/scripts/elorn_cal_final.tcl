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

# Tie cells without a load
# The placement hook gives port_open's set pin a tie cell beside it, which leaves the tie cell that the floorplan
# made for that pin without a load. Its output net then carries no wire, so the extracted parasitics miss a driver
# and the flat timing sessions refuse the netlist. Such cells go here, and filler takes their sites.
set removed {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} { lappend removed $inst }
}
foreach inst $removed {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $nets { odb::dbNet_destroy $net }
  puts "final: tie cell $name removed, it had no load"
}

# The finish does not see the flow's FILL_CELLS, so the filler is the kind the route stage placed.
if {[llength $removed]} {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && $master ni $fillers} { lappend fillers $master }
  }
  filler_placement $fillers
}

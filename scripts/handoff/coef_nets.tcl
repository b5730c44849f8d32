# Coefficient port nets from register to pin: cells, routed length and region of every net on the way
# ELORN_ODB=DB [ELORN_REPORT=FILE] openroad -exit -no_init scripts/handoff/coef_nets.tcl

set database $::env(ELORN_ODB)
set report_file [expr {[info exists ::env(ELORN_REPORT)] ? $::env(ELORN_REPORT) : "build/handoff/coef_nets.txt"}]
if {![file exists $database]} {
  puts "COEF NETS FAIL: no file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The south strip lies under the lane row, whose lowest edge bounds it.
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "elorn_lane"} {
    set y [[$inst getBBox] yMin]
    if {$strip_top eq "" || $y < $strip_top} { set strip_top $y }
  }
}
if {$strip_top eq ""} {
  puts "COEF NETS FAIL: no lane in $database"
  exit 1
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Routed length of a net, and the highest point of its routing guides and pins. The detailed route stays inside
# the guides, so a net whose guides and pins stay in the strip has its wires there too.
proc wire_figures {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set length 0
  foreach value [drt::route_layer_lengths $wire] { incr length $value }
  set top ""
  foreach guide [$net getGuides] {
    set y [[$guide getBox] yMax]
    if {$top eq "" || $y > $top} { set top $y }
  }
  if {$top eq ""} { return {} }
  foreach iterm [$net getITerms] {
    set y [[[$iterm getInst] getBBox] yMax]
    if {$y > $top} { set top $y }
  }
  return [list $length $top]
}

set lines {}
set failures 0
set names {}
foreach bterm [$block getBTerms] {
  if {[string match coef_* [$bterm getName]] || [$bterm getName] eq "clk_half_out"} { lappend names [$bterm getName] }
}
# From each pin back to the registers: through buffers and inverters, through every input of a gate such as the
# valid gate (port_open), and up the clock tree to the clk_half mux, where the forwarded clock's own path begins.
foreach name [lsort -dictionary $names] {
  set bterm [$block findBTerm $name]
  set nets [list [$bterm getNet]]
  set seen {}
  set cells 0
  set total 0
  set top 0
  set sources {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set figures [wire_figures $net]
    if {![llength $figures]} {
      lappend lines "$name: net [$net getName] has no wires or routing guides"
      incr failures
      continue
    }
    lassign $figures length net_top
    incr total $length
    if {$net_top > $top} { set top $net_top }
    set iterm [driver $net]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match u_clocks.u_mux_* [$inst getName]]} {
      lappend sources [$inst getName]
      continue
    }
    incr cells
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend nets [$input getNet]
      }
    }
  }
  set region [expr {$top <= $strip_top ? "south strip" : "leaves the south strip"}]
  if {$top > $strip_top} { incr failures }
  lappend lines [format "%-14s %-48s %3d cells %8.1f um  top %6.2f um  %s" $name [join [lsort $sources] ", "] \
    $cells [expr {double($total) / $dbu}] [expr {double($top) / $dbu}] $region]
}

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Coefficient port nets of $database (south strip below y = [format %.2f [expr {double($strip_top) / $dbu}]] um)"
puts $stream [format "%-14s %-48s %9s %11s" Port "Registers or clock mux" Cells "Wire"]
foreach line $lines { puts $stream $line }
set verdict [expr {$failures ? "COEF NETS FAIL: $failures ports" : "COEF NETS PASS"}]
puts $stream $verdict
close $stream
foreach line $lines { puts $line }
puts $verdict
exit [expr {$failures ? 1 : 0}]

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

# Routed length and the highest point of a net's wires
proc wire_figures {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set length 0
  set top ""
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set box [$shape getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
  }
  return [list $length $top]
}

set lines {}
set failures 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match coef_* [$bterm getName]] || [$bterm getName] eq "clk_half_out"} { lappend ports $bterm }
}
set ports [lsort -command {apply {{a b} {string compare -dictionary [$a getName] [$b getName]}}} $ports]
foreach bterm $ports {
  set net [$bterm getNet]
  set cells {}
  set total 0
  set top 0
  set source ""
  while {$net ne "NULL"} {
    set figures [wire_figures $net]
    if {![llength $figures]} {
      lappend lines "[$bterm getName]: net [$net getName] has no wires"
      incr failures
      break
    }
    lassign $figures length net_top
    incr total $length
    if {$net_top > $top} { set top $net_top }
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set source [$inst getName]
      break
    }
    lappend cells "[$inst getName] ([$master getName])"
    # the input that carries the port's own signal: the register side for the valid gate, the clock for the buffer
    set next "NULL"
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set candidate [driver [$input getNet]]
      if {$candidate eq "NULL"} continue
      if {$next eq "NULL" || [string match *valid* [[$candidate getInst] getName]]} { set next [$input getNet] }
    }
    set net $next
  }
  set region [expr {$top <= $strip_top ? "south strip" : "leaves the south strip"}]
  if {$top > $strip_top} { incr failures }
  lappend lines [format "%-14s %-40s %3d cells %8.1f um  top %.2f um  %s" [$bterm getName] $source [llength $cells] \
    [expr {double($total) / $dbu}] [expr {double($top) / $dbu}] $region]
}

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Coefficient port nets of $database (south strip below y = [format %.2f [expr {double($strip_top) / $dbu}]] um)"
puts $stream [format "%-14s %-40s %9s %11s" Port Register Cells "Wire"]
foreach line $lines { puts $stream $line }
set verdict [expr {$failures ? "COEF NETS FAIL: $failures ports" : "COEF NETS PASS"}]
puts $stream $verdict
close $stream
foreach line $lines { puts $line }
puts $verdict
exit [expr {$failures ? 1 : 0}]

# Outline, macros, blockages and pin groups of a finished elorn_cal database (um)
# From the project's root: ELORN_ODB=DB openroad -exit -no_init scripts/handoff/outline.tcl

set database [expr {[info exists ::env(ELORN_ODB)] ? $::env(ELORN_ODB) : "build/elorn_cal/results/asap7/elorn_cal/base/6_final.odb"}]
if {![file readable $database]} {
  puts "OUTLINE FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}
proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts "database $database"
puts "die [box_text [$block getDieArea]]"
puts "core [box_text [$block getCoreArea]]"

# macros, west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  puts "macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [box_text [$inst getBBox]]"
}

foreach blockage [$block getBlockages] {
  puts "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_text [$blockage getBBox]]"
}

# pin groups
# Signal pins group by port, the tap bits by the sub-ADC they belong to. Supply pins also give their stripe pitch.
set die [$block getDieArea]
set groups {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set group [regsub {\[\d+\]$} $name {}]
  if {[regexp {^tap_(?:sample|residual)\[(\d+)\]$} $name -> bit]} {
    set group "tap group [expr {$bit / 12}]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {$y <= [$die yMin] + 1000 ? "south edge" : $y >= [$die yMax] - 1000 ? "north edge" : "over the core"}]
      dict lappend groups [list $group [[$box getTechLayer] getName] $edge] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
  }
}
set order {}
dict for {key shapes} $groups {
  lappend order [list [lindex $key 2] [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]] $key]
}
foreach entry [lsort -index 0 [lsort -integer -index 1 $order]] {
  set key [lindex $entry 2]
  lassign $key group layer edge
  set shapes [lsort -integer -index 0 [dict get $groups $key]]
  set xs [lmap shape $shapes {lindex $shape 0}]
  set line [format "pins %-14s %3d on %s, %s, x %s to %s" "\"$group\"" [llength $shapes] $layer $edge \
    [um [lindex $xs 0]] [um [lindex $xs end]]]
  if {$edge eq "over the core"} {
    set steps {}
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] { dict incr steps [expr {$b - $a}] }
    set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $steps] 0]
    set lengths [lsort -unique [lmap shape $shapes {um [lindex $shape 2]}]]
    append line ", width [um [lindex $shapes 0 1]], pitch [um $pitch], lengths $lengths"
  }
  puts $line
}
puts "OUTLINE DONE"

# Dump die, core, instances, blockages and pins of ELORN_ODB as plain text

read_db $::env(ELORN_ODB)
set block [ord::get_db_block]
if {$block == "NULL"} {
  puts stderr "layout_picture: no block in $::env(ELORN_ODB)"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(ELORN_LAYOUT_LIST) w]

proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Instances
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type]
            || [string match ENDCAP* $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set class tap
  } else {
    set class cell
  }
  puts $out "$class $name [microns [$inst getBBox]]"
  incr placed
}

# Placement blockages
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $out "blockage $kind [microns [$blockage getBBox]]"
}

# IO pins at the centre of their first shape
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      puts $out [format "pin %s %.3f %.3f" [$bterm getName] $x $y]
      break
    }
    break
  }
}
close $out

puts "layout_picture: $placed placed instances, $unplaced unplaced"
if {$placed == 0} {
  puts stderr "layout_picture: no placed instances in $::env(ELORN_ODB)"
  exit 1
}

# Lane: scan flops, then the outline from the synthesized area

source $::env(ELORN_ROOT)/flow/scripts/scan_connect.tcl

# cell area with scan flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core at the planned utilization, short side south. Width snaps to the site and height to pairs of rows, so that
# every row starts with the same rail.
set site_width 0.054
set row_pair 0.54
set core_area [expr {$cell_area / ($::env(ELORN_UTILIZATION) / 100.0)}]
set core_width [expr {ceil(sqrt($core_area / $::env(ELORN_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]

# Margins hold the M5 pins on the north and south edges.
lassign $::env(ELORN_CORE_SPACE) south north west east
set die_width [expr {$west + $core_width + $east}]
set die_height [expr {$south + $core_height + $north}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $west $south [expr {$west + $core_width}] [expr {$south + $core_height}]]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%.1f%%), die %s" $cell_area $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] $::env(DIE_AREA)]

# Top stage figures: cells apart from macros, utilization, slack per clock and the worst paths

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ELORN_STAGE)
load_design $stage.odb $stage.sdc
if {[string match {[4-6]*} $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/elorn_cal_$stage.txt w]
proc say {line} {
  upvar report report
  puts $line
  puts $report $line
}

# cells, macros and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 macros 0 taps 0 R 0 L 0 SL 0}
set areas {cells 0.0 macros 0.0 taps 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells [dict get $counts cells]
say [format "stage %s: %d cells (%.1f um2), %d macros (%.1f um2), %d taps (%.1f um2)" $stage $cells \
  [dict get $areas cells] [dict get $counts macros] [dict get $areas macros] [dict get $counts taps] [dict get $areas taps]]
say [format "threshold voltage: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
set free [expr {$core_area - [dict get $areas macros]}]
say [format "core %.2f x %.2f um (%.0f um2): cells, taps and macros fill %.1f%%, cells and taps fill %.1f%% of the %.0f um2 beside the macros" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $free}] $free]

# slack per clock: setup at the slow corner, hold at the fast one
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  foreach {kind check corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_group $clock -path_delay $check -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      say [format "%-16s %-5s (%s) no paths" $clock $kind $corner]
    } else {
      say [format "%-16s %-5s (%s) WNS %8.1f ps  TNS %10.1f ps  failing %5d of %d endpoints" $clock $kind $corner \
        $worst $total $failing [llength $ends]]
    }
  }
}

# Register-to-register paths alone, since a port path before the tree counts from an ideal clock.
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set ends [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 1 \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  foreach path_end $ends {
    say [format "%-16s setup (slow), register to register: WNS %8.1f ps  %s -> %s" $clock [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $report

# worst paths
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/elorn_cal_${stage}_setup.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -format end -digits 1 \
  >> $::env(REPORTS_DIR)/elorn_cal_${stage}_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/elorn_cal_${stage}_hold.txt

# Clock insertion and skew at the lane registers, counted from the clk_smp pin of elorn_cal

set flat_check "LANE CLOCKS"
source [file dirname [info script]]/clock_paths.tcl
source [file dirname [info script]]/flat_load.tcl
if {$mode ne "func"} { refuse "the clock targets apply to the functional mode, not to $mode" }

# limits (ps)
# Insertion is judged at SS, where it is largest. Skew is judged at both corners.
set insertion_limit [dict create clk_smp 600.0 clk_qtr 715.0]
set skew_limit 100.0
set plan_band 15.0
set cluster_limit 64

set report [open $report_dir/lane_clocks_$corner.rpt w]
fconfigure $report -buffering line
proc say {line} {
  puts $::report $line
  puts $line
}
say "lane clocks, corner $corner, 5% early and late derates"
say "top: $top_netlist $top_spef"
say "lane: $lane_netlist $lane_spef"
set failures {}

# A built tree never hangs more than a few dozen clock pins on one net.
set net_load {}
foreach pin [all_registers -clock_pins] {
  dict incr net_load [get_full_name [$pin net]]
}
lassign [lsort -integer -decreasing -stride 2 -index 1 $net_load] net loads
say "largest register load on one clock net: $loads ($net)"
if {$loads > $cluster_limit} { refuse "clock net $net drives $loads register clock pins, so no clock tree was built" }

# arrivals at every pin
capture { report_worst_slack -max }
capture { report_worst_slack -min }
progress "arrivals"

# Divided clocks start at a divider register, so their paths are prefixed with the clk_smp path to its clock pin.
# That shared stretch of tree is what the clk_smp to clk_qtr skew may take back (clock reconvergence pessimism).
proc divider_clock_pin {clock} {
  set divider [get_clocks -quiet ${clock}_divider]
  if {$divider eq ""} { refuse "no divider clock ${clock}_divider" }
  set pin [lindex [get_property $divider sources] 0]
  for {set depth 0} {$depth < 16} {incr depth} {
    set cell [$pin instance]
    if {[lsearch -exact $::register_cells $cell] >= 0} {
      return [get_pins -of_objects $cell -filter is_clock]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { refuse "the path back from ${clock}_divider to its register forks at [get_full_name $cell]" }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
    if {[llength $drivers] != 1} { refuse "no single driver of [get_full_name $inputs]" }
    set pin [lindex $drivers 0]
  }
  refuse "no register within 16 cells of ${clock}_divider"
}

set register_cells [all_registers -cells]
set prefix(clk_smp,max) {}
set prefix(clk_smp,min) {}
set dividers {}
foreach clock {clk_half clk_qtr} {
  set divider_pin [divider_clock_pin $clock]
  lappend dividers $divider_pin
  foreach side {max min} {
    set path [clock_path $divider_pin clk_smp rise $side]
    if {$path eq ""} { refuse "clk_smp does not reach the divider register [get_full_name $divider_pin]" }
    set prefix($clock,$side) [lindex $path 1]
  }
  say "$clock divider register: [get_full_name $divider_pin]"
}

# Insertion counts from the clk_smp pin. The SDC's driving cell there stands for the converter's tree, so its delay
# is taken off. OpenSTA books that delay on the wire from the pin, and only a path report shows it apart.
set port_pin [lindex $prefix(clk_qtr,max) 0]
if {[get_full_name $port_pin] ne "clk_smp"} { refuse "the clk_smp tree does not start at the clk_smp pin" }
sta::set_report_path_format full_clock_expanded
foreach edge {rise fall} {
  set pattern [format {^\s*(-?[\d.]+)\s+-?[\d.]+ %s clk_smp \(in\)$} [dict get {rise {\^} fall v} $edge]]
  set launch ""
  foreach cell [all_registers -cells -${edge}_clock clk_smp] {
    set launch $cell
    if {[string match {g_lane*} [get_full_name $cell]]} break
  }
  if {$launch eq ""} { refuse "no register takes the $edge edge of clk_smp" }
  foreach side {max min} {
    set ends [find_timing_paths -from $launch -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} { refuse "no path from [get_full_name $launch]" }
    set text [capture { sta::report_path_ends [list [lindex $ends 0]] }]
    if {![regexp -line $pattern $text -> delay]} {
      refuse "no clk_smp (in) line in the path report from [get_full_name $launch]"
    }
    set port_arrival($side,$edge) $delay
  }
}
say [format "driving cell at the clk_smp pin: rise %.1f/%.1f ps, fall %.1f/%.1f ps (late/early)" \
  $port_arrival(max,rise) $port_arrival(min,rise) $port_arrival(max,fall) $port_arrival(min,fall)]

# sinks
# One record per register clock pin: name, lane or top, clock, edge, late and early insertion, late and early pins.
# The dividers are left out, because they sit ahead of the tree on purpose.
set sinks {}
foreach clock {clk_smp clk_qtr} {
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      if {$pin in $dividers} continue
      set name [get_full_name $pin]
      set place top
      if {[regexp {^(g_lane\[\d\]\.u_lane)/} $name -> lane]} { set place $lane }
      set late [clock_path $pin $clock $edge max]
      set early [clock_path $pin $clock $edge min]
      if {$late eq "" || $early eq ""} { refuse "$clock $edge edge has no propagated arrival at $name" }
      set port_edge [expr {$clock eq "clk_smp" ? $edge : "rise"}]
      lappend sinks [list $name $place $clock $edge \
        [expr {[lindex $late 0] - $port_arrival(max,$port_edge)}] \
        [expr {[lindex $early 0] - $port_arrival(min,$port_edge)}] \
        [concat $prefix($clock,max) [lindex $late 1]] [concat $prefix($clock,min) [lindex $early 1]]]
    }
  }
}
progress "[llength $sinks] sinks"

# insertion at the lane registers
set lanes_found [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]
if {[llength $lanes_found] != 9} { refuse "registers found in [expr {[llength $lanes_found] - 1}] lanes, not 8" }
say "\ninsertion at the lane registers (ps)"
say [format "%-18s %-8s %7s %9s %9s %9s" lane clock sinks "early min" "late mean" "late max"]
foreach lane $lanes_found {
  if {$lane eq "top"} continue
  foreach clock {clk_smp clk_qtr} {
    set group [members [members $sinks 1 $lane] 2 $clock]
    if {[llength $group] == 0} { refuse "$lane has no $clock registers" }
    set late [pick $group late]
    set early [pick $group early]
    set mean($lane,$clock) [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set worst [tcl::mathfunc::max {*}$late]
    say [format "%-18s %-8s %7d %9.1f %9.1f %9.1f" $lane $clock [llength $group] \
      [tcl::mathfunc::min {*}$early] $mean($lane,$clock) $worst]
    if {$corner eq "slow" && $worst > [dict get $insertion_limit $clock]} {
      lappend failures [format "%s %s insertion %.1f ps over %.0f" $lane $clock $worst [dict get $insertion_limit $clock]]
    }
  }
}

# skew within each domain, over the lanes and the top
say "\nskew within each domain (ps): latest late arrival minus earliest early arrival, less the credit of the"
say "tree that all sinks share, which bounds every pair"
foreach clock {clk_smp clk_qtr} {
  set group [members $sinks 2 $clock]
  set latest [extreme $group late]
  set earliest [extreme $group early]
  lassign [common_credit $group] credit common
  set skew [expr {[lindex $latest 4] - [lindex $earliest 5] - $credit}]
  say [format "%-8s sinks %6d  skew %6.1f  late %6.1f at %s  early %6.1f at %s  credit %.1f at %s" \
    $clock [llength $group] $skew [lindex $latest 4] [lindex $latest 0] [lindex $earliest 5] [lindex $earliest 0] \
    $credit $common]
  if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit] }
}
progress "domains"

# clk_smp against clk_qtr in each lane
# The hand-off from clk_smp registers to clk_qtr banks is inside the lane, so each lane is taken on its own, in both
# directions: late clk_qtr against early clk_smp, and late clk_smp against early clk_qtr.
say "\nclk_smp against clk_qtr at the lane registers (ps)"
say [format "%-18s %8s %8s %7s %8s %s" lane "qtr-smp" "smp-qtr" credit "band" "common pin"]
foreach lane $lanes_found {
  if {$lane eq "top"} continue
  set group [members $sinks 1 $lane]
  set smp [members $group 2 clk_smp]
  set qtr [members $group 2 clk_qtr]
  lassign [common_credit $group] credit common
  set qtr_late [expr {[tcl::mathfunc::max {*}[pick $qtr late]] - [tcl::mathfunc::min {*}[pick $smp early]] - $credit}]
  set smp_late [expr {[tcl::mathfunc::max {*}[pick $smp late]] - [tcl::mathfunc::min {*}[pick $qtr early]] - $credit}]
  set band [expr {$mean($lane,clk_qtr) - $mean($lane,clk_smp)}]
  say [format "%-18s %8.1f %8.1f %7.1f %8.1f %s" $lane $qtr_late $smp_late $credit $band $common]
  foreach value [list $qtr_late $smp_late] {
    if {$value > $skew_limit} {
      lappend failures [format "%s clk_smp to clk_qtr skew %.1f ps over %.0f" $lane $value $skew_limit]
    }
  }
  if {abs($band) > $plan_band} {
    say [format "  note: mean clk_qtr insertion is %.1f ps from clk_smp, the plan aims at %.0f" $band $plan_band]
  }
}
progress "lanes"
if {[llength $failures]} {
  say "FAIL:\n  [join $failures "\n  "]"
  close $report
  refuse "$corner: [llength $failures] misses, first [lindex $failures 0]"
}
say "PASS"
close $report
puts "$flat_check PASS: $corner"
exit 0

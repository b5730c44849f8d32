# Window around a clk_smp edge at the pins in which an rst_n fall may be taken on that edge or the next

set flat_check "RESET WINDOW"
source [file dirname [info script]]/flat_load.tcl
if {$mode ne "func"} { refuse "the divided clocks run in the functional mode only, not in $mode" }

# rst_n against the clk_smp edge
# The fall clears the reset synchronizer at once, and the first retiming register takes its output on clk_smp. With
# rst_n changing exactly on a clk_smp edge at the pins (input delay 0), the setup slack one period later gives the
# latest fall that that edge surely takes, and the hold slack on the same edge the earliest fall that it surely
# misses. The interface specification allows the choice for a fall from 0 to 0.3 ns after an edge at the pins.
# The 5% derates and the clk_smp uncertainty stay in, and OpenSTA follows the clear-to-output arc only when asked to.
set sta_preset_clear_arcs_enabled 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05
unset_path_exceptions -from [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk_smp [get_ports rst_n]
set period [get_property [get_clocks clk_smp] period]
set window_start 0.0
set window_end 300.0

set pin [get_pins -quiet "u_clocks.retime_first_n\$_DFF_PP0_/D"]
if {[llength $pin] != 1} { refuse "no D pin on the first retiming register" }
set report [open $report_dir/reset_window_$corner.rpt w]
foreach delay {max min} {
  set paths [find_timing_paths -fall_from [get_ports rst_n] -to $pin -path_delay $delay]
  if {[llength $paths] != 1} { refuse "no $delay path from the fall of rst_n to the first retiming register" }
  set slack($delay) [get_property [lindex $paths 0] slack]
  puts $report [capture { report_checks -fall_from [get_ports rst_n] -to $pin -path_delay $delay \
    -format full_clock_expanded -digits 1 }]
}
close $report

# A fall up to `taken` after the edge is taken on it; from `missed` on it waits for the next edge.
set taken [expr {$slack(max) - $period}]
set missed [expr {-$slack(min)}]
puts [format "reset window %s: taken on the edge up to %.1f ps after it, on the next edge from %.1f ps" \
  $corner $taken $missed]
set misses {}
if {$taken < $window_start || $missed > $window_end || $taken > $missed} {
  lappend misses [format "%.1f to %.1f ps is not within the specified %.0f to %.0f ps" $taken $missed \
    $window_start $window_end]
}
# settle time of the first retiming register
# Only the second retiming register may read the first, which can go metastable when the fall comes close to an
# edge. The setup slack of that one path is the time left for it to settle beyond its normal clock-to-output.
set first [get_cells -quiet "u_clocks.retime_first_n\$_DFF_PP0_"]
set second [get_cells -quiet "u_clocks.smp_run_n\$_DFF_PP0_"]
if {[llength $first] != 1 || [llength $second] != 1} { refuse "retiming registers not found" }
set readers {}
foreach path [find_timing_paths -from $first -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path pin]]
  if {$endpoint ni $readers} { lappend readers $endpoint }
}
if {[llength $readers] != 1 || ![string match "u_clocks.smp_run_n*" [lindex $readers 0]]} {
  puts "RESET WINDOW FAIL: the first retiming register reaches [llength $readers] endpoints: [lrange $readers 0 9]"
  exit 1
}
set paths [find_timing_paths -from $first -to $second -path_delay max]
if {[llength $paths] != 1} { refuse "no path from the first retiming register to the second" }
set settle [get_property [lindex $paths 0] slack]
set report [open $report_dir/reset_window_$corner.rpt a]
puts $report [capture { report_checks -from $first -to $second \
  -path_delay max -format full_clock_expanded -digits 1 }]
close $report
puts [format "reset settle %s: the first retiming register reaches only %s, with %.1f ps left to settle in the %.0f ps period" \
  $corner [lindex $readers 0] $settle $period]
if {$settle < 0} { lappend misses [format "%.1f ps of settle time" $settle] }
if {[llength $misses]} {
  puts "RESET WINDOW FAIL: [join $misses {, }]"
  exit 1
}

puts "RESET WINDOW PASS: $corner, report in $report_dir/reset_window_$corner.rpt"

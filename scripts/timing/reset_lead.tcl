# Lead of an rst_n fall ahead of a clk_smp edge at the pins, for that edge to stop the divided clocks

set flat_check "RESET LEAD"
source [file dirname [info script]]/flat_load.tcl
if {$mode ne "func"} { refuse "the divided clocks run in the functional mode only, not in $mode" }

# rst_n against the clk_smp edge
# The constraints bound rst_n like a crossing, with no edge to count from. Here it changes exactly on a clk_smp edge
# at the pins, so a setup check one period later gives the time that the fall needs before the edge that is to stop
# the dividers: the period less the slack. The 5% derates and the clk_smp setup uncertainty stay in.
# OpenSTA follows a register's clear-to-output arc only when asked to.
set sta_preset_clear_arcs_enabled 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05
unset_path_exceptions -from [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk_smp [get_ports rst_n]
set period [get_property [get_clocks clk_smp] period]

set report [open $report_dir/reset_lead_$corner.rpt w]
set failures 0
foreach divider {half_divided qtr_divided} {
  set pin [get_pins -quiet "u_clocks.${divider}\$_DFF_PP0_/D"]
  if {[llength $pin] != 1} { refuse "no D pin on the $divider register" }
  set paths [find_timing_paths -fall_from [get_ports rst_n] -to $pin -path_delay max]
  if {[llength $paths] != 1} { refuse "no timed path from the fall of rst_n to $divider" }
  set slack [get_property [lindex $paths 0] slack]
  set lead [expr {$period - $slack}]
  puts $report [capture { report_checks -fall_from [get_ports rst_n] -to $pin -path_delay max -format full_clock_expanded -digits 1 }]
  puts [format "reset lead %s %s: %.1f ps (slack %.1f ps with rst_n on the edge)" $corner $divider $lead $slack]
  if {$lead <= 0.0 || $lead >= $period} {
    puts "the lead of $divider is outside one clk_smp period"
    incr failures
  }
}
close $report

if {$failures} {
  puts "RESET LEAD FAIL: $failures dividers"
  exit 1
}
puts "RESET LEAD DONE: $corner, report in $report_dir/reset_lead_$corner.rpt"

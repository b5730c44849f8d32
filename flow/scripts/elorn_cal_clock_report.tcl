# Clock arrivals at the top's sinks and at the lanes' registers, slow corner

# The lane's own insertion, as its slow Liberty view states it (max_clock_tree_path of each clock pin, or
# min_clock_tree_path)
proc lane_insertion {{path max_clock_tree_path}} {
  set view [lsearch -inline $::env(SLOW_LIB_FILES) *elorn_lane_slow.lib]
  if {$view eq ""} {
    utl::error FLW 952 "no lane Liberty view among SLOW_LIB_FILES"
  }
  set insertion {}
  set pin ""
  set kind ""
  set file [open $view]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z_0-9]+)"?\s*\)} $line -> pin]} { set kind "" }
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} { continue }
    if {$kind eq $path && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
      dict set insertion $pin $value
      set kind ""
    }
  }
  close $file
  foreach pin {clk_smp clk_qtr} {
    if {![dict exists $insertion $pin]} {
      utl::error FLW 953 "$view gives no $path for $pin"
    }
  }
  return $insertion
}

proc arrival_summary {pins {offset 0.0}} {
  set values [lmap pin $pins {expr {[get_property $pin arrival_max_rise] + $offset}}]
  if {$values eq {}} { return {0 0 0 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc report_clock_arrivals {{title ""}} {
  set insertion [lane_insertion]
  set rows {}
  foreach pin {clk_smp clk_qtr} {
    lappend rows [list "lane registers, $pin" [arrival_summary [get_pins g_lane*.u_lane/$pin] [dict get $insertion $pin]]]
    lappend rows [list "lane pins, $pin" [arrival_summary [get_pins g_lane*.u_lane/$pin]]]
  }
  set taps [get_pins -of_objects [get_cells {u_taps.tap_sample_q* u_taps.tap_residual_q*}] -filter is_clock]
  set tap_names [lmap pin $taps {get_full_name $pin}]
  lappend rows [list "tap registers" [arrival_summary $taps]]
  foreach clock {clk_smp clk_half clk_qtr pclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      if {![string match g_lane* $name] && $name ni $tap_names} { lappend pins $pin }
    }
    lappend rows [list "top registers, $clock" [arrival_summary $pins]]
  }
  set memories [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
  lappend rows [list "memories" [arrival_summary $memories]]
  lappend rows [list "clk_half_out driver" [arrival_summary [get_pins u_coef_port.u_clock_out.buffer/Y]]]
  lappend rows [list "root registers" [arrival_summary [get_pins -of_objects [get_cells -of_objects \
    [get_nets -of_objects [get_pins {u_clocks.u_mux_smp.mux/Y}]]] -filter is_clock]]]

  puts "clock arrivals $title (ps from the source, slow corner, max rise): count min mean max"
  foreach row $rows {
    lassign $row name summary
    lassign $summary count low mean high
    puts [format "  %-28s %5d %7.1f %7.1f %7.1f" $name $count $low $mean $high]
  }
}

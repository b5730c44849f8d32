# Clock skew within clk_half and pclk in the functional mode and within tclk in shift mode, over every register and
# memory clock pin of elorn_cal and its lanes

set flat_check "DOMAIN SKEW"
source [file dirname [info script]]/clock_paths.tcl
source [file dirname [info script]]/flat_load.tcl

# domains and limits (ps)
set domains [dict get {func {clk_half pclk} shift {tclk}} $mode]
set memory_clock [dict get {func clk_half shift tclk} $mode]
set memory_count 7
set skew_limit 100.0
set cluster_limit 64

set report [open $report_dir/domain_skew_${mode}_$corner.rpt w]
fconfigure $report -buffering line
proc say {line} {
  puts $::report $line
  puts $line
}
say "domain skew, mode $mode, corner $corner, 5% early and late derates"
say "top: $top_netlist $top_spef"
say "lane: $lane_netlist $lane_spef"
set failures {}
set figures {}

# Arrivals count from the edge at the clock's port, with the SDC's driving cell. That cell is on every clock path of
# a domain, so the credit takes its spread back and nothing is taken off here.
array set port_arrival {max,rise 0.0 min,rise 0.0 max,fall 0.0 min,fall 0.0}

# lane clock gates in shift mode
# scan_en holds every lane clock gate open in shift mode. Held constant, it lets OpenSTA drop the gate's unconditional
# clock arc in favour of the conditional arc that then applies, and the kit's view has that one for the falling edge
# only, so the rising edge of tclk would stop at the gates. scan_en is left free here, so the gates keep their
# unconditional arc, whose falling delay is the same table. scan_en reaches no other cell on a clock path.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# arrivals at every pin
capture { report_worst_slack -max }
capture { report_worst_slack -min }
progress "arrivals"

# memory clock pins
# all_registers leaves out the register file's write clock, which has checks but no clock-to-output arc, so the pins
# that the memory views declare as clocks are taken from the memories themselves.
set memory_pins {}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories] != $memory_count} { refuse "found [llength $memories] memories, not $memory_count" }
foreach memory $memories {
  set cell [get_property $memory ref_name]
  set clock_ports {}
  foreach port [get_lib_pins */$cell/*] {
    if {[get_property $port is_clock]} { lappend clock_ports [get_name $port] }
  }
  set found 0
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin lib_pin_name] ni $clock_ports} continue
    if {[$pin net] in {NULL ""}} { refuse "memory clock pin [get_full_name $pin] is not connected" }
    dict set memory_pins [get_full_name $pin] $pin
    incr found
  }
  if {$found == 0 || $found != [llength $clock_ports]} {
    refuse "[get_full_name $memory] shows $found of the [llength $clock_ports] clock pins of $cell"
  }
}
say "memories: [llength $memories] with [dict size $memory_pins] clock pins, on $memory_clock in this mode"

# divider registers
# The divider registers sit ahead of every tree on purpose. In shift mode scan_mode holds them cleared and keeps them
# off the chains, so they are no sinks of tclk.
proc driver_cell {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { refuse "no single driver of [get_full_name $pin]" }
  return [[lindex $drivers 0] instance]
}

set excluded {}
if {$mode eq "shift"} {
  set register_cells [all_registers -cells]
  foreach mux {u_clocks.u_mux_half.mux u_clocks.u_mux_qtr.mux} {
    set input [get_pins -quiet $mux/A1]
    if {[llength $input] != 1} { refuse "no divided clock input $mux/A1" }
    set gate_inputs [get_pins -of_objects [driver_cell $input] -filter "direction == input"]
    if {[llength $gate_inputs] != 1} { refuse "the gate ahead of $mux/A1 has [llength $gate_inputs] inputs, not 1" }
    set register [driver_cell $gate_inputs]
    if {[lsearch -exact $register_cells $register] < 0} { refuse "no divider register behind the gate ahead of $mux" }
    foreach pin [get_pins -of_objects $register -filter is_clock] { lappend excluded [get_full_name $pin] }
  }
  say "left out as sinks of tclk: [join $excluded {, }]"
}

proc place {name} {
  if {[dict exists $::memory_pins $name]} { return memory }
  if {[regexp {^(g_lane\[\d\]\.u_lane)/} $name -> lane]} { return $lane }
  return top
}

# sinks of each domain
# Every register clock pin that the clock reaches, on the edge that it takes, and the memory clock pins on the
# rising edge.
foreach clock $domains {
  if {[get_clocks -quiet $clock] eq ""} { refuse "no clock $clock in mode $mode" }
  set pins {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      dict set pins [list [get_full_name $pin] $edge] $pin
    }
  }
  if {$clock eq $memory_clock} {
    dict for {name pin} $memory_pins {
      dict set pins [list $name rise] $pin
    }
  }
  foreach name $excluded {
    foreach edge {rise fall} { dict unset pins [list $name $edge] }
  }
  if {[dict size $pins] == 0} { refuse "$clock reaches no register clock pin" }

  # A built tree never hangs more than a few dozen clock pins on one net.
  set net_load {}
  dict for {key pin} $pins {
    if {[$pin net] in {NULL ""}} { refuse "clock pin [lindex $key 0] is not connected" }
    dict incr net_load [get_full_name [$pin net]]
  }
  lassign [lsort -integer -decreasing -stride 2 -index 1 $net_load] net loads
  if {$loads > $cluster_limit} { refuse "$clock net $net drives $loads clock pins, so no clock tree was built" }

  set sinks {}
  dict for {key pin} $pins {
    lassign $key name edge
    set late [clock_path $pin $clock $edge max]
    set early [clock_path $pin $clock $edge min]
    if {$late eq "" || $early eq ""} { refuse "$clock $edge edge has no propagated arrival at $name" }
    lappend sinks [list $name [place $name] $clock $edge [lindex $late 0] [lindex $early 0] [lindex $late 1] \
      [lindex $early 1]]
  }
  set domain($clock) $sinks
  progress "$clock: [llength $sinks] sinks"
}

# shift mode reach
# A register that tclk misses would drop out of the figure unseen, so every register has to be on tclk.
if {$mode eq "shift"} {
  set on_tclk {}
  foreach sink $domain(tclk) { dict set on_tclk [lindex $sink 0] 1 }
  set missed {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $on_tclk $name] && $name ni $excluded} { lappend missed $name }
  }
  if {[llength $missed]} { refuse "tclk misses [llength $missed] register clock pins, first [lindex $missed 0]" }
  set lanes_found [lsearch -all -inline -glob [lsort -unique [lmap sink $domain(tclk) { lindex $sink 1 }]] g_lane*]
  if {[llength $lanes_found] != 8} { refuse "tclk reaches registers in [llength $lanes_found] lanes, not 8" }
}

# skew within each domain
say "\nskew within each domain (ps): latest late arrival minus earliest early arrival, less the credit of the"
say "tree that all sinks share, which bounds every pair. Arrivals count from the clock's edge at its port (clk_smp for"
say "clk_half), with the driving cell of the SDC."
foreach clock $domains {
  set sinks $domain($clock)
  say "\n$clock"
  say [format "  %-18s %7s %9s %9s" place pins "early min" "late max"]
  foreach where [lsort -unique [lmap sink $sinks { lindex $sink 1 }]] {
    set group [members $sinks 1 $where]
    say [format "  %-18s %7d %9.1f %9.1f" $where [llength $group] [tcl::mathfunc::min {*}[pick $group early]] \
      [tcl::mathfunc::max {*}[pick $group late]]]
  }
  set latest [extreme $sinks late]
  set earliest [extreme $sinks early]
  lassign [common_credit $sinks] credit common
  set skew [expr {[lindex $latest 4] - [lindex $earliest 5] - $credit}]
  say [format "  pins %d  skew %.1f  late %.1f at %s (%s)  early %.1f at %s (%s)  credit %.1f at %s" \
    [llength $sinks] $skew [lindex $latest 4] [lindex $latest 0] [lindex $latest 3] [lindex $earliest 5] \
    [lindex $earliest 0] [lindex $earliest 3] $credit $common]
  lappend figures [format "%s %.1f ps" $clock $skew]
  if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit] }
}
progress "domains"

if {[llength $failures]} {
  say "FAIL:\n  [join $failures "\n  "]"
  close $report
  refuse "$mode $corner: [join $failures {, }]"
}
say "PASS"
close $report
puts "$flat_check PASS: $mode $corner, [join $figures {, }]"
exit 0

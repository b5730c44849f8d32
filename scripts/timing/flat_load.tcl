# Loads elorn_cal flat, with the lane netlist in every lane instance, for one mode and one corner

proc refuse {message} {
  puts "$::flat_check FAIL: $message"
  exit 1
}

set start_time [clock seconds]
proc progress {step} {
  puts [format "%4d s  %s" [expr {[clock seconds] - $::start_time}] $step]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Report text of a script run at the caller's level. OpenSTA's with_output_to_variable hides errors, so this
# one stops on them.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} { refuse "report failed: $result" }
  return $text
}

proc need_file {path} {
  if {![file readable $path]} { refuse "missing file $path" }
  return $path
}

# OpenROAD builds a database at link_design and wants the LEF views for it, so these sessions run in sta.
if {[info commands ord::get_db] ne ""} { refuse "run this script in the stand-alone sta, not in openroad" }

set root [file normalize [file dirname [info script]]/../..]
cd $root

set mode [setting ELORN_MODE func]
set corner [setting ELORN_CORNER slow]
if {$mode ni {func shift}} { refuse "ELORN_MODE is $mode, not func or shift" }
if {$corner ni {slow fast}} { refuse "ELORN_CORNER is $corner, not slow or fast" }

# The released top is the flow's finish of the release 1.1 sources.
set top_results build/elorn_cal/results/asap7/elorn_cal/base
set lane_results build/elorn_lane/results/asap7/elorn_lane/base
set top_netlist [need_file [setting ELORN_TOP_NETLIST $top_results/6_final.v]]
set top_spef [need_file [setting ELORN_TOP_SPEF $top_results/6_final.spef]]
set lane_netlist [need_file [setting ELORN_LANE_NETLIST $lane_results/6_final.v]]
set lane_spef [need_file [setting ELORN_LANE_SPEF $lane_results/6_final.spef]]
set sdc [need_file constraints/elorn_cal_$mode.sdc]

set report_dir [setting ELORN_TIMING_DIR build/timing]
file mkdir $report_dir

# Liberty
# These are the platform's files for both corners. The FF directory also holds a newer SIMPLE RVT view, which the
# flow does not read. Both SRAM views are single-corner, so the SDC derates them twice as hard.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp]
  }
}
read_liberty [need_file $lib_dir/fakeram_256x64.lib]
read_liberty [need_file $lib_dir/fakeregfile_64x64.lib]

progress "libraries read"

# netlists
# The lane is read as a module, so every g_lane[i].u_lane becomes a hierarchical instance with its own cells.
# No Liberty view of the lane is loaded, and any cell without a model stops the link.
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes elorn_cal} message] || ![sta::network_is_linked]} {
  refuse "elorn_cal does not link: $message"
}
set lanes [get_cells {g_lane*.u_lane}]
if {[llength $lanes] != 8} { refuse "found [llength $lanes] lane instances, not 8" }
foreach lane $lanes {
  if {[[sta::Instance_cell $lane] name] ne "elorn_lane" || [$lane is_leaf]} {
    refuse "[get_full_name $lane] is not resolved by the lane netlist"
  }
}

progress "linked"

# parasitics
read_spef $top_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

progress "parasitics read"

# Drivers whose output has no net (the tree builder's dummy loads) carry no wire, so they are counted apart.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
set count(unannotated) 0
set count(partial) 0
set listed(unannotated) 0
set listed(partial) 0
set floating 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
    set section unannotated
    set count($section) $number
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
    set section partial
    set count($section) $number
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      incr listed($section)
    } elseif {$pin eq ""} {
      refuse "the annotation report names $name, which is neither pin nor port"
    } elseif {$section eq "unannotated" && [$pin net] in {NULL ""}} {
      incr floating
    } else {
      incr listed($section)
    }
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    # a load that the driver's parasitics miss
  } elseif {[string trim $line] ne ""} {
    refuse "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} { refuse "the annotation report lacks its counts" }
if {$listed(unannotated) + $floating != $count(unannotated) || $listed(partial) != $count(partial)} {
  refuse "the annotation report lists a different number of drivers than it counts"
}
puts [format "parasitics: %d unannotated, %d partially annotated, %d drivers without a net" \
  $listed(unannotated) $listed(partial) $floating]
if {$listed(unannotated) > 0 || $listed(partial) > 0} {
  refuse "$listed(unannotated) unannotated and $listed(partial) partially annotated drivers"
}

# constraints
# The SDC sees the built tree, so port budgets count from the registers' mean arrival of this layout.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
progress "constraints read"

# lane hand-off
# The lane's own constraints give its hand-off registers two clk_smp cycles of setup into the clk_qtr banks and check
# hold one clk_smp cycle after the clk_qtr edge, because they load only on the clk_smp edge two cycles before a
# clk_qtr edge (the RTL's handoff_phase assertion). The same holds in every copy.
if {$mode eq "func"} {
  set handoff {}
  foreach lane $lanes {
    set name [get_full_name $lane]
    set cells [get_cells -quiet "$name/u_partial_sums.handoff* $name/handoff_valid*"]
    if {[llength $cells] == 0} { refuse "no hand-off registers found in $name" }
    lappend handoff {*}$cells
  }
  set_multicycle_path -setup 2 -start -from $handoff -to [get_clocks clk_qtr]
  set_multicycle_path -hold 2 -start -from $handoff -to [get_clocks clk_qtr]
  puts "lane hand-off registers: [llength $handoff]"
}

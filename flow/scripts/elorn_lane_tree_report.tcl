# Clock insertion and skew of the lane's own trees, from its clock pins

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ELORN_STAGE)
set report_path $::env(REPORTS_DIR)/elorn_tree_$stage.rpt
file delete $report_path
set report [open $report_path w]
fconfigure $report -buffering line

proc say {line} {
  puts $::report $line
  puts $line
}

proc refuse {reason} {
  say "LANE TREE ERROR: $reason"
  close $::report
  exit 1
}

# design
# The clock pins are driven at time zero with an ideal edge, as the lane's timing views see them, so the figures
# are the lane's own share of the insertion and the top adds its trunks to them.
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} { refuse "no database $database" }
read_db $database
set ::env(ELORN_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(ELORN_SDC)
set_clock_latency -source 0 [all_clocks]

# The clocks are propagated ahead of the estimate, which leaves the nets of ideal clocks without parasitics.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics "extracted ($stage.spef)"
} elseif {[string match {5*} $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set clocks {clk_smp clk_qtr}
set corners {slow fast}
say "lane tree report: $database, $parasitics, 5% early and late derates"

# A built tree hangs a few dozen clock pins on a net at most, where a placed design has thousands on one.
set load_limit 64
set net_load {}
foreach pin [all_registers -clock_pins] {
  dict incr net_load [get_full_name [$pin net]]
}
lassign [lsort -integer -decreasing -stride 2 -index 1 $net_load] net loads
say "largest register load on one clock net: $loads ($net)"
if {$loads > $load_limit} { refuse "clock net $net drives $loads register clock pins, so no clock tree was built" }

report_worst_slack -max > /dev/null
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sinks
# One record per register: clock, pin, branch (the clock gate it hangs behind, or free), leaf cell, the cells
# from the clock pin down, distance from the leaf cell in um, and the early and late arrival at each corner. A cell
# on the clock path with more than one input is a clock gate.
proc location {instance} {
  set box [[sta::sta_to_db_inst $instance] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set sinks {}
foreach clock $clocks {
  set pins [all_registers -clock_pins -rise_clock $clock]
  if {[llength $pins] == 0} { refuse "no register takes the rising edge of $clock" }
  if {[llength [all_registers -clock_pins -fall_clock $clock]]} { refuse "$clock has falling-edge registers" }
  foreach pin $pins {
    set arrival {}
    set cells {}
    foreach vertex [$pin vertices] {
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner name kind]} continue
          if {$name ne $clock} continue
          if {$kind ne "prop"} { refuse "$clock reaches [get_full_name $pin] as an ideal clock" }
          dict set arrival $corner $side [expr {[$path arrival] * 1e12}]
          if {$corner eq "slow" && $side eq "max"} {
            set cells {}
            foreach step [lreverse [$path pins]] {
              if {[$step is_top_level_port]} continue
              set instance [$step instance]
              if {$instance ne [$pin instance] && [lsearch -exact $cells $instance] < 0} {
                lappend cells $instance
              }
            }
          }
        }
        $paths finish
      }
    }
    foreach corner $corners {
      foreach side {min max} {
        if {![dict exists $arrival $corner $side]} {
          refuse "no $corner $side arrival of $clock at [get_full_name $pin]"
        }
      }
    }
    set branch free
    foreach cell $cells {
      if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} { set branch [get_full_name $cell] }
    }
    if {[llength $cells] == 0} { refuse "$clock reaches [get_full_name $pin] through no cell" }
    set slew [expr {[get_property $pin slew_max_rise]}]
    set leaf [lindex $cells end]
    lassign [location $leaf] leaf_x leaf_y
    lassign [location [$pin instance]] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    lappend sinks [dict create clock $clock pin [get_full_name $pin] branch $branch leaf [get_full_name $leaf] \
      cells $cells distance $distance slew $slew arrival $arrival]
  }
}

proc members {group key value} {
  return [lmap sink $group { expr {[dict get $sink $key] eq $value ? $sink : [continue]} }]
}

proc times {group corner side} {
  return [lmap sink $group { dict get $sink arrival $corner $side }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc extreme {group corner side} {
  set best [lindex $group 0]
  foreach sink $group {
    set time [dict get $sink arrival $corner $side]
    set held [dict get $best arrival $corner $side]
    if {$side eq "max" ? $time > $held : $time < $held} { set best $sink }
  }
  return $best
}

# insertion per clock
say "\ninsertion at the registers (ps)"
say [format "%-8s %-6s %6s %10s %10s %10s %10s %8s" clock corner sinks "early min" "early mean" "late mean" \
  "late max" spread]
foreach clock $clocks {
  set group [members $sinks clock $clock]
  foreach corner $corners {
    set early [times $group $corner min]
    set late [times $group $corner max]
    set figure($clock,$corner,min) [tcl::mathfunc::min {*}$early]
    set figure($clock,$corner,max) [tcl::mathfunc::max {*}$late]
    set figure($clock,$corner,mean) [mean $late]
    set figure($clock,$corner,spread) [expr {$figure($clock,$corner,max) - $figure($clock,$corner,min)}]
    say [format "%-8s %-6s %6d %10.1f %10.1f %10.1f %10.1f %8.1f" $clock $corner [llength $group] \
      $figure($clock,$corner,min) [mean $early] $figure($clock,$corner,mean) $figure($clock,$corner,max) \
      $figure($clock,$corner,spread)]
  }
}

foreach clock $clocks {
  set slews [lmap sink [members $sinks clock $clock] { dict get $sink slew }]
  say [format "%-8s worst slew at the registers %.1f ps (slow corner, late)" $clock [tcl::mathfunc::max {*}$slews]]
}

# between the clocks
# Inside the lane the two trees share nothing, so no common path is credited here. The top credits the stretch up
# to its divider's clock pin.
say "\nclk_smp against clk_qtr (ps)"
say [format "%-6s %18s %18s %16s" corner "smp late-qtr early" "qtr late-smp early" "qtr-smp late mean"]
foreach corner $corners {
  set smp_first [expr {$figure(clk_smp,$corner,max) - $figure(clk_qtr,$corner,min)}]
  set qtr_first [expr {$figure(clk_qtr,$corner,max) - $figure(clk_smp,$corner,min)}]
  set offset [expr {$figure(clk_qtr,$corner,mean) - $figure(clk_smp,$corner,mean)}]
  set figure($corner,smp_first) $smp_first
  set figure($corner,qtr_first) $qtr_first
  say [format "%-6s %18.1f %18.1f %16.1f" $corner $smp_first $qtr_first $offset]
}

# branches
say "\nbranches at the slow corner (ps): cells from the clock pin, leaf cells and their kinds"
say [format "%-8s %-26s %6s %6s %10s %10s %10s %7s  %s" clock branch sinks levels "early min" "late mean" \
  "late max" leaves "cells on the paths"]
foreach clock $clocks {
  set group [members $sinks clock $clock]
  foreach branch [lsort -unique [lmap sink $group { dict get $sink branch }]] {
    set members [members $group branch $branch]
    set levels [lsort -integer -unique [lmap sink $members { llength [dict get $sink cells] }]]
    set kinds {}
    set counted {}
    foreach sink $members {
      foreach cell [dict get $sink cells] {
        if {[dict exists $counted $cell]} continue
        dict set counted $cell 1
        dict incr kinds [get_property $cell ref_name]
      }
    }
    set leaves [llength [lsort -unique [lmap sink $members { dict get $sink leaf }]]]
    set kinds [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { string cat "$count $kind" }] ", "]
    say [format "%-8s %-26s %6d %6s %10.1f %10.1f %10.1f %7d  %s" $clock $branch [llength $members] \
      [join $levels /] [tcl::mathfunc::min {*}[times $members slow min]] [mean [times $members slow max]] \
      [tcl::mathfunc::max {*}[times $members slow max]] $leaves $kinds]
  }
}

# extremes
say "\nextremes at the slow corner"
foreach clock $clocks {
  set group [members $sinks clock $clock]
  foreach {side label} {max latest min earliest} {
    set sink [extreme $group slow $side]
    say [format "%-8s %-8s %6.1f ps at %s, %s branch, leaf %s, %.1f um from the leaf, %d cells" $clock $label \
      [dict get $sink arrival slow $side] [dict get $sink pin] [dict get $sink branch] [dict get $sink leaf] \
      [dict get $sink distance] [llength [dict get $sink cells]]]
  }
}

# leaves furthest from their clock's mean
say "\nleaves furthest from their clock's late mean at the slow corner (ps)"
say [format "%-8s %-34s %-26s %6s %9s %10s %9s" clock leaf branch sinks "late max" "early min" "from mean"]
foreach clock $clocks {
  set group [members $sinks clock $clock]
  set rows {}
  foreach leaf [lsort -unique [lmap sink $group { dict get $sink leaf }]] {
    set members [members $group leaf $leaf]
    set late [tcl::mathfunc::max {*}[times $members slow max]]
    set early [tcl::mathfunc::min {*}[times $members slow min]]
    set leaf_mean [mean [times $members slow max]]
    set away [expr {max($late - $figure($clock,slow,mean), $figure($clock,slow,mean) - $leaf_mean)}]
    lappend rows [list $leaf [dict get [lindex $members 0] branch] [llength $members] $late $early $away]
  }
  foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 4] {
    say [format "%-8s %-34s %-26s %6d %9.1f %10.1f %9.1f" $clock {*}$row]
  }
}

# aims
# Within each clock at most 50 ps from early minimum to late maximum, and either clock at most 60 ps late against
# the other's early minimum, both at the slow corner with the derates.
set spread_aim 50.0
set cross_aim 60.0
set misses {}
foreach clock $clocks {
  if {$figure($clock,slow,spread) > $spread_aim} {
    lappend misses [format "%s spread %.1f ps over %.0f" $clock $figure($clock,slow,spread) $spread_aim]
  }
}
foreach {key label} {smp_first "clk_smp late against clk_qtr early" qtr_first "clk_qtr late against clk_smp early"} {
  if {$figure(slow,$key) > $cross_aim} {
    lappend misses [format "%s %.1f ps over %.0f" $label $figure(slow,$key) $cross_aim]
  }
}
if {[llength $misses]} {
  say "\nLANE TREE MISS:\n  [join $misses "\n  "]"
} else {
  say "\nLANE TREE PASS"
}
close $report
exit 0

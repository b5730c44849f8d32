# Paths between the functional clocks, pair by pair, with their edges, slack and multicycles.
# From the project's root: ELORN_LEVEL=elorn_cal ELORN_ODB=DB ELORN_SPEF=FILE openroad -exit -no_init -threads 2 scripts/timing/path_report.tcl

set level $::env(ELORN_LEVEL)
set database $::env(ELORN_ODB)
set sdc [expr {[info exists ::env(ELORN_SDC)] ? $::env(ELORN_SDC) : "constraints/${level}_func.sdc"}]

# Without ELORN_SPEF the parasitics are estimated from placement, and a database without a tree takes
# ELORN_IDEAL_CLOCKS=1, which keeps the planned latencies of the constraints.
set spef [expr {[info exists ::env(ELORN_SPEF)] ? $::env(ELORN_SPEF) : ""}]
set ideal [expr {[info exists ::env(ELORN_IDEAL_CLOCKS)] && $::env(ELORN_IDEAL_CLOCKS)}]
set lane_views [expr {[info exists ::env(ELORN_LANE_VIEWS)] ? $::env(ELORN_LANE_VIEWS) : "build/elorn_lane"}]
set report_file [expr {[info exists ::env(ELORN_REPORT)] ? $::env(ELORN_REPORT) : "build/timing/${level}_path_report.txt"}]
set timing_dir [expr {[info exists ::env(ELORN_TIMING_DIR)] ? $::env(ELORN_TIMING_DIR) : "build/timing"}]
# release sources, which eco/tree.sh writes from the frozen ones and the release patch
set release_sources [expr {[info exists ::env(ELORN_RTL)] ? $::env(ELORN_RTL) : "build/eco/tree/rtl"}]
set started [clock seconds]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
set report_lines {}
proc say {{line ""}} {
  global report_lines
  lappend report_lines $line
  puts $line
}

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set inputs [list $database $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]]
if {$level eq "elorn_cal"} {
  lappend inputs $libraries/fakeram_256x64.lib $libraries/fakeregfile_64x64.lib $lane_views/elorn_lane_slow.lib \
    $lane_views/elorn_lane_fast.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "PATH REPORT FAIL: no file $file"
    exit 1
  }
}
if {![llength [glob -nocomplain $release_sources/*.sv]]} {
  puts "PATH REPORT FAIL: no release sources in $release_sources (make eco-tree)"
  exit 1
}

# one corner per session
# Each corner is timed in a session of its own, as sign-off does. With both corners in one session, OpenSTA took the
# source latency of the generated clocks from the fast corner for early paths and from the slow one for late paths,
# at either corner and without common-path credit, so the coefficient port read about 200 ps short at SS and at FF.
# read_spef without -corner also left the fast corner with no wires at all. This session times the slow corner and
# starts the fast one beside it, which hands its tables back in a file.
set fast_stem [file join $timing_dir [file rootname [file tail $report_file]]_fast]
set corner [expr {[info exists ::env(ELORN_PATH_CORNER)] ? $::env(ELORN_PATH_CORNER) : "slow"}]
if {$corner eq "slow"} {
  file mkdir $timing_dir
  file delete $report_file $fast_stem.tcl
  set ::env(ELORN_PATH_CORNER) fast
  set fast_session [open |[list openroad -exit -no_init -threads [sta::thread_count] [info script] >& $fast_stem.log] w]
  unset ::env(ELORN_PATH_CORNER)
} elseif {$corner ne "fast"} {
  puts "PATH REPORT FAIL: ELORN_PATH_CORNER is $corner, not slow or fast"
  exit 1
}

# libraries
# The kit's own Liberty files as the flow reads them, with the memory and lane views at the top.
# STA-1212 flags output pins with timing groups in the kit's files, which the flow also reads as they are.
suppress_message STA 1212
set process [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach pattern {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[format $pattern ${vt}VT_${process}_nldm]
  }
}
if {$level eq "elorn_cal"} {
  read_liberty $libraries/fakeram_256x64.lib
  read_liberty $libraries/fakeregfile_64x64.lib
  read_liberty $lane_views/elorn_lane_$corner.lib
}

read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# exceptions as the constraints make them
# Each exception command is recorded with its file, line and resolved objects before OpenSTA takes it. The call
# leaves by tailcall, so that OpenSTA's own look-up of the SDC line still finds the file's command text.
set exceptions {}
foreach command {set_multicycle_path set_false_path set_clock_groups set_max_delay set_min_delay} {
  set target [namespace origin ::$command]
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::exceptions [list %s [info script] $::sta::include_line $args]
    tailcall %s {*}$args
  } $command $target]
}

# derates as the constraints set them
set derates {}
rename ::set_timing_derate ::sta_set_timing_derate
proc ::set_timing_derate {args} {
  set objects {}
  set flags {}
  foreach argument $args {
    if {[string match -* $argument]} {
      lappend flags [string range $argument 1 end]
    } elseif {[string is double -strict $argument]} {
      set factor $argument
    } else {
      lappend objects {*}[lmap object $argument {get_name $object}]
    }
  }
  lappend ::derates [list $flags $factor $objects]
  tailcall ::sta_set_timing_derate {*}$args
}

# parasitics, constraints and parasitics again
# The port budgets in the constraints are placed at the registers' mean clock arrival, so the parasitics must be
# there when they are read. OpenSTA then times the loads that the constraints set wrongly until the parasitics are
# read once more.
proc read_parasitics {} {
  global spef
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
set parasitics [expr {$spef eq "" ? "estimated from placement" : "extracted, $spef"}]

read_parasitics
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# functional clocks
# Every clock but the APB and test clocks belongs to the functional family, divider helpers and clk_half_out too,
# so a clock added later is reported rather than missed.
set functional {}
foreach clock [all_clocks] {
  if {[get_name $clock] ni {pclk tclk}} {
    lappend functional [get_name $clock]
  }
}
set required [dict get {elorn_cal {clk_smp clk_half clk_qtr} elorn_lane {clk_smp clk_qtr}} $level]
foreach name $required {
  if {$name ni $functional} {
    fail "clock $name is not defined by $sdc"
  }
}

# text of a constraint file, by line
set sdc_text {}
proc sdc_lines {file} {
  global sdc_text
  if {![dict exists $sdc_text $file]} {
    set stream [open $file]
    dict set sdc_text $file [split [read $stream] "\n"]
    close $stream
  }
  return [dict get $sdc_text $file]
}

# The command that ends on a line, its first line, and the comments of its paragraph: those above it up to the
# previous blank line, a trailing one, and those right below it.
proc sdc_command {file line} {
  set lines [sdc_lines $file]
  set last [expr {$line - 1}]
  set first $last
  while {$first > 0 && [string index [lindex $lines [expr {$first - 1}]] end] eq "\\"} {
    incr first -1
  }
  set text [string trim [regsub -all {\\\n\s*} [join [lrange $lines $first $last] "\n"] " "]]
  set comments {}
  for {set index [expr {$first - 1}]} {$index >= 0 && [string trim [lindex $lines $index]] ne ""} {incr index -1} {
    if {[regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> comment]} {
      set comments [linsert $comments 0 $comment]
    }
  }
  if {[regexp {;\s*#\s*(.*)$} $text -> comment]} {
    lappend comments $comment
  }
  for {set index [expr {$last + 1}]} {[regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> comment]} {incr index} {
    lappend comments $comment
  }
  # A short first line without a stop is the paragraph's label, and takes one so that the reason reads as sentences.
  set label [lindex $comments 0]
  if {[llength $comments] > 1 && [llength $label] <= 6 && ![regexp {[.,;:)]$} $label]} {
    lset comments 0 "$label."
  }
  return [list [expr {$first + 1}] $text [join $comments " "]]
}

# Worst path per endpoint for one selection, in groups of the same launch and capture edge. The capture edge is first
# estimated from the required time and snapped to the nearest 500 ps, which only splits the groups. The edges shown
# are read from OpenSTA's own report of one path of each group.
# With keep set, each group also keeps its paths as {endpoint startpoint slack}.
proc collect {selection check {keep 0}} {
  set groups {}
  set ends [find_timing_paths {*}$selection -path_delay $check -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max 1e30]
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      set kind unconstrained
    } elseif {[$path_end is_path_delay]} {
      set kind path_delay
    } elseif {[$path_end is_output_delay]} {
      set kind output
    } elseif {[$path_end is_gated_clock]} {
      set kind gating
    } else {
      set kind register
    }
    set launch [expr {round(([$path_end data_arrival_time] - [[$path_end path] arrival]) * 1e13) / 10.0}]
    set sign [expr {$check eq "max" ? 1 : -1}]
    set estimate [expr {([$path_end data_required_time] + $sign * [$path_end margin] - [$path_end target_clk_delay]) * 1e12}]
    set capture_clock [$path_end target_clk]
    set capture_name [expr {$capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}]
    set key [list $kind $launch $capture_name [expr {round($estimate / 500.0) * 500}]]
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [$path_end pin]]
    if {![dict exists $groups $key]} {
      sta::redirect_string_begin
      sta::report_path_end $path_end
      set text [sta::redirect_string_end]
      set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
      dict set groups $key [dict create edges $edges endpoints 0 failing 0 slack $slack endpoint $endpoint paths {}]
    }
    set group [dict get $groups $key]
    dict incr group endpoints
    if {$slack < 0} {
      dict incr group failing
    }
    if {$keep} {
      dict lappend group paths [list $endpoint [get_full_name [get_property $path_end startpoint]] $slack]
    }
    if {$slack < [dict get $group slack]} {
      dict set group slack $slack
      dict set group endpoint $endpoint
    }
    dict set groups $key $group
  }
  unset ends

  # regroup by the edges that OpenSTA reports
  set rows {}
  dict for {key group} $groups {
    lassign $key kind
    set edges [dict get $group edges]
    if {[llength $edges] != 8} {
      fail "unparsed report of a $kind path to [dict get $group endpoint] at $::process:\
        [llength $edges] clock edge fields"
      continue
    }
    lassign $edges -> launch_time launch_clock launch_edge -> capture_time capture_clock capture_edge
    set row_key [list [expr {$check eq "max" ? "setup" : "hold"}] $kind $launch_clock $launch_edge $launch_time \
      $capture_clock $capture_edge $capture_time]
    if {![dict exists $rows $row_key]} {
      dict set rows $row_key [dict create endpoints 0 failing 0 slack [dict get $group slack] \
        endpoint [dict get $group endpoint] paths {}]
    }
    set row [dict get $rows $row_key]
    dict incr row endpoints [dict get $group endpoints]
    dict incr row failing [dict get $group failing]
    dict set row paths [concat [dict get $row paths] [dict get $group paths]]
    if {[dict get $group slack] < [dict get $row slack]} {
      dict set row slack [dict get $group slack]
      dict set row endpoint [dict get $group endpoint]
    }
    dict set rows $row_key $row
  }
  return $rows
}

# Rows of two corners side by side: row key -> {slow {endpoints slack endpoint} fast {...}}.
proc merge_corners {table corner rows} {
  dict for {key row} $rows {
    dict set table $key $corner $row
  }
  return $table
}

proc edge_text {clock edge time} {
  return [format "%s %s %.0f" $clock $edge $time]
}

proc slack_text {row corner} {
  if {![dict exists $row $corner]} {
    return "-"
  }
  return [format "%+.1f" [dict get $row $corner slack]]
}

proc endpoints_text {row} {
  set counts {}
  foreach corner {slow fast} {
    lappend counts [expr {[dict exists $row $corner] ? [dict get $row $corner endpoints] : 0}]
  }
  return [join $counts /]
}

# every ordered pair, each launch edge, setup and hold
set pair_tables {}
foreach launch $functional {
  foreach capture $functional {
    set table {}
    foreach from {-rise_from -fall_from} {
      foreach check {max min} {
        set table [merge_corners $table $corner \
          [collect [list $from [get_clocks $launch] -to [get_clocks $capture]] $check [expr {$launch ne $capture}]]]
      }
    }
    dict set pair_tables [list $launch $capture] $table
  }
}

# multicycle paths: their own paths, reason and proof
set multicycles {}
set number 0
foreach exception $exceptions {
  lassign $exception command file line arguments
  if {$command ne "set_multicycle_path"} continue
  incr number
  lassign [sdc_command $file $line] first text reason
  if {![string match "set_multicycle_path*" $text]} {
    fail "cannot find the multicycle path at $file:$line in its file"
  }

  set selection {}
  set checks {max min}
  set multiplier ""
  set reference ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}} {
      lappend selection $argument [lindex $arguments [incr index]]
    } elseif {$argument eq "-setup"} {
      set checks max
    } elseif {$argument eq "-hold"} {
      set checks min
    } elseif {$argument in {-start -end}} {
      set reference [string range $argument 1 end]
    } elseif {[string is integer -strict $argument]} {
      set multiplier $argument
    } else {
      fail "multicycle $number at $file:$line has an argument this report does not read: $argument"
    }
  }
  if {$reference eq ""} {
    set reference [expr {$checks eq "min" ? "start" : "end"}]
  }
  set multipliers [format "%s %s, in %s clock cycles" [expr {$checks eq "max" ? "setup" : $checks eq "min" ? "hold" : "setup and hold"}] \
    $multiplier [expr {$reference eq "start" ? "launch" : "capture"}]]

  set table {}
  foreach check $checks {
    set table [merge_corners $table $corner [collect $selection $check]]
  }

  # The reason must name each assertion that checks the enable by its label, as in "the handoff_phase assertion" or
  # "the a_phase and b_stop assertions", and every label named must be an assertion of the release sources.
  set proof ""
  set labels {}
  set missing {}
  foreach {-> names} [regexp -all -inline {((?:[A-Za-z_][A-Za-z0-9_]*(?:, | and ))*[A-Za-z_][A-Za-z0-9_]*) assertions?} \
      $reason] {
    foreach label [split [string map {", " " " " and " " "} $names] " "] {
      if {$label ne "" && [string tolower $label] ni {a an the this that its each one and}} {
        lappend labels $label
      }
    }
  }
  foreach label $labels {
    set found_in ""
    foreach source [lsort [glob -nocomplain $release_sources/*.sv]] {
      set stream [open $source]
      set lines [split [read $stream] "\n"]
      close $stream
      set found [lsearch -regexp $lines "^\\s*$label\\s*:\\s*assert\\s+property"]
      if {$found >= 0} {
        set found_in "$source:[expr {$found + 1}]"
        lappend proof "$label, $found_in"
      }
    }
    if {$found_in eq ""} { lappend missing $label }
  }
  if {[string trim $reason] eq ""} {
    fail "multicycle $number at $file:$first has no written reason"
  }
  if {![llength $labels]} {
    fail "multicycle $number at $file:$first names no assertion by its label"
  } elseif {[llength $missing]} {
    fail "multicycle $number at $file:$first names [join $missing {, }], which is no labelled assertion in $release_sources"
  }
  lappend multicycles [list number $number file $file line $first text $text multipliers $multipliers \
    reason $reason proof $proof table $table]
}

# false paths, clock groups and path delays between functional clocks
set lifted {}
foreach exception $exceptions {
  lassign $exception command file line arguments
  if {$command eq "set_multicycle_path"} continue
  lassign [sdc_command $file $line] first text
  if {![string match "$command*" $text]} {
    fail "cannot find the $command at $file:$line in its file"
  }

  # OpenSTA hands clock objects over as pointers named *_p_Clock.
  if {$command eq "set_false_path"} {
    set from_clocks {}
    set to_clocks {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set key [lindex $arguments $index]
      if {$key ni {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}} continue
      foreach object [lindex $arguments [incr index]] {
        if {![string match *_p_Clock $object] || [get_name $object] ni $functional} continue
        if {[string match *from $key]} { lappend from_clocks [get_name $object] }
        if {[string match *to $key]} { lappend to_clocks [get_name $object] }
      }
    }
    if {[llength $from_clocks] && [llength $to_clocks]} {
      fail "false path between [join $from_clocks {, }] and [join $to_clocks {, }] at $file:$first"
    }
  }

  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      if {[lindex $arguments $index] eq "-group"} {
        lappend groups [lmap clock [lindex $arguments [incr index]] {get_name $clock}]
      }
    }
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] {
        if {[get_name $clock] in [lindex $groups 0]} continue
        get_name $clock
      }]
    }
    set touched 0
    foreach group $groups {
      foreach clock $group {
        if {$clock in $functional} {
          incr touched
          break
        }
      }
    }
    if {$touched > 1} {
      fail "clock groups separate functional clocks at $file:$first"
    }
  }
  if {$command in {set_false_path set_clock_groups}} {
    lappend lifted [list $command $file $first $text $arguments]
  }
}

# paths between each pair, before and after the false paths and clock groups are lifted
proc pair_endpoints {} {
  global functional
  set counts {}
  foreach launch $functional {
    foreach capture $functional {
      foreach check {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
          -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30]
        dict set counts [list $launch $capture $check] [llength $ends]
        unset ends
      }
    }
  }
  return $counts
}
set before [pair_endpoints]
set lifted_count 0
foreach exception $lifted {
  lassign $exception command file first text arguments
  if {$command eq "set_false_path"} {
    if {[catch {unset_path_exceptions {*}$arguments} message]} {
      fail "cannot lift the false path at $file:$first: $message"
    }
    incr lifted_count
  } elseif {$command eq "set_clock_groups"} {
    foreach kind {-asynchronous -logically_exclusive -physically_exclusive} {
      if {$kind in $arguments && [catch {unset_clock_groups $kind -all} message]} {
        fail "cannot lift the clock groups at $file:$first: $message"
      }
    }
    incr lifted_count
  }
}
set after [pair_endpoints]
set hidden {}
dict for {key count} $after {
  if {$count != [dict get $before $key]} {
    lassign $key launch capture check
    lappend hidden [list $launch $capture $check [dict get $before $key] $count $process]
    fail "false paths or clock groups hide [expr {$count - [dict get $before $key]}] endpoints from $launch to $capture\
      ([expr {$check eq "max" ? "setup" : "hold"}] at $process)"
  }
}

# derates, by the objects they cover
# A derate without -cell_delay, -net_delay or -cell_check covers all three, and one without objects the design.
set factors {}
foreach derate $derates {
  lassign $derate flags factor objects
  set types [lmap flag $flags {
    if {$flag ni {cell_delay net_delay cell_check}} continue
    set flag
  }]
  if {![llength $types]} {
    set types {cell_delay net_delay cell_check}
  }
  foreach type $types {
    foreach side {early late} {
      if {$side in $flags || !("early" in $flags || "late" in $flags)} {
        dict set factors [list $type $objects] $side $factor
      }
    }
  }
}
set derate_groups {}
dict for {key sides} $factors {
  lassign $key type objects
  set early [expr {[dict exists $sides early] ? [dict get $sides early] : 1.0}]
  set late [expr {[dict exists $sides late] ? [dict get $sides late] : 1.0}]
  dict lappend derate_groups [list $objects $early $late] [dict get {cell_delay cells net_delay nets cell_check checks} $type]
}
set derate_text {}
dict for {key types} $derate_groups {
  lassign $key objects early late
  lappend derate_text [format "%s%s %.2f early, %.2f late" [join $types " and "] \
    [expr {[llength $objects] ? " of [join $objects {, }]" : ""}] $early $late]
}
foreach type {cell_delay net_delay} {
  set sides [expr {[dict exists $factors [list $type {}]] ? [dict get $factors [list $type {}]] : {}}]
  if {![dict exists $sides early] || ![dict exists $sides late] || [dict get $sides early] > 0.95 ||
    [dict get $sides late] < 1.05} {
    fail "the constraints set no 5% derate, early and late, on all [dict get {cell_delay cells net_delay nets} $type]"
  }
}

sta::redirect_string_begin
report_clock_properties [get_clocks $functional]
set clock_text [sta::redirect_string_end]

# tables of the fast session
if {$corner eq "fast"} {
  set stream [open $fast_stem.tcl w]
  puts $stream [dict create functional $functional tables $pair_tables multicycles $multicycles hidden $hidden \
    failures $failures complete 1]
  close $stream
  puts "PATH SESSION DONE: fast, [expr {[clock seconds] - $started}] s"
  exit 0
}

if {[catch {close $fast_session} message]} {
  fail "the fast session ended with an error ($message), see $fast_stem.log"
}
set fast {}
if {[file exists $fast_stem.tcl]} {
  set stream [open $fast_stem.tcl]
  set fast [read $stream]
  close $stream
}
if {[catch {dict get $fast complete}]} {
  fail "the fast session left no tables in $fast_stem.tcl, see $fast_stem.log"
  set fast [dict create functional $functional tables {} multicycles {} hidden {} failures {}]
}
foreach failure [dict get $fast failures] {
  if {$failure ni $failures} {
    fail $failure
  }
}
if {[dict get $fast functional] ne $functional} {
  fail "the fast session found the clocks [join [dict get $fast functional] {, }]"
}
dict for {pair table} [dict get $fast tables] {
  dict for {key row} $table {
    dict set pair_tables $pair $key fast [dict get $row fast]
  }
}
if {[dict exists $fast complete] && [llength [dict get $fast multicycles]] != [llength $multicycles]} {
  fail "the fast session found [llength [dict get $fast multicycles]] multicycles, the slow one [llength $multicycles]"
} else {
  set index 0
  foreach other [dict get $fast multicycles] {
    set multicycle [lindex $multicycles $index]
    dict for {key row} [dict get $other table] {
      dict set multicycle table $key fast [dict get $row fast]
    }
    lset multicycles $index $multicycle
    incr index
  }
}
lappend hidden {*}[dict get $fast hidden]

# slack
# Setup and hold must hold at both corners, as at sign-off.
dict for {pair table} $pair_tables {
  dict for {key row} $table {
    lassign $key check kind launch_clock launch_edge launch_time capture_clock capture_edge capture_time
    foreach corner {slow fast} {
      if {![dict exists $row $corner] || [dict get $row $corner slack] >= 0} continue
      fail [format "%s at %s, %s -> %s%s: %+.1f ps, %d of %d endpoints below zero, worst %s" $check \
        [dict get {slow SS fast FF} $corner] [edge_text $launch_clock $launch_edge $launch_time] \
        [edge_text $capture_clock $capture_edge $capture_time] [expr {$kind eq "register" ? "" : " ($kind)"}] \
        [dict get $row $corner slack] [dict get $row $corner failing] [dict get $row $corner endpoints] \
        [dict get $row $corner endpoint]]
    }
  }
}

# report
say "Paths between the functional clocks of $level, func mode"
say ""
say "Database      $database"
say "Constraints   $sdc"
say "Parasitics    $parasitics"
say "Clocks        [expr {$ideal ? "ideal, with the planned latencies of the constraints" : "propagated through the tree"}]"
say "Corners       slow (ASAP7 SS) and fast (ASAP7 FF), one session each"
say "Derates       [expr {[llength $derate_text] ? [lindex $derate_text 0] : "none"}]"
foreach line [lrange $derate_text 1 end] {
  say "              $line"
}
say "Slack         worst path per endpoint, ps; endpoints counted at slow/fast; a negative slack fails"
say "Edges         times as OpenSTA reports them, where a multicycle moves an edge by whole periods of the clock it"
say "              counts in (-hold 2 -start to clk_qtr shows a capture at -1000)"
say ""
say "Clocks"
say ""
foreach line [split $clock_text "\n"] {
  if {[string trim $line] ne ""} { say "  $line" }
}

set mark {}
foreach multicycle $multicycles {
  dict for {key row} [dict get $multicycle table] {
    dict lappend mark $key "M[dict get $multicycle number]"
  }
}

say ""
say "Paths by clock pair"
set format "  %-13s %-26s %-26s %8s %11s %9s %9s  %-6s %s"
set silent {}
set total_rows 0
dict for {pair table} $pair_tables {
  lassign $pair launch capture
  if {![dict size $table]} {
    lappend silent "$launch -> $capture"
    continue
  }
  say ""
  say "$launch -> $capture"
  say [format $format check launch capture relation endpoints "slack SS" "slack FF" mcp "worst endpoint (setup SS, hold FF)"]
  foreach key [lsort -index 0 -decreasing [dict keys $table]] {
    set row [dict get $table $key]
    lassign $key check kind launch_clock launch_edge launch_time capture_clock capture_edge capture_time
    set name [expr {$kind eq "register" ? $check : "$check, $kind"}]
    set exception [expr {[dict exists $mark $key] ? [join [dict get $mark $key] ,] : "-"}]
    set binding [expr {$check eq "setup" ? {slow fast} : {fast slow}}]
    set worst [dict get $row [lindex $binding [expr {![dict exists $row [lindex $binding 0]]}]] endpoint]
    say [format $format $name [edge_text $launch_clock $launch_edge $launch_time] \
      [edge_text $capture_clock $capture_edge $capture_time] [format %.0f [expr {$capture_time - $launch_time}]] \
      [endpoints_text $row] [slack_text $row slow] [slack_text $row fast] $exception $worst]
    incr total_rows
    if {$kind in {path_delay unconstrained}} {
      fail "$launch -> $capture has $kind paths ($check), which are not timed by their clock edges"
    }
  }
}
say ""
say "Pairs without paths: [expr {[llength $silent] ? [join $silent {; }] : "none"}]"

say ""
say "Multicycle paths"
if {![llength $multicycles]} {
  say ""
  say "  none"
}
foreach multicycle $multicycles {
  dict with multicycle {
    say ""
    say "M$number  $file:$line"
    say "    $text"
    say "    multiplier: $multipliers"
    if {![dict size $table]} {
      say "    matches no path in this mode"
    }
    dict for {key row} $table {
      lassign $key check kind launch_clock launch_edge launch_time capture_clock capture_edge capture_time
      say [format "    %-5s %s -> %s, %s endpoints, slack SS %s, FF %s" $check \
        [edge_text $launch_clock $launch_edge $launch_time] [edge_text $capture_clock $capture_edge $capture_time] \
        [endpoints_text $row] [slack_text $row slow] [slack_text $row fast]]
    }
    say "    reason: $reason"
    say "    proof: [expr {[llength $proof] ? [join $proof {; }] : "none found"}]"
  }
}

say ""
say "False paths, clock groups and path delays"
say ""
if {![llength $lifted] && [lsearch -index 0 -regexp $exceptions {set_m(ax|in)_delay}] < 0} {
  say "  none"
}
foreach exception $lifted {
  lassign $exception command file first text
  say "  $file:$first  $text"
}
foreach exception $exceptions {
  lassign $exception command file line
  if {$command in {set_max_delay set_min_delay}} {
    lassign [sdc_command $file $line] first text
    say "  $file:$first  $text"
  }
}
if {![llength $hidden]} {
  say ""
  say "Lifting the $lifted_count false paths and clock groups adds no path between functional clocks."
} else {
  say ""
  foreach entry $hidden {
    lassign $entry launch capture check before_count after_count process
    say "  $launch -> $capture ([expr {$check eq "max" ? "setup" : "hold"}] at $process): $before_count endpoints timed,\
      $after_count once the false paths and clock groups are lifted"
  }
}

# Every path between two different clocks goes into the file, endpoint by endpoint.
set appendix [list "" "Paths between different clocks, worst per endpoint (ps)" "" \
  [format "  %9s %9s  %s" "slack SS" "slack FF" "endpoint <- startpoint"]]
dict for {pair table} $pair_tables {
  lassign $pair launch capture
  if {$launch eq $capture || ![dict size $table]} continue
  foreach key [lsort -index 0 -decreasing [dict keys $table]] {
    lassign $key check kind launch_clock launch_edge launch_time capture_clock capture_edge capture_time
    lappend appendix "" [format "%s, %s -> %s" [expr {$kind eq "register" ? $check : "$check, $kind"}] \
      [edge_text $launch_clock $launch_edge $launch_time] [edge_text $capture_clock $capture_edge $capture_time]]
    set slacks {}
    set starts {}
    foreach corner {slow fast} {
      if {![dict exists $table $key $corner]} continue
      foreach path [dict get $table $key $corner paths] {
        lassign $path endpoint startpoint slack
        dict set slacks $endpoint $corner $slack
        dict set starts $endpoint $startpoint
      }
    }
    foreach endpoint [lsort -dictionary [dict keys $slacks]] {
      set row [dict get $slacks $endpoint]
      lappend appendix [format "  %9s %9s  %s <- %s" \
        [expr {[dict exists $row slow] ? [format %+.1f [dict get $row slow]] : "-"}] \
        [expr {[dict exists $row fast] ? [format %+.1f [dict get $row fast]] : "-"}] $endpoint [dict get $starts $endpoint]]
    }
  }
}

say ""
if {$total_rows == 0} {
  fail "no path between functional clocks was found"
}
foreach failure $failures {
  say "FAIL $failure"
}
say "[llength $multicycles] multicycles, [dict size $pair_tables] clock pairs, [expr {[clock seconds] - $started}] s"
say [expr {[llength $failures] ? "PATH REPORT FAIL: [llength $failures]" : "PATH REPORT PASS"}]

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join [concat $report_lines $appendix] "\n"]
close $stream

if {[llength $failures]} {
  exit 1
}

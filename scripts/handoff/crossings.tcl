# Slack of the lane crossings at one corner, at the edges the multicycles select or at the coincident edges

set flat_check "CROSSINGS"
set edges [expr {[info exists ::env(ELORN_EDGES)] ? $::env(ELORN_EDGES) : "selected"}]
if {$edges ni {selected coincident}} {
  puts "$flat_check FAIL: ELORN_EDGES is $edges, not selected or coincident"
  exit 1
}
if {[info exists ::env(ELORN_MODE)] && $::env(ELORN_MODE) ni {"" func}} {
  puts "$flat_check FAIL: the crossings are timed in the functional mode, not in $::env(ELORN_MODE)"
  exit 1
}
set ::env(ELORN_MODE) func

# multicycle paths
# Every multicycle is recorded with the file and line that set it. flat_load.tcl repeats the lane's hand-off
# multicycle in its own words, so that one is left out and the lane's SDC is read for it instead, which keeps the
# table on the file that the lane is signed off with. The coincident session leaves out every multicycle.
set multicycles {}
set left_out {}
rename ::set_multicycle_path ::sta_set_multicycle_path
proc ::set_multicycle_path {args} {
  if {[info exists ::lane_command]} {
    lassign $::lane_command file line
  } else {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [file normalize [dict get $frame file]] : "unknown"}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    if {$file eq "unknown"} { refuse "a multicycle path is set from outside a file: $args" }
  }
  if {[file tail $file] eq "flat_load.tcl" || $::edges eq "coincident"} {
    lappend ::left_out [list $file $line]
    return
  }
  lappend ::multicycles [list $file $line]
  tailcall ::sta_set_multicycle_path {*}$args
}

source [file dirname [info script]]/../timing/flat_load.tcl

set lane_sdc [need_file [setting ELORN_LANE_SDC constraints/elorn_lane_func.sdc]]
set top_sdc [file normalize $sdc]
set lane_sdc [file normalize $lane_sdc]
set session $corner/$edges
set results [open $report_dir/crossings_${corner}_$edges.tsv w]
fconfigure $results -buffering line
proc record {args} {
  puts $::results [join $args "\t"]
}
record session $corner $edges $top_netlist $top_spef $lane_netlist $lane_spef $top_sdc $lane_sdc

# Commands of a constraint file with the line each starts on, continuation lines joined
proc sdc_commands {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set commands {}
  set text ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} { set first $number }
    if {[string index $line end] eq "\\"} {
      append text [string range $line 0 end-1] " "
      continue
    }
    append text $line
    lappend commands [list $first [string trim $text]]
    set text ""
  }
  return [list $lines $commands]
}

# The comments of a command's paragraph, from the previous blank line down, with the paragraph's label left out
proc sdc_reason {lines first} {
  set comments {}
  for {set index [expr {$first - 2}]} {$index >= 0 && [string trim [lindex $lines $index]] ne ""} {incr index -1} {
    if {[regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> comment]} {
      set comments [linsert $comments 0 $comment]
    }
  }
  set label [lindex $comments 0]
  if {[llength $comments] > 1 && [llength $label] <= 6 && ![regexp {[.,;:)]$} $label]} {
    set comments [lrange $comments 1 end]
  }
  return [join $comments " "]
}

# Labelled assertions that a reason names, as file:line in rtl/
proc guards {reason} {
  set found {}
  foreach {-> label} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_]*) assertion} $reason] {
    if {[string tolower $label] in {a an the this that its each one}} continue
    foreach source [lsort [glob -nocomplain rtl/*.sv]] {
      set stream [open $source]
      set lines [split [read $stream] "\n"]
      close $stream
      set index [lsearch -regexp $lines "^\\s*$label\\s*:\\s*assert\\s+property"]
      if {$index >= 0} { lappend found "$label $source:[expr {$index + 1}]" }
    }
  }
  return [join $found ", "]
}

# lane hand-off from the lane's own constraints
# Each multicycle of the lane's SDC is given in every lane instance, with the variables it names set as the file
# sets them. Object queries then resolve below the instance, and clocks by name at the top.
if {$edges eq "selected"} {
  lassign [sdc_commands $lane_sdc] lines commands
  set applied 0
  foreach command $commands {
    lassign $command first text
    if {![string match "set_multicycle_path *" $text]} continue
    set setters {}
    foreach {-> name} [regexp -all -inline {\$(\w+)} $text] {
      set setter ""
      foreach earlier $commands {
        lassign $earlier line earlier_text
        if {$line >= $first} break
        if {[regexp "^set\\s+$name\\s" $earlier_text]} { set setter $earlier_text }
      }
      if {$setter eq ""} { refuse "$lane_sdc:$first uses \$$name, which the file does not set before" }
      lappend setters $setter
    }
    foreach lane $lanes {
      current_instance [get_full_name $lane]
      set ::lane_command [list $lane_sdc $first]
      namespace eval ::lane_constraints [join [concat $setters [list $text]] "\n"]
      unset ::lane_command
      current_instance
    }
    incr applied
  }
  puts "lane multicycles: $applied from $lane_sdc in each of [llength $lanes] lanes"
}

# which crossing a multicycle serves
proc crossing_of {file text} {
  if {$file eq $::lane_sdc} { return handoff }
  if {[string match *bank_data* $text]} { return readout }
  return other
}

foreach item [lsort -unique $multicycles] {
  lassign $item file line
  lassign [sdc_commands $file] lines commands
  set text ""
  foreach command $commands {
    if {[lindex $command 0] == $line} { set text [lindex $command 1] }
  }
  if {![string match "set_multicycle_path *" $text]} { refuse "no multicycle path starts at $file:$line" }
  set reason [sdc_reason $lines $line]
  record multicycle [crossing_of $file $text] $file $line $text $reason [guards $reason]
}
foreach item [lsort -unique $left_out] {
  lassign $item file line
  record left_out $file $line
}

progress "constraints of the crossings"

# Launch and capture edges of a path as the short clock report prints them, and its expanded report
proc clock_edges {path_end} {
  sta::set_report_path_format full_clock
  set text [capture { sta::report_path_ends [list $path_end] }]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock edge]} {
      lappend found [format "%s %s %.0f" $clock $edge $time]
    }
  }
  if {[llength $found] != 2} {
    refuse "path to [get_full_name [get_property $path_end endpoint]] has [llength $found] clock edge lines, not 2"
  }
  sta::set_report_path_format full_clock_expanded
  return [list {*}$found [capture { sta::report_path_ends [list $path_end] }]]
}

# registers of each lane on clk_qtr
foreach lane $lanes {
  set qtr_registers([get_full_name $lane]) {}
}
foreach register [all_registers -cells -clock clk_qtr] {
  if {[regexp {^(g_lane\[\d\]\.u_lane)/} [get_full_name $register] -> lane]} {
    lappend qtr_registers($lane) $register
  }
}

# paths per lane
# The hand-off is every path from clk_smp into the lane's clk_qtr registers, and the read-out every path from
# them to clk_half. A lane without such paths is recorded with no endpoints, which fails the table.
set report [open $report_dir/crossings_${corner}_$edges.rpt w]
puts $report "crossings, corner $corner, $edges edges"
set worst {}
foreach lane $lanes {
  set name [get_full_name $lane]
  regexp {g_lane\[(\d)\]} $name -> index
  if {[llength $qtr_registers($name)] == 0} { refuse "no clk_qtr registers in $name" }
  set selections [list \
    handoff [list -from [get_clocks clk_smp] -to $qtr_registers($name)] \
    readout [list -from $qtr_registers($name) -to [get_clocks clk_half]]]
  foreach {crossing selection} $selections {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 100000000 \
        -endpoint_path_count 1 -slack_max 1e30]
      set endpoints [llength $ends]
      if {$endpoints == 0} {
        record path $crossing $index $check 0 - - - - -
        continue
      }
      set lowest ""
      foreach end $ends {
        if {$lowest eq "" || [get_property $end slack] < [get_property $lowest slack]} { set lowest $end }
      }
      set slack [get_property $lowest slack]
      lassign [clock_edges $lowest] launch capture text
      record path $crossing $index $check $endpoints [format %.2f $slack] $launch $capture \
        [get_full_name [get_property $lowest startpoint]] [get_full_name [get_property $lowest endpoint]]
      set key "$crossing $check"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $text]
      }
    }
  }
  progress $name
}

# worst path of each crossing and check, in full
dict for {key value} $worst {
  lassign $value slack text
  puts $report "\n$key, worst of the lanes, [format %.2f $slack] ps\n$text"
}
close $report

record end $session
puts "$flat_check DONE: $session"
exit 0

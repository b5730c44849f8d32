# Timing view and abstract of a hardened block, for one corner and one mode

# One corner per session, because with several loaded every view gets the slow clock-to-output. The SDC is read
# without its port drivers, since write_timing_model would count the driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# source database
# A stage of this block's results, or any database given by its path without the extension
if {[env_var_exists_and_non_empty ELORN_VIEW_DATABASE]} {
  set database $::env(ELORN_VIEW_DATABASE)
} else {
  set database $::env(RESULTS_DIR)/$::env(ELORN_VIEW_SOURCE)
}
set stage [file tail $database]
read_db $database.odb

set ::env(ELORN_NO_DRIVERS) 1
if {[string match {[4-6]*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ELORN_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

if {[file exists $database.spef]} {
  read_spef $database.spef
} elseif {[string match {[5-6]*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[string match {[4-6]*} $stage]} {
  set_propagated_clock [all_clocks]
}

# The block's clock latency belongs in its arcs, measured from its own clock pins. A divided clock keeps its
# latency through the divider, which counts from the same pins.
set port_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend port_clocks $clock
  }
}
set_clock_latency -source 0 $port_clocks
set corner $::env(CORNERS)
set view $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[env_var_exists_and_non_empty ELORN_VIEW_MODE]} {
  set view $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(ELORN_VIEW_MODE)_$corner.lib
}

# Data inputs: the view's setup and hold constraints are single values, taken at whatever edge the port has while
# the model is written, and an ideal edge leaves out the delay that a slow edge adds to the block's first gate. On
# the first rebuild the wrap-around wire into lane 0 missed setup by 99.6 ps in flat timing, where the top's own
# timing through the view met it, on a top whose long-wire buffers reached 0.54 ns of slew. So
# setup comes from an edge at the pin limit below and hold from an ideal edge, and the view gives every data input
# that limit as its max_transition, which the top's repair and sign-off then hold.
set input_limit 100.0
set data_inputs [all_inputs -no_clocks]
set_input_transition 0 $data_inputs
write_timing_model -scene $corner $view.hold
set_input_transition $input_limit $data_inputs
write_timing_model -scene $corner $view

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}
set text [read_text $view]
set hold_text [read_text $view.hold]
file delete $view.hold
set constraint {timing_type : (hold_rising|hold_falling|setup_rising|setup_falling);\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"\)}
set setup_arcs [regexp -all -inline -indices $constraint $text]
set hold_arcs [regexp -all -inline $constraint $hold_text]
if {[llength $setup_arcs] != [llength $hold_arcs] || ![llength $setup_arcs]} {
  utl::error FLW 942 "views of $corner at two input edges differ in their constraint arcs"
}
# Back to front, so that the indices of the arcs not yet replaced stay valid
set replaced 0
for {set index [expr {[llength $setup_arcs] - 4}]} {$index >= 0} {incr index -4} {
  lassign [lrange $setup_arcs $index [expr {$index + 3}]] whole kind rise fall
  lassign [lrange $hold_arcs $index [expr {$index + 3}]] hold_whole hold_kind hold_rise hold_fall
  set setup_kind [string range $text {*}$kind]
  if {$setup_kind ne $hold_kind} {
    utl::error FLW 943 "views of $corner at two input edges list their arcs in different orders"
  }
  if {[string match hold_* $setup_kind]} {
    set text [string replace $text {*}$fall $hold_fall]
    set text [string replace $text {*}$rise $hold_rise]
    incr replaced
  }
}
set limited 0
foreach port $data_inputs {
  set name [get_full_name $port]
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set pattern "(pin\\(\"$escaped\"\\) \\\u007b\\s*direction : input;\\s*capacitance : \[0-9.\]+;)"
  if {[regsub $pattern $text "\\1\n      max_transition : $input_limit;" text]} { incr limited }
}
if {$limited != [llength $data_inputs]} {
  utl::error FLW 944 "max_transition on $limited of [llength $data_inputs] data inputs in $view"
}

# Outputs of divided and forwarded clocks
# write_timing_model relates an output only to a clock that is defined on a block port. An output launched by a
# divided clock gets no arc at all, and a clock forwarded at an output is related to itself. Such outputs get their
# clocked arcs here instead, from the edge of the port clock that each divided edge falls on. The delays are the
# arrivals at the pin over a load axis, with the derates off, as write_timing_model takes them. A forwarded clock's
# own latency at its pin ignores the load there, so it is deleted, and its master is measured at the pin instead.
proc port_edge {port_clocks name edge} {
  set clock [sta::find_clock $name]
  set time [$clock time $edge]
  if {![get_property $clock is_generated]} {
    return [list $name $edge $time]
  }
  # Times are in seconds and match to within 0.2 ps.
  set found {}
  foreach port_clock $port_clocks {
    set period [$port_clock period]
    if {fmod([$clock period] + 1e-13, $period) > 2e-13} {
      continue
    }
    foreach port_edge {rise fall} {
      if {fmod($time - [$port_clock time $port_edge] + $period + 1e-13, $period) < 2e-13} {
        lappend found [list [get_name $port_clock] $port_edge $time]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 945 "$edge edge of $name falls on [llength $found] port clock edges"
  }
  return [lindex $found 0]
}

# {clock edge output_edge kind} to the latest arrival of every register path (kind data) and clock path (kind
# clock) at an output, in seconds
proc clocked_arrivals {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  foreach output_edge {rise fall} {
    set paths [$vertex path_iterator $output_edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) (\(clock )?} [$path tag] -> clock mark clock_path]} {
        utl::error FLW 949 "unread path tag at [get_full_name $port]: [$path tag]"
      }
      set kind [expr {$clock_path eq "" ? "data" : "clock"}]
      set start [$path start_path]
      if {$kind eq "data" && ($start eq "NULL" || [[$start pin] is_top_level_port])} {
        continue
      }
      set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $output_edge $kind]
      set arrival [$path arrival]
      if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $arrival} {
        dict set arrivals $key $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

# The index of the brace that closes the group opening at start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      return $index
    }
  }
  utl::error FLW 947 "unbalanced group in the view from index $start"
}

set divided_outputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port] && [get_property $clock is_generated]} {
      lappend divided_outputs [get_ports [get_full_name $source]]
      delete_generated_clock $clock
    }
  }
}
sta::find_timing
foreach port [all_outputs] {
  if {$port in $divided_outputs} {
    continue
  }
  foreach key [dict keys [clocked_arrivals $port]] {
    if {[get_property [sta::find_clock [lindex $key 0]] is_generated]} {
      lappend divided_outputs $port
      break
    }
  }
}

if {[llength $divided_outputs]} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */*]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */*]

  # arcs lists {output port_clock edge}, where edge is combinational for a clock that passes through, and tables
  # holds each arc's tables with one value for each load. The axis spans the kit's tables of the output buffers.
  set load_axis {2.88 5.76 11.52 23.04 46.08 92.16 184.32}
  set arcs {}
  set tables {}
  foreach load $load_axis {
    set_load $load $divided_outputs
    sta::find_timing
    foreach port $divided_outputs {
      set name [get_full_name $port]
      set delays {}
      dict for {key arrival} [clocked_arrivals $port] {
        lassign $key clock edge output_edge kind
        lassign [port_edge $port_clocks $clock $edge] port_clock port_clock_edge time
        set delay [expr {($arrival - $time) * 1e12}]
        set arc [list $name $port_clock $port_clock_edge]

        # A port clock that reaches the output through gates alone passes as a clock, by a combinational arc.
        if {$kind eq "clock" && $clock eq $port_clock} {
          if {$edge ne $output_edge} {
            utl::error FLW 940 "$clock reaches $name inverted"
          }
          set arc [list $name $port_clock combinational]
        }
        if {![dict exists $delays $arc $output_edge] || [dict get $delays $arc $output_edge] < $delay} {
          dict set delays $arc $output_edge $delay
        }
      }
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      dict for {arc edges} $delays {
        if {$arc ni $arcs} {
          lappend arcs $arc
        }
        dict for {output_edge delay} $edges {
          dict lappend tables [list {*}$arc cell_$output_edge] [format %.5f $delay]
          set slew [expr {[$vertex slew $output_edge max] * 1e12}]
          dict lappend tables [list {*}$arc ${output_edge}_transition] [format %.5f $slew]
        }
      }
    }
  }

  set axis_text [join [lmap load $load_axis { format %.5f $load }] ",  "]
  set last [string last "lu_table_template(" $text]
  set last [group_end $text [string first "\{" $text $last]]
  set template "  lu_table_template(output_load) \{\n    variable_1 : total_output_net_capacitance;\n"
  append template "    index_1(\"$axis_text\");\n  \}\n"
  set text [string range $text 0 [expr {$last + 1}]]$template[string range $text [expr {$last + 2}] end]

  set written 0
  foreach port $divided_outputs {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      utl::error FLW 948 "no pin $name in $view"
    }
    set open [string first "\{" $text $start]
    set end [group_end $text $open]
    set body [string range $text [expr {$open + 1}] [expr {$end - 1}]]

    # The clocked arcs that write_timing_model gave this pin are dropped, its others are kept.
    set kept ""
    set index 0
    while {[set timing [string first "timing() \{" $body $index]] >= 0} {
      set timing_end [group_end $body [string first "\{" $body $timing]]
      if {[regexp {timing_type : (rising|falling)_edge;} [string range $body $timing $timing_end]]} {
        append kept [string range $body $index [expr {$timing - 1}]]
      } else {
        append kept [string range $body $index $timing_end]
      }
      set index [expr {$timing_end + 1}]
    }
    append kept [string range $body $index end]
    set kept [string trimright $kept]

    foreach arc $arcs {
      lassign $arc arc_name port_clock port_clock_edge
      if {$arc_name ne $name} {
        continue
      }
      append kept "\n      timing() \{\n        related_pin : \"$port_clock\";\n"
      if {$port_clock_edge eq "combinational"} {
        append kept "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
      } else {
        append kept "        timing_type : [dict get {rise rising fall falling} $port_clock_edge]_edge;\n"
      }
      foreach table {cell_rise rise_transition cell_fall fall_transition} {
        set key [list {*}$arc $table]
        if {![dict exists $tables $key]} {
          continue
        }
        set values [dict get $tables $key]
        if {[llength $values] != [llength $load_axis]} {
          utl::error FLW 946 "$name has $table values at [llength $values] of [llength $load_axis] loads"
        }
        append kept "        $table\(output_load) \{\n          index_1(\"$axis_text\");\n"
        append kept "          values(\"[join $values ,]\");\n        \}\n"
      }
      append kept "      \}"
      incr written
    }
    set text [string replace $text [expr {$open + 1}] [expr {$end - 1}] "$kept\n    "]
  }
  puts "views: $corner arcs from port clocks on [llength $divided_outputs] outputs of divided or forwarded clocks, $written arcs"
}

set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: $corner setup at a $input_limit ps input edge, hold from an ideal edge on $replaced arcs, max_transition on $limited inputs"

# Before the tree, the clock tree path would be the delay of the unbuffered clock net (several ns), which the top
# then takes off every output arc and balances its own tree to. The arcs count from the clock pins, so it is zero.
if {![string match {[4-6]*} $stage]} {
  set file [open $view r]
  set text [read $file]
  close $file
  set pattern {((?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.e]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.e]+}
  if {[regsub -all $pattern $text {\10.00000\20.00000} text] == 0} {
    utl::error FLW 941 "no clock tree path in $view"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}

write_abstract_lef -bloat_occupied_layers $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME).lef

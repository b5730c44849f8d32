# Timing view and abstract of a hardened block, for one corner

# One corner per session, because with several loaded every view gets the slow clock-to-output. The SDC is read
# without its port drivers, since write_timing_model would count the driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ELORN_VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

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

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match {[5-6]*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[string match {[4-6]*} $stage]} {
  set_propagated_clock [all_clocks]
}

# The block's clock latency belongs in its arcs, measured from its own clock pins.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set view $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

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

# Checks after global placement: constraints, supplies and macros

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

read_sdc $::env(ELORN_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set problems 0
proc problem {text} {
  upvar problems problems
  puts "gpl check: $text"
  incr problems
}

# constraints
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/elorn_check_setup_[file rootname [file tail $::env(ELORN_CHECK_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  -generated_clocks > $report

# Clock gates held open. OpenSTA passes no edge through an ICG whose SE or ENA a case analysis holds at 1 (scan
# shift), so the registers behind it have no clock here, although sign-off times them. An unconstrained endpoint that
# such a gate explains (the register itself, or the flop that drives its SI or a scan output) is counted, not failed.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set open_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach term {SE ENA} {
    if {[sta::pin_sim_logic_value [sta::find_pin "[string map {\\ {}} [$inst getName]]/$term"]] eq "1"} {
      dict set open_gates [$inst getName] 1
    }
  }
}
proc driver_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|CKBUF)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc behind_open_gate {inst} {
  upvar open_gates open_gates
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set gate [driver_of [$clock getNet]]
  return [expr {$gate ne "" && [dict exists $open_gates [$gate getName]]}]
}

set explained 0
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*unconstrained endpoints*" $line] && [dict size $open_gates]} continue
  set name [lindex [split $line /] 0]
  set term [lindex [split $line /] end]
  set sources {}
  if {[dict exists $by_name $name]} {
    set inst [dict get $by_name $name]
    lappend sources $inst
    if {$term eq "SI"} { lappend sources [driver_of [[$inst findITerm SI] getNet]] }
  } elseif {[$block findBTerm $line] ne "NULL"} {
    lappend sources [driver_of [[$block findBTerm $line] getNet]]
  }
  set gated 0
  foreach source $sources {
    if {$source ne "" && [behind_open_gate $source]} { set gated 1 }
  }
  if {$gated} {
    incr explained
  } else {
    problem $line
  }
}
close $stream
if {$explained} {
  puts "gpl check: $explained unconstrained endpoints lie behind [dict size $open_gates] clock gates held open"
}

# supplies
# Cells are not on their rows yet after global placement, so the grid is checked on its own (-floorplanning), and
# every cell's supply pins by their nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    problem "$net grid: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} { problem "$floating supply pins on no net" }

# macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { problem "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "$name lies outside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} { problem "$name is off the manufacturing grid" }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      problem "$name overlaps [$other getName]"
    }
  }
}
puts "gpl check: [llength $macros] macros"

if {$problems} {
  puts "GPL CHECK FAIL: $problems problems with [file tail $::env(ELORN_CHECK_SDC)]"
  exit 1
}
puts "GPL CHECK PASS: [file tail $::env(ELORN_CHECK_SDC)]"

# Constraints of one mode of the top as the chip team reads them

# The mode's SDC is written out with the files it sources in line. Three parts serve only our own flow and are left
# out: the planned insertion before the tree, the switch that drops the port drivers for the timing views, and the
# sign-off command's helper. The helper placed each port budget at the register nearest the mean clock arrival, and
# that register of this layout is written in its place. Every corner is loaded, so that the register is the one
# nearest the mean at all of them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(ELORN_VIEW_DATABASE)
read_db $database.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $database.spef
}

set ::clock_tree_built 1
set mode $::env(ELORN_VIEW_MODE)
set sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# {lead command} pairs, the lead being the blank and comment lines before the command
proc sdc_commands {path} {
  set commands {}
  set lead ""
  set command ""
  foreach line [split [string trimright [read_text $path]] \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      append lead $line\n
      continue
    }
    append command $line\n
    if {[info complete $command]} {
      lappend commands [list $lead $command]
      set lead ""
      set command ""
    }
  }
  if {$command ne ""} {
    utl::error FLW 970 "$path ends inside a command"
  }
  lappend commands [list $lead ""]
  return $commands
}

# The lead without the comment block that belongs to its command, and that block
proc split_lead {lead} {
  set lines [lrange [split $lead \n] 0 end-1]
  set first [llength $lines]
  while {$first > 0 && [string match #* [string trimleft [lindex $lines $first-1]]]} {
    incr first -1
  }
  set blank [join [lrange $lines 0 $first-1] \n]
  if {$first > 0} {
    append blank \n
  }
  return [list $blank [lrange $lines $first end]]
}

proc integrator_sdc {path {inlined 0}} {
  set text ""
  set items [sdc_commands $path]
  if {$inlined} {
    # The sourced file's own title line goes, and the blank lines after it.
    lassign [lindex $items 0] lead command
    set lead [string trimleft [regsub {^#[^\n]*\n} $lead ""] \n]
    set items [lreplace $items 0 0 [list $lead $command]]
  }
  foreach item $items {
    lassign $item lead command
    lassign [split_lead $lead] blank comments
    set words [string trim $command]

    if {[regexp {^source\s+(\S+)$} $words -> sourced]} {
      if {[string match /opt/signoff/* $sourced]} {
        append text $lead
      } elseif {[string match constraints/* $sourced]} {
        append text $lead [integrator_sdc $sourced 1]
      } else {
        utl::error FLW 971 "$path sources $sourced, which is neither ours nor the sign-off helper"
      }
      continue
    }

    if {[string match "if *" $words]} {
      if {[string match *::clock_tree_built* $words]} {
        append text $blank
      } elseif {[string match *ELORN_NO_DRIVERS* $words] && [llength $words] == 3} {
        set label [lindex $comments 0]
        append text $blank
        if {[regexp {^# [a-z]} $label]} {
          append text $label\n
        }
        foreach line [split [string trim [lindex $words 2] \n] \n] {
          append text [regsub {^  } $line ""]\n
        }
      } else {
        utl::error FLW 972 "$path has a condition that only the flow can set: [lindex [split $words \n] 0]"
      }
      continue
    }

    while {[regexp {\[at_mean_arrival (\S+)\]} $command -> clock]} {
      set words [at_mean_arrival $clock]
      if {[lsearch $words -reference_pin] < 0} {
        utl::error FLW 973 "at_mean_arrival $clock found no register"
      }
      set pin [get_full_name [lindex $words end]]
      set resolved "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      set command [string map [list "\[at_mean_arrival $clock\]" $resolved] $command]
      lappend comments "# The $clock register nearest the mean clock arrival of this layout"
    }
    if {[string match *::env(* $command] || [string match *::clock_tree_built* $command]} {
      utl::error FLW 974 "$path reads a flow setting: [string trim $command]"
    }
    append text $blank
    if {[llength $comments]} {
      append text [join $comments \n]\n
    }
    append text $command
  }
  return $text
}

set text [regsub -all {\n{3,}} [integrator_sdc $sdc] "\n\n"]
append text "\n# built tree\nset_propagated_clock \[all_clocks\]\n"
set view $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME)_$mode.sdc
set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: $mode constraints for the chip team in $view"

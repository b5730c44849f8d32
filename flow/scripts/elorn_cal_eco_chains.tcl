# Hold chains of one ECO round: the top's own findings at the fast corner in both modes, and the flat ones

# A flat finding into a lane names the top's driver and the lane. Its chain goes in front of that lane's pin on the
# driver's net, so that the other loads of the net keep their timing.
proc lane_input_pins {driver lane} {
  set iterm [sta::sta_to_db_pin [get_pins $driver]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 965 "flat finding: no net at $driver" }
  set pins {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [string map {\\ {}} [[$load getInst] getName]] eq [string map {\\ {}} $lane]} {
      lappend pins [get_full_name [get_pins [$load getName]]]
    }
  }
  if {$pins eq {}} { utl::error FLW 966 "flat finding: $lane has no pin on the net of $driver" }
  return $pins
}

proc hold_chains {round} {
  set chains {}
  foreach mode {func shift} {
    foreach {kind path} [list top $::env(RESULTS_DIR)/eco_${round}_find_${mode}_fast.tcl \
        flat $::env(RESULTS_DIR)/eco_${round}_flat_${mode}_fast.tcl] {
      if {![file exists $path]} { utl::error FLW 951 "ECO findings $path are missing" }
      set eco_hold {}
      set eco_flat_pins {}
      set eco_flat_lanes {}
      source $path
      set found $eco_hold
      dict for {pin count} $eco_flat_pins { dict set found $pin $count }
      dict for {key count} $eco_flat_lanes {
        foreach pin [lane_input_pins {*}$key] {
          if {![dict exists $found $pin] || [dict get $found $pin] < $count} { dict set found $pin $count }
        }
      }
      # one spelling for each pin, since the flat sessions write names without escapes
      dict for {name count} $found {
        set pin [get_full_name [get_pins $name]]
        if {![dict exists $chains $pin] || [dict get $chains $pin] < $count} { dict set chains $pin $count }
      }
    }
  }
  return $chains
}

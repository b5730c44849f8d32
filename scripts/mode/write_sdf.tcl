# SDF of elorn_cal with every lane resolved by its own netlist and parasitics, or of elorn_lane alone, at one corner
# of the func mode

set flat_check "SDF"

if {[info exists ::env(MODE_SDF_LANE)] && $::env(MODE_SDF_LANE) ne ""} {
  set root [file normalize [file dirname [info script]]/../..]
  cd $root
  set corner $::env(ELORN_CORNER)
  set start_time [clock seconds]
  proc progress {step} {
    puts [format "%4d s  %s" [expr {[clock seconds] - $::start_time}] $step]
  }

  # Liberty, as for the flat timing
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp
    }
  }
  progress "libraries read"

  read_verilog $::env(MODE_SDF_LANE)
  link_design -no_black_boxes elorn_lane
  read_spef $::env(ELORN_LANE_SPEF)
  set ::clock_tree_built 1
  source constraints/elorn_lane_func.sdc
  set_propagated_clock [all_clocks]
  progress "lane loaded"
} else {
  source [file dirname [info script]]/../timing/flat_load.tcl
}

write_sdf -divider / -digits 4 -no_timestamp $::env(MODE_SDF)
progress "SDF written"
puts "SDF WRITTEN"

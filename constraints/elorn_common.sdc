# Shared by both levels and both modes (ps, fF)

source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads at the ports
# Timing views of a hardened block are written without drivers (ELORN_NO_DRIVERS), because write_timing_model would
# count the driver into every arc.
if {![info exists ::env(ELORN_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

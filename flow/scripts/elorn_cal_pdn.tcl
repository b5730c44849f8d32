# Top power grid: the lanes' grid plus M7 straps, which join the lane pins on M6 and the memory grids

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(ELORN_M5_STRAP_PITCH) -offset $::env(ELORN_M5_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 array stands 34 nm apart, below the deck's 45 nm spacing, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes: their M6 supply pins take the M7 straps that pass over them
# The south halo is half the others. The strip's top row ends 1.08 um below the lanes, and a full halo kept the core
# grid's M5 straps and vias off that row's VSS rail, which then dropped 6.8% under lane 4 on one via stack.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells elorn_lane -halo {1.08 0.54 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: M5 straps on their M4 pins and M6 straps above, because M7 runs the same way as M5 and could not land.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}


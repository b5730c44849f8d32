# Flat ECO findings in the stand-alone sta, which flat_load.tcl needs, with the flow's settings from ORFS's run target
set ::env(ELORN_MODE) $::env(ELORN_ECO_MODE)
set ::env(ELORN_CORNER) fast
set ::env(ELORN_TOP_NETLIST) $::env(RESULTS_DIR)/6_final.v
set ::env(ELORN_TOP_SPEF) $::env(RESULTS_DIR)/6_final.spef
set ::env(ELORN_TIMING_DIR) $::env(REPORTS_DIR)
set ::env(ELORN_ECO_FLAT_FINDINGS) $::env(RESULTS_DIR)/eco_$::env(ELORN_ECO_ROUND)_flat_$::env(ELORN_ECO_MODE)_fast.tcl
exec sta -no_splash -threads $::env(NUM_CORES) -exit $::env(ELORN_ROOT)/flow/scripts/elorn_cal_eco_flat.tcl >@ stdout 2>@ stderr

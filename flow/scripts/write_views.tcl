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
source $::env(PLATFORM_DIR)/setRC.tcl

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
write_timing_model -scene $corner $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ELORN_VIEW_DIR)/$::env(DESIGN_NAME).lef

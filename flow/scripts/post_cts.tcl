# After the tree: port budgets from the built tree, then timing repair

# The SDC is read again so that at_mean_arrival finds the registers' mean arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(ELORN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

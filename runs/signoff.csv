name,figure,value
elorn_cal,bench_basis_terms,5
elorn_cal,bench_pass_cycles,39880
elorn_cal,cell_area_um2,6594.94
elorn_cal,core_area_um2,121765
elorn_cal,die_area_um2,123493
elorn_cal,excepted_endpoints,4544
elorn_cal,exceptions,19
elorn_cal,hold_slack_ns,0.010911
elorn_cal,max_delays_ns,2
elorn_cal,multicycles,3
elorn_cal,pass_cycles_per_k_cubed,319.04
elorn_cal,period_ns,1
elorn_cal,power_mw,150.761
elorn_cal,setup_slack_ns,0.008107
elorn_cal,synth_cells,43574
elorn_cal,timed_endpoints,25288
elorn_cal,wire_length_um,483585
elorn_lane,cell_area_um2,4416.09
elorn_lane,core_area_um2,7478.96
elorn_lane,die_area_um2,7745.48
elorn_lane,excepted_endpoints,1784
elorn_lane,exceptions,4
elorn_lane,hold_slack_ns,0.015899
elorn_lane,multicycles,4
elorn_lane,period_ns,1
elorn_lane,power_mw,14.8518
elorn_lane,setup_slack_ns,0.054387
elorn_lane,synth_cells,31170
elorn_lane,timed_endpoints,16826
elorn_lane,wire_length_um,119643

# Elorn-CAL top, scan shift mode (ps, fF)

# clocks
# scan_mode puts tclk on every tree through the shift-mode muxes, so one clock stands for all of them.
create_clock -name tclk -period 10000 [get_ports tclk]

# clk_half_out carries tclk through the clk_half mux in this mode.
create_generated_clock -name clk_half_out -source [get_ports tclk] -master_clock tclk -combinational \
  [get_ports clk_half_out]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan on
# scan_mode also holds both reset synchronizers in reset, and scan_en makes every register shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/elorn_common.sdc

# The kit's memory views come in one corner only, so they take twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# all data ports, tclk
set inputs [get_ports {tap_sample* tap_residual* paddr* psel penable pwrite pwdata* scan_in*}]
set outputs [get_ports {coef_valid coef_addr* coef_data* prdata* pready pslverr scan_out*}]
set outside [at_mean_arrival tclk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

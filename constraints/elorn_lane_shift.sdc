# Elorn lane, scan shift mode (ps, fF)

# clocks
# In shift mode the top drives tclk onto both clock ports, so one clock stands on both.
create_clock -name tclk -period 10000 [get_ports {clk_smp clk_qtr}]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# scan on
# scan_en is held high in this mode, so every register shifts.
set_case_analysis 1 [get_ports scan_en]

source constraints/elorn_common.sdc

# all data ports, tclk
set inputs [get_ports {rst_smp_n enable group_start sample* residual* wrap_prev wrap_next rst_qtr_n bank_swap bank_sel* scan_in*}]
set outputs [get_ports {bank_data* scan_out*}]
set outside [at_mean_arrival tclk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

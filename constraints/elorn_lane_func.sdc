# Elorn lane, functional mode (ps, fF)

# clocks
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_clock -name clk_qtr -period 4000 [get_ports clk_qtr]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [all_clocks]

# scan off
# scan_en is held low in this mode. The kit's scan flops keep an unconditional hold check on SI, so the flow still
# repairs the shift paths with this file.
set_case_analysis 0 [get_ports scan_en]

source constraints/elorn_common.sdc

# sample side, clk_smp
# The top's fan-out registers launch these one full cycle ahead of the lane's input registers. The top keeps 600 ps for
# clock-to-output and the wrap-around wires of up to 400 um, and the lane gets the rest. Both sides count from the
# registers' mean clock arrival, so the delay outside is a known figure (DC Overview: I/O Constraints, inputs with
# known delay).
set smp_inputs [get_ports {rst_smp_n enable group_start sample* residual* scan_en scan_in[0]}]
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -max 600 $smp_inputs
set_input_delay {*}$smp_outside -min 0 $smp_inputs

# The wrap straps are tied in the top, so they need only a token share of the cycle there.
set_input_delay {*}$smp_outside -max 100 [get_ports {wrap_prev wrap_next}]
set_input_delay {*}$smp_outside -min 0 [get_ports {wrap_prev wrap_next}]

# scan chain 0, which holds the clk_smp flops
set_output_delay {*}$smp_outside -max 600 [get_ports {scan_out[0]}]
set_output_delay {*}$smp_outside -min 0 [get_ports {scan_out[0]}]

# bank side, clk_qtr
set qtr_outside [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr_outside -max 1500 [get_ports {rst_qtr_n bank_swap bank_sel*}]
set_input_delay {*}$qtr_outside -min 0 [get_ports {rst_qtr_n bank_swap bank_sel*}]

# scan chain 1, which holds the clk_qtr flops
set_input_delay {*}$qtr_outside -max 600 [get_ports {scan_in[1]}]
set_input_delay {*}$qtr_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$qtr_outside -max 600 [get_ports {scan_out[1]}]
set_output_delay {*}$qtr_outside -min 0 [get_ports {scan_out[1]}]

# The top's bank reader takes bank_data on the clk_half edge midway between clk_qtr edges, 2000 ps after launch. Those
# 2000 ps, and 1500 ps for the wires and the lane select in the top, are given away here.
set_output_delay {*}$qtr_outside -max 3500 [get_ports bank_data*]
set_output_delay {*}$qtr_outside -min 0 [get_ports bank_data*]

# hand-off to the banks
# The hand-off registers and their valid bit load only on the clk_smp edge two cycles before a clk_qtr edge
# (handoff_load, checked by the RTL's handoff_phase assertion) and then hold for four cycles. So the banks get two
# clk_smp cycles of setup. Hold is checked against the clk_smp edge one cycle after the clk_qtr edge, which is one
# cycle before the next load and leaves that cycle as margin, instead of at the coincident edges (Static Timing
# Analysis for Nanometer Designs, 9.4, fast-to-slow transfer).
set handoff [get_cells {u_partial_sums.handoff* handoff_valid*}]
set_multicycle_path -setup 2 -start -from $handoff -to [get_clocks clk_qtr]
set_multicycle_path -hold 2 -start -from $handoff -to [get_clocks clk_qtr]

# Elorn-CAL top, functional mode (ps, fF)

# clocks at the pins
create_clock -name clk_smp -period 1000 -waveform {0 500} [get_ports clk_smp]
create_clock -name pclk -period 10000 [get_ports pclk]

# divided clocks
# Each divider flop drives its shift-mode mux through one gate. The divided clock is defined on that gate's output,
# because the tree builder fails on a generated clock at a flop's own output. The mux output then carries a
# combinational copy with the divided clock as its master, so that the latency is traced through the divider alone.
# One reset starts both dividers on the same clk_smp edge, so the rising edges of clk_smp, clk_half and clk_qtr
# coincide (Static Timing Analysis for Nanometer Designs, 9.4).
set half_divider [get_pins -of_objects [get_nets -of_objects [get_pins u_clocks.u_mux_half.mux/A1]] \
  -filter "direction == output"]
set qtr_divider [get_pins -of_objects [get_nets -of_objects [get_pins u_clocks.u_mux_qtr.mux/A1]] \
  -filter "direction == output"]
create_generated_clock -name clk_half_divider -source [get_ports clk_smp] -master_clock clk_smp -divide_by 2 \
  $half_divider
create_generated_clock -name clk_qtr_divider -source [get_ports clk_smp] -master_clock clk_smp -divide_by 4 \
  $qtr_divider
# The select of each mux is a port under case analysis, so clk_half and clk_qtr pass the muxes as they are.
create_generated_clock -name clk_half -source $half_divider -master_clock clk_half_divider -combinational \
  [get_pins u_clocks.u_mux_half.mux/Y]
create_generated_clock -name clk_qtr -source $qtr_divider -master_clock clk_qtr_divider -combinational \
  [get_pins u_clocks.u_mux_qtr.mux/Y]

# forwarded clock
# clk_half_out leaves through one buffer on the clk_half branch of the coefficient output registers. As a
# combinational copy of clk_half at the port, it is the edge that the neighbour sees, and the port's data is timed
# against it (DC Overview: I/O Constraints, source-synchronous interfaces).
create_generated_clock -name clk_half_out -source [get_pins u_clocks.u_mux_half.mux/Y] -master_clock clk_half \
  -combinational [get_ports clk_half_out]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -setup 60 [get_clocks {clk_half clk_half_divider clk_half_out}]
set_clock_uncertainty -setup 120 [get_clocks {clk_qtr clk_qtr_divider}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# duty cycle of clk_smp
# The converter's clock tree keeps clk_smp high for 45% to 55% of the period, so a falling edge lies anywhere from
# 450 to 550 ps. Every path between the two edges of clk_smp takes those 50 ps on top of its uncertainty, so that
# setup meets the falling edge at its earliest and hold at its latest.
set_clock_uncertainty -setup 80 -rise_from [get_clocks clk_smp] -fall_to [get_clocks clk_smp]
set_clock_uncertainty -setup 80 -fall_from [get_clocks clk_smp] -rise_to [get_clocks clk_smp]
set_clock_uncertainty -hold 58 -rise_from [get_clocks clk_smp] -fall_to [get_clocks clk_smp]
set_clock_uncertainty -hold 58 -fall_from [get_clocks clk_smp] -rise_to [get_clocks clk_smp]

# planned insertion, before the tree
# Until the tree exists, the register and lane clock pins take the insertion that it is built to, with 575 ps at
# the tap registers. Pins carry it rather than clk_smp, since a clock latency would also delay the tap inputs, which
# count from the clock at the pin. pclk and clk_half_out take it as clocks, as their port budgets count from the
# registers. The divider gates take it as source latency, because their outputs also reach group_start as data.
# None of this is read once clock_tree_built is 1, so sign-off and the repair after the tree see the built tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 600 [all_registers -clock_pins]
  set tap_registers [get_cells {u_taps.tap_sample_q* u_taps.tap_residual_q*}]
  set_clock_latency 575 [get_pins -of_objects $tap_registers -filter is_clock]
  set_clock_latency 600 [get_clocks {pclk clk_half_out}]
  set_clock_latency -source 600 [get_clocks {clk_half_divider clk_qtr_divider}]
}

# scan off
# scan_mode is low in this mode, so the muxes pass the functional clocks and the reset synchronizers follow their pins.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low as well. The scan flops keep a hold check on SI with it held, so the flow still repairs shift hold.
set_case_analysis 0 [get_ports scan_en]

source constraints/elorn_common.sdc

# The kit's memory views come in one corner only, so they take twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# tap bus, clk_smp at the pin
# Each tap bit is valid from 450 ps after the rising edge at the pin until 40 ps after the next one, and that window
# becomes the input delays as it stands (DC Overview: I/O Constraints, inputs with known delay). The tap registers
# take it on the falling edge.
set taps [get_ports {tap_sample* tap_residual*}]
set_input_delay -clock clk_smp -max 450 $taps
set_input_delay -clock clk_smp -min 40 $taps

# coefficient port, clk_half_out at the pin
# The neighbour needs each word 900 ps before its clk_half_out edge and 80 ps after it, so its setup and hold become
# the output delays (DC Overview: I/O Constraints, outputs from the receiver's setup and hold).
set coefficients [get_ports {coef_valid coef_addr* coef_data*}]
set_output_delay -clock clk_half_out -max 900 $coefficients
set_output_delay -clock clk_half_out -min -80 $coefficients

# port_open gates coef_valid. It is a clk_smp register that rises only on a clk_half edge (the eleventh clk_smp edge
# after the divider starts) and falls only while reset stops clk_half_out, so it has the whole clk_half cycle of two
# clk_smp cycles. The port_open_phase assertion in elorn_clocks checks that it rises only with the clk_half register.
# Hold stays at the coincident edge.
set port_open [get_cells u_clocks.port_open*]
set_multicycle_path -setup 2 -start -from $port_open -to [get_clocks clk_half_out]
set_multicycle_path -hold 1 -start -from $port_open -to [get_clocks clk_half_out]

# divided domain enable
# divided_open gates the reset of every clk_half and clk_qtr register of the top. It is a copy of port_open, so it
# too rises only on a clk_half edge, which every clk_qtr edge also is, and falls only while reset holds both divided
# clocks low. Its paths into those domains therefore have two clk_smp cycles. The divided_open_phase and
# divided_open_stop assertions in elorn_clocks check both edges. Hold stays at the coincident edge.
set divided_open [get_cells u_clocks.divided_open*]
set_multicycle_path -setup 2 -start -from $divided_open -to [get_clocks {clk_half clk_qtr}]
set_multicycle_path -hold 1 -start -from $divided_open -to [get_clocks {clk_half clk_qtr}]

# APB, pclk
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 4000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {prdata* pready pslverr}]

# scan ports
# scan_en is low in this mode, so no register takes the scan inputs and the scan outputs carry nothing. They get the
# bound of an asynchronous port here, and elorn_cal_shift.sdc times them against tclk.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# lane read-out, clk_qtr to clk_half
# The bank reader takes bank_data only on the clk_half edge midway between clk_qtr edges (its enable is half_mid,
# checked by the half_mid_phase assertion in elorn_clocks). Setup keeps that edge, 2 ns after launch. Hold moves back to the midway
# edge before the launch, because the coincident clk_half edge never captures (Static Timing Analysis for Nanometer
# Designs, 9.4).
set_multicycle_path -hold 1 -end -through [get_pins {g_lane*.u_lane/bank_data*}] -to [get_clocks clk_half]

# pclk crossings
# pclk is asynchronous to the functional clocks. Every path between them ends in a two-flop synchronizer, or in held
# data that a synchronized toggle qualifies, so each path gets a 2 ns bound on its datapath and no hold check.
set functional [get_clocks {clk_smp clk_half clk_qtr}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to $functional
set_max_delay 2000 -ignore_clock_latency -from $functional -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $functional
set_false_path -hold -from $functional -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn reach only the clear pins of the reset synchronizers, so they get the same bound as a crossing.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

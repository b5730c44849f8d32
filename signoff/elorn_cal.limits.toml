# Elorn-CAL top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_64x64 = 0.8 }

[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_half", "clk_half_*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_qtr", "clk_qtr_*"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.040, 0.450]
against = "pin"

[[timing.port]]
name = "coef_*"
modes = ["func"]
output_ns = [-0.080, 0.900]
against = "pin"

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "pass_cycles_per_k_cubed"
value = "bench_pass_cycles / (bench_basis_terms * bench_basis_terms * bench_basis_terms)"
max = 512

# Outline: the lane row at 58% with plain channels, the south strip, and the SRAM row behind it (594.0 x 207.9 um)
[[goal]]
figure = "die_area_um2"
max = 124000

Mutant survivors at both levels
===============================

We ran the mutant check of both levels on the RTL as it stands, answered the
survivors with better tests where an input can reach them, and ran it again
with the same draw. Each run was

.. code-block:: sh

   signoff run signoff/elorn_lane.toml --only lock,design,bench,mutants -j 8
   signoff run signoff/elorn_cal.toml --only lock,design,bench,mutants -j 8

with the default seed, and once more with ``--seed 2`` after the changes.
Mutants that a proof showed to change no output are replaced and are not in
the counts.

==========  =======  ========  ========  ========  ========
Level       Draw     Bar       Before    After     Seed 2
==========  =======  ========  ========  ========  ========
elorn_lane  all      26 of 30  29 of 30  29 of 30  28 of 30
elorn_lane  control  14 of 20  16 of 20  16 of 20  17 of 20
elorn_cal   all      26 of 30  29 of 30  30 of 30  27 of 30
elorn_cal   control  14 of 20  20 of 20  20 of 20  17 of 20
==========  =======  ========  ========  ========  ========

Survivors before the changes::

   survivor 22 (all): rtl/elorn_lane_banks.sv:72: '~handoff[b][PSUM_W-1]' stuck at 1 ... u_banks.g_bank[9].step_up
   survivor 92 (control): rtl/elorn_lane.sv:85: rst_smp_n stuck at 1 as the condition of 'if (!rst_smp_n) begin', in the logic of stage_first
   survivor 103 (control): rtl/elorn_lane_partial_sums.sv:16: u_partial_sums.partial_sum[12] inverted (Yosys's $dff, pin Q, bit 12 of 26)
   survivor 104 (control): ... bit 11 of the value after 'partial_sum[b] <= PSUM_W'($signed(product[b]));' inverted (Yosys's $mux, pin Y)
   survivor 107 (control): rtl/elorn_lane_partial_sums.sv:16: u_partial_sums.partial_sum[7] inverted (Yosys's $dff, pin Q, bit 7 of 26)
   survivor 0 (all): rtl/elorn_lane_multiplier.sv:48: '~multiplier_bits[2*j+2] & multiplier_bits[2*j+1] & multiplier_bits[2*j]'
       stuck at 0, in the logic of g_lane[1].u_lane.u_products.g_row[1].g_column[2].g_multiply.u_multiplier.g_row[5].two

Top: a Booth digit in lane 1
----------------------------

Survivor 0 drops the doubled multiplicand of the top Booth digit in the
x·x² multiplier of lane 1. That digit is used only when x² rounds to 1536 or
more, which needs \|x\| ≥ 1774, and the workload's scenario never gets there.
The top testbench had no run with full-scale taps whose result it could
check, because only the model knows the coefficients for a given input.

The new run ``+test=lanes +seed=9`` checks the lanes against each other
instead. With FORGET_INV at 1.0, initialization leaves P = p0·I and each
lane's fold touches only its own block of P and its own coefficients, so
every lane computes its coefficients from its own banks by the same
operations. The run drives random full-scale taps in which sub-ADCs 3 to 7
repeat sub-ADCs 0 to 4, so lanes 1 and 4, 2 and 5, and 3 and 6 see the same
samples, neighbours and residuals. After the pass on block 1 their
coefficients must agree bit for bit, be finite, and not all be zero. With
survivor 0 switched on the run fails::

   error at 82005.5 ns: lane 1 coefficient 4 is bda93400, and bda91800 in lane 4 with the same banks
   BENCH FAIL

A copy of the RTL in which lane 4 also has wrap_next set fails the run in
the same way, in every coefficient of lanes 1 and 4::

   error at 82005.5 ns: lane 1 coefficient 0 is 3a530000, and baa88000 in lane 4 with the same banks

The new run simulates 82 µs. Run one after another on the current sources,
with other jobs on the machine, the nine top runs took 33.9 s against the
40 s limit, of which the new run took 2.8 s. The run report before the
change gave 28.4 s for the eight runs. The five lane runs took 4.2 s in the
sign-off run and 1.7 s on their own, against 10 s.

Lane: restart at a new group phase
----------------------------------

After a functional reset the top's divider restarts at an arbitrary clk_smp
phase, so group_start can come back at a different phase. The lane testbench
now has a restart that asserts both lane resets in mid-block, stops clk_qtr,
keeps the old group_start phase through a reset of 3 to 6 cycles and restarts
clk_qtr and group_start shifted by 1, 2 or 3 cycles. The random run does one
restart for each shift and the enable run one with enable toggling, and every
bank is checked after each. A copy of the lane that takes its group phase
from the first marker only and keeps it through reset passes the old
testbench and fails the new runs (random and enable, mismatches from the
first block after the first restart, with the hand-off phase assertion
removed so that the bank check itself shows it).

Survivors that no input reaches
-------------------------------

Every lane survivor is still there after the changes. In each case a
different output needs an input that the lane's port rules do not allow
(group_start exactly one cycle in four, and a new phase only after a reset),
or none exists.

Survivor 92 keeps stage_first out of reset. A phase marker that survives the
reset travels beside a valid bit that the reset has cleared, since
stage_valid keeps its reset. It reaches the last stage with an invalid
sample, where it can only restart the partial sum of a group that is dropped
anyway and load group_valid with 0, which is also what the reset left there.
The hand-off gate stays closed and handoff_valid stays low, so no bank and no
bank_data bit changes. Only the hand-off phase assertion in ``elorn_lane``
sees the early load, and mutants run without assertions. The new restart
runs pass with the mutant on.

Survivor 22 ties the sign term of the carry into the upper part of bank 9,
which is cov(2,2) = φ2·φ2 at K = 5. φ2 lies in 0 to 2047, so a four-sample
hand-off is at most 4 × 2047² < 2^25 and its sign bit is always 0, which is
the value the mutant forces. The partial sum can only go negative if
group_start stays low for eight or more cycles with enable high, which the
port rules exclude.

Survivors 103, 104 and 107 invert bits 12, 11 and 7 of the flattened partial
sums. These are bits of bank 0, cov(0,0), whose product is the constant
2^20, so the bits below 20 of that partial sum are always 0. An inverted
register output or select output flips the bit at each of the four writes of
a group, and the flips cancel, so the hand-off of every four-sample group is
exact. A group of odd length would show the flip, and the port rules exclude
it too.

The draw of ``--seed 2`` at the lane left five survivors of the same kinds.
Survivor 102 is survivor 92 again. Survivor 90 keeps stage_valid out of
reset instead, which leaves valid bits beside in-reset samples, but
stage_first is cleared, so no marker opens a group on them and group_valid,
which the reset cleared, is loaded afresh at the first new marker. Survivor
111 inverts bit 24 of the bank 0 partial sum, which the four adds of 2^20
never reach, so it cancels like the low bits. Survivor 2 ties the sign bit of
the bank 7 hand-off to 0. Bank 7 is cov(1,3) = x·φ3, and φ3 rounds x·φ2 with
φ2 ≥ 0, so it has the sign of x or is 0 and the product is never negative.
Survivor 26 forces bit 45 of bank 5, cov(1,1) = x², into its carry chain. A
group adds at most 2^24 to that bank, so reaching bit 45 takes more than 2^21
adds, and the longest block, 2^20 − 1 groups with one deferred pass, has
fewer.

The draw of ``--seed 2`` at the top left six survivors, which we have not
yet worked through. They are in the solver, the APB bridge and block
control, not in the lanes::

   survivor 17 (all): rtl/elorn_solver_stream.sv:69: u_solver.u_stream.write_address[7] stuck at 0
   survivor 27 (all): rtl/elorn_fma.sv:69: u_solver.u_exec.u_fma_first.exp_b[2] stuck at 0 in 'exp_b == 8'd0'
   survivor 30 (all): rtl/elorn_solver.sv:386: bit 1 of 'bank_index[0] ? ...' stuck at 1, in u_solver.u_work.write_mask
   survivor 90 (control): rtl/elorn_apb_bridge.sv:85: 'cfg_toggle_sync != cfg_ack' inverted, in u_apb_bridge.cfg_p_init
   survivor 93 (control): rtl/elorn_solver.sv:275: 'win_mem == 3'(macro)' stuck at 1, in u_solver.g_p[4].u_p.enable
   survivor 101 (control): rtl/elorn_block_ctrl.sv:106: u_block_ctrl.run_active stuck at 0 in '!cfg_run && run_active'

These six are the next work on the top testbench.

The bars pass at both levels before and after the changes, and with both
draws. The proofs did not settle the lane mutants above within their time,
so they stay listed as survivors. Gate-level runs and coverage were not part
of these runs.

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

The bars pass at both levels before and after the changes, and with both
draws. The proofs did not settle the lane mutants above within their time,
so they stay listed as survivors. Gate-level runs and coverage were not part
of these runs.

Top: the ``--seed 2`` draw
--------------------------

The draw of ``--seed 2`` at the top left six survivors, in the solver, the
APB bridge and block control. We ran it again on the current sources with

.. code-block:: sh

   signoff run signoff/elorn_cal.toml --only lock,design,bench,mutants -j 8 --seed 2

and got the same six::

   survivor 17 (all): rtl/elorn_solver_stream.sv:69: u_solver.u_stream.write_address[7] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 8)
   survivor 27 (all): rtl/elorn_fma.sv:69: u_solver.u_exec.u_fma_first.exp_b[2] stuck at 0 in 'exp_b == 8'd0'
   survivor 30 (all): rtl/elorn_solver.sv:386: bit 1 of 'bank_index[0] ? ...' stuck at 1 ... u_solver.u_work.write_mask (Yosys's $mux, pin B, bit 1 of 2)
   survivor 90 (control): rtl/elorn_apb_bridge.sv:85: 'cfg_toggle_sync != cfg_ack' inverted ... in the logic of u_apb_bridge.cfg_p_init
   survivor 93 (control): rtl/elorn_solver.sv:275: 'win_mem == 3'(macro)' stuck at 1, in the logic of u_solver.g_p[4].u_p.enable
   survivor 101 (control): rtl/elorn_block_ctrl.sv:106: u_block_ctrl.run_active stuck at 0 in '!cfg_run && run_active' ... leave_idle

Three of them are now caught by stronger checks in two existing runs, and
no input that the interface allows reaches the other three. Each new check
was first run on a scratch copy of the RTL with the mutant's change written
in by hand, and failed there.

=======  ========  ========  ========  ========
Seed     Draw      Bar       Before    After
=======  ========  ========  ========  ========
default  all       26 of 30  30 of 30  30 of 30
default  control   14 of 20  20 of 20  20 of 20
2        all       26 of 30  27 of 30  28 of 30
2        control   14 of 20  17 of 20  19 of 20
=======  ========  ========  ========  ========

The default draw's figures before the change are those of the section
above, and we ran it again afterwards with the same command without
``--seed``. After the change the seed 2 draw leaves survivors 17, 30 and
101, the three that no input reaches.

Window writes to one word address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 93 enables P macro 4 on every window access, so a window write to
any memory also writes macro 4 at the same word address. The registers run
wrote and read back each memory at its own random address, and those never
met. It now writes seven different values to one word address in memories 0
to 6, then reads all seven back. The faulty copy fails::

   error at 8749.8 ns: shared word address: memory 4 word 29 reads f56f7d4f4c191075, expected ff4e9a61c270bf15

P_INIT through presetn
~~~~~~~~~~~~~~~~~~~~~~

Survivor 90 inverts the handshake test for P_INIT alone on the functional
side, so that copy follows the APB side's held word whenever no transfer is
pending. The two agree after every transfer. They part only after presetn,
which clears the held word while the functional side keeps its
configuration, and only an initialization that starts before the next
configuration write can show it. Such an initialization exists: RUN set
again while the first initialization still runs is queued until it ends.

The registers run now ends with that sequence. P_INIT is set to 0.001, RUN is
set, cleared and set again 80 ns apart, so that no write replaces the one
before it in flight, and presetn follows while the first initialization is
still running. The second initialization must fill P with 0.001, and eight
diagonal elements are read back through the window during block 1. The run
also checks that the zero sets are the only bursts, that BLOCK_COUNT is 1,
and that clearing RUN in mid-block stops the sequence with no pass. The
faulty copy fails in every element read::

   error at 11809.8 ns: after the second initialization, P(0,0): memory 0 word 0 reads 0000000000000000, expected 000000003a83126f

Our first version wrote the three CTRL values back to back. The second and
third then met in flight, the functional side never saw RUN low, and the
faulty copy passed. The 80 ns gaps come from the 70 ns bound on a write
that waits for another.

An FMA operand just above the subnormal range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 27 ties bit 2 of operand b's exponent low in the zero test of the
first FMA pipe, so a b with an exponent field of exactly 4 reads as zero.
FORGET_INV reaches operand b directly from a register, and every run kept
it near 1. The lanes run now sets FORGET_INV to 1.25·2^-123 (exponent
field 4) and P_INIT to 1.5·2^100. Lane 0's fold scales every element of P
by FORGET_INV, which puts the diagonal at 1.875·2^-23 and keeps the blocks of
lanes 1 to 7 equal, so the run's twin-lane check still holds on the RTL. In
the faulty copy, with the change in the first pipe only, the elements that
this pipe scales become zero and the twin lanes part::

   error at 82005.5 ns: lane 3 coefficient 0 is b99e0700, and 00000000 in lane 6 with the same banks

Survivors that no input reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 17 holds bit 7 of the sweep's P write address at 0. At K = 5, P has
820 elements in 410 words over five macros, so the address runs from 0 to 82
and is cleared at every pass start. It never reaches 128. At K = 7 it reaches
159, and the mutant would matter there.

Survivor 30 is in the bank write mask, which Yosys reduces to two half
enables, and holds the high-half enable on. The bank reader writes the banks
in index order, the even bank into the low half of a word and the odd bank
into the high half. With the mutant each even bank is written into both
halves, and the odd bank overwrites the high half on the next write. NBANK is
20 at K = 5, so every word gets its odd bank, and the sequencer reads the bank
region only after the reader has gone idle. The window is refused while the
pass runs, so nothing reads a word between the two writes. The change we
first tried by hand, the low-half bit 1 held on, is caught by the workload in
7 of the 20 words of burst 1.

Survivor 101 drops the term that refuses a window access on the clk_half
edge where block control sees RUN cleared. It changes only an access that
reaches block control on exactly that edge while the sequence idles in
mid-block. The interface specification grants an access whenever no
initialization, release or pass is running or waiting, which holds on both
sides of that edge, so granting it there is within the specification, and
refusing it is a margin of the RTL's own. No test can ask for the refusal
without asking for more than the specification states. Both requests also
cross from pclk through their own synchronizers, so a testbench cannot
choose to put them on one clk_half edge.

Run time
~~~~~~~~

The registers run now simulates 13 µs instead of 7 µs, and the lanes run is
unchanged at 82 µs, so the benches keep their nine runs. Run one after
another on this machine with other jobs running, the nine top runs took
28.1 s of CPU time against the 40 s limit, of which the workload took 15.0 s
and the registers run 0.3 s. Inside the sign-off runs, with two of them and
other jobs sharing the machine, the nine runs took 35.8 s of CPU time after
the change and 37.0 s before it, so the difference is lost in the load.

Release 1.1 sources
~~~~~~~~~~~~~~~~~~~

``make function-cal`` on the sources of ``be8e62c`` (``build/check/cal-function``) passes its mutants check with
30 of 30 in the whole draw and 18 of 20 in the control draw, one of them proved equivalent (91). The new register
divided_open shifts the draw's numbering by one, and two control mutants survive:

.. code-block:: text

   survivor 107 (control): rtl/elorn_clocks.sv:218: u_clocks.divided_open is never reset
   survivor 110 (control): rtl/elorn_lane.sv:85: g_lane[0].u_lane.rst_smp_n stuck at 1 as the condition of 'if (!rst_smp_n) begin', in the logic of g_lane[0].u_lane.stage_first

Survivor 110 is the one listed as 109 before divided_open was added. While rst_smp_n is low, group_start is low
too, so the group-phase pipeline fills with zeros during any reset of two or more cycles, and the stale bits that a
short reset leaves can only raise handoff_load while group_valid and handoff_valid are still held at 0, so no bank
takes a sum from them.

Survivor 107 removes divided_open's clear by scan_mode and keeps its synchronous clear from smp_run_n. scan_mode
also clears smp_run_n, so the copy's divided_open falls on the first tclk edge of shift mode instead of at the rise
of scan_mode, and it can differ only on that one edge. The clocks are stopped when scan_mode rises (*Elorn-CAL
interface*, Into and out of shift mode), every register shifts on that edge, and shift mode may change any memory
word, so a memory written on that edge is within the specification. When scan_mode falls, the copy's divided_open
is cleared on the first clk_smp edge, four edges before edge 0, as the original's is. We found no test that can ask
for the difference, and both stay listed (``signoff/pending`` function_1_1).

``make function-cal`` on the sources of ``24d5ada`` (answers to pclk kept through the functional reset, design
review F18) passes its mutants check with 29 of 30 in the whole draw and 18 of 20 in the control draw (one proved
equivalent), with lines at 97.97% and branches at 95.37%. Survivors 107 and 110 are those above, and one new mutant
survives the bench:

.. code-block:: text

   survivor 21 (all): rtl/elorn_sync2.sv:12: u_apb_bridge.u_sync_ready.q stuck at 1

With READY held high on the functional side, handshake_clear never clears the answers to pclk, so they keep their
values through every reset. That is the behaviour while the APB side may still take them, and it cannot be told
apart at the ports in a two-state simulation, where the answers start at a defined value. The clear exists so that
the answers are defined after power-up. The four-state check therefore now writes and reads a window word once READY
is up after reset and after shift mode: ``scripts/xcheck/run.sh --rtl`` passes on the sources and fails on a copy
with the mutation, whose window write never ends because win_response stays unknown::

   xcheck elorn_cal rtl /tmp/mut21: ... (reset_shift: window command 2 after reset: pready 0, pslverr 0, ...) FAIL

signoff's mutants check runs only the bench, so survivor 21 stays in its list and in ``signoff/pending``
function_1_1.

``make function-cal`` on the sources of ``358c11c`` (the configuration request after a functional reset, the
snapshot started only once READY is seen high, and the answers also cleared during the APB side's reset) passes its
mutants check with 29 of 30 in the whole draw and 19 of 20 in the control draw (one proved equivalent), with lines
at 98.44% and branches at 96.54% (``build/check/cal-function``). The control draw's numbering moved by one again:

.. code-block:: text

   survivor 21 (all): rtl/elorn_sync2.sv:12: u_apb_bridge.u_sync_ready.q stuck at 1
   survivor 108 (control): rtl/elorn_clocks.sv:229: u_clocks.divided_open is never reset

Survivor 108 is the former 107, divided_open's clear by scan_mode removed, for the reason given above. The former
survivor 110 (lane 0's rst_smp_n in the group-phase pipeline) is not in this draw's survivors.

Survivor 21 passed the four-state check once the answers were also cleared while the APB side is in reset, since
that check released presetn and rst_n together, and the APB side's reset then lasted past the first clk_half edges
and defined the answers without handshake_clear. The check now releases presetn 60 ns ahead of rst_n, so the APB
side is out of reset before clk_half runs. The sources pass and the mutated copy fails::

   xcheck elorn_cal rtl /tmp/mut21: build 1.7 s, reset_shift 1068 cycles 1.5 s (reset_shift: window command 2 after
   reset: pready 0, pslverr 0, ...), init 4045 cycles 1.3 s (init: zero-set burst: 0 words in 4045 clk_smp cycles,
   ID 00010805, ...) FAIL

In a two-state simulation the mutant still cannot be told apart at the ports: without handshake_clear the answers
keep their values through every reset, a configuration word that arrives during the reset is held over instead of
being dropped, and the whole configuration is sent again at READY as before. It stays listed in
``signoff/pending`` function_1_1, caught only by the four-state check.

``make function-cal`` on the sources of ``44e8f65`` (the configuration request taken as a level, and zeros in
STATUS bits 0 to 2 and the counters from READY's rise until the first snapshot after it, design review F20 and F21)
passes its mutants check with 29 of 30 in the whole draw and 18 of 20 in the control draw (one proved equivalent),
with lines at 98.45% and branches at 96.56% (``build/check/cal-function``). Survivors 21 and 108 are those above,
and one new one survives:

.. code-block:: text

   survivor 94 (control): rtl/elorn_apb.sv:282: u_apb.cfg_free stuck at 1 in 'cfg_wanted_sync && cfg_free',
   in the logic of u_apb.cfg_resend

With cfg_free held at 1 the APB side marks the configuration stale again while the word sent at READY is still in
flight and cfg_wanted is still high at pclk, so after that word's acknowledge it sends the configuration once more.
The second word is the same as the first, or carries a write made in between, which would have been sent anyway,
and the functional side takes it without any change. A write made while it is in flight waits for its acknowledge,
which the interface specification allows for any write that meets a transfer in flight (at most 70 ns from the end
of its access). We found no port behaviour that the specification fixes and the mutant changes, so it is listed in
``signoff/pending`` function_1_1. cfg_free is there so that a resend is one transfer, not for function.

Elorn-CAL specification
=======================

Elorn-CAL estimates the static nonlinearity and the interleave mismatch
(offset, gain and timing skew) of one channel of an eight-way interleaved
8 GS/s ADC. Each of the eight sub-ADCs delivers a 12-bit sample per clk_smp
cycle, together with the 12-bit residual that the correction datapath leaves
after applying the coefficients in force. Every sample is expanded into K
basis terms, and the lane that serves the sub-ADC accumulates the products of
the terms with each other and with the residual. Once per block an FP32
recursive least-squares solver folds the eight lanes' sums into one joint
estimate of 8K coefficients and sends it back to the correction datapath. The
converter has two channels, and each gets its own Elorn-CAL.

The block is hardened in ASAP7 on two levels. ``elorn_lane`` is placed eight
times, once per sub-ADC. The top, ``elorn_cal``, holds the taps, clocks and
resets, block control, the solver with its seven SRAMs, the coefficient port
and the APB registers. Ports and registers, and the outcome wherever requests
meet on one address or resource, are specified in *Elorn-CAL interface*. This
document covers the function, the arithmetic, the floorplan and clocking, and
the budgets behind them.

Every rule below holds for K from 5 to 7. K is 5 in this build. It was chosen
from the first ASAP7 synthesis of the lane, which gave 31,386 cells at K = 5,
43,710 at K = 6 and 57,191 at K = 7, because K = 5 comes nearest the planned
24,000 cells per lane and 210,000 in all.

================================  ============  =======  =======  =======
Quantity                          Rule          K = 5    K = 6    K = 7
================================  ============  =======  =======  =======
Coefficients, N                   8K            40       48       56
Covariance banks per lane, NCOV   K(K + 1)/2    15       21       28
Banks per lane, NBANK             K(K + 3)/2    20       27       35
Multipliers per lane              see below     16       23       31
Pass bound, clk_half cycles       512 K³        64,000   110,592  175,616
================================  ============  =======  =======  =======

Lane
----

A lane takes one sample per clk_smp cycle and never stalls. The sample,
residual and both neighbour samples come from the top's fan-out registers and
are taken by the lane's input register. Terms and products are formed on
clk_smp, the products of four consecutive sample indices (a group) are summed
on clk_smp, and each group sum is added into its bank on clk_qtr.

============  ==============================================================
Stage         Work
============  ==============================================================
input         Sample, residual and both neighbours, with one extra cycle of
              history for the wrap-around.
terms         The K terms below, each rounded and saturated to 12 bits
              signed, delayed to line up with x³.
products      NCOV covariance products φ_i·φ_j (i ≤ j) and K correlation
              products φ_i·e, 24 bits signed, two clk_smp stages each.
              Products with the offset term are shifts.
partial sums  26-bit sum of the four products of a group. The add and its
              first-sample select fit in one clk_smp cycle.
hand-off      The finished sum is copied on the first sample of the next
              group. The register changes two clk_smp cycles before and two
              after each clk_qtr edge.
banks         48-bit banks on clk_qtr in two sets. One accumulates the
              current block, the other holds the last finished block until
              the top has read it.
read-out      bank_sel picks a bank of the idle set, and bank_data is
              registered on clk_qtr.
============  ==============================================================

The hand-off load comes LANE_HANDOFF_DEPTH clk_smp cycles (8) after the input
register. The top places group_start so that every load lands two clk_smp
cycles before a clk_qtr rising edge.

A lane has a multiplier for every covariance and correlation product outside
the offset row, and one for each of x², x³, d·x and x⁴ that K requires. At
K = 5 that is 10 + 4 + 2 = 16.

Basis terms
~~~~~~~~~~~

All terms are two's complement in −2048 to 2047. We write sat12(v) for the
clamp to that range and rnd(v, s) = (v + 2^(s−1)) >> s, an arithmetic shift
that rounds half up. The residual e is used as it arrives.

=====  ======================  ================================  ==========
Index  Term                    Value                             Present at
=====  ======================  ================================  ==========
0      offset                  1024                              every K
1      gain                    x                                 every K
2      second order            sat12(rnd(x·x, 11))               every K
3      third order             sat12(rnd(φ2·x, 11))              every K
4      skew derivative, d      sat12(rnd(x_next − x_prev, 1))    every K
5      derivative by sample    sat12(rnd(d·x, 11))               K = 6, 7
6      fourth order            sat12(rnd(φ2·φ2, 11))             K = 7
=====  ======================  ================================  ==========

The clamp matters at full scale. With x_next = 2047 and x_prev = −2048 the
derivative rounds to 2048, and x = −2048 gives a square of 2048. Both are
clamped to 2047 and would otherwise wrap to −2048.

Neighbours
~~~~~~~~~~

The sample after x7(n) in time is x0(n + 1). For sub-ADC i at index n the
previous neighbour is x(i−1)(n), or x7(n − 1) for lane 0, and the next
neighbour is x(i+1)(n), or x0(n + 1) for lane 7. Every lane delays its own
sample, residual and both neighbours by one cycle. The strap ``wrap_prev``,
tied high on lane 0 only, takes the previous neighbour from a second delay,
and ``wrap_next``, tied high on lane 7 only, takes the next neighbour
undelayed. All eight lanes then form the terms of one sample index in the same
cycle, and the eight copies stay one hardened block.

Bank order
~~~~~~~~~~

The covariance product of terms i ≤ j goes to bank idx(i, j) =
i·K − i(i − 1)/2 + (j − i), which is the upper triangle row by row. The
correlation product of term i goes to bank NCOV + i, and bank_sel is the bank
index. At K = 5:

=====  =====  ===  ===  ===  ===  =====
Row i  j = 0  1    2    3    4    φ_i·e
=====  =====  ===  ===  ===  ===  =====
0      0      1    2    3    4    15
1             5    6    7    8    16
2                  9    10   11   17
3                       12   13   18
4                            14   19
=====  =====  ===  ===  ===  ===  =====

Widths
~~~~~~

Every term and the residual lie in −2048 to 2047, so a product has a magnitude
of at most 2048² = 2^22. That value occurs (x = −2048 squared) and needs 24
bits signed.

Four products sum to at most 2^24 in magnitude. A 25-bit signed register stops
at 2^24 − 1, and four samples of −2048 in a row reach exactly 2^24 in the x·x
bank, so partial sums are 26 bits.

A bank adds one group sum per clk_qtr cycle. We size it from the partial-sum
width (2^25 per add) rather than the exact 2^24, so that its margin does not
depend on the term scaling. A bank accumulates longest at K = 7:

===============================================================  ===========
Part of the longest block                                        clk_qtr
===============================================================  ===========
Largest BLOCK_LEN (20 bits)                                      1,048,575
Deferral while a pass finishes, at most one pass (512 K³ / 2)    87,808
Largest COEF_LATENCY                                             255
Burst of 4K words, request, window hold-off and swap hand-over   under 150
Total                                                            under
                                                                 1,136,800
===============================================================  ===========

1,136,800 adds of at most 2^25 stay below 0.55 × 2^46, so 47 bits signed hold
the worst case. The 48-bit bank holds 2^22 sums at the 26-bit limit, about
3.7 times the worst count, and twice that with the exact bound.

Swap and read-out
~~~~~~~~~~~~~~~~~

bank_swap is a one-cycle clk_qtr pulse from the top. At the clk_qtr edge that
samples it high, the accumulating set becomes the held set as it stood before
that edge, and the add on that same edge is the first add of the new block,
which replaces instead of adding. A block is therefore the adds from one swap
edge up to the clk_qtr edge before the next swap edge. The held set is stable
until the next swap. A held set whose block had no valid add reads 0 in every
bank, and a bank_sel of NBANK or more reads 0. bank_data loaded at clk_qtr edge
t + 1 is the held bank that bank_sel selected at edge t. rst_qtr_n clears
bank_data and marks both sets empty.

========================================  ===  =====  ========  ======
Lane port                                 Dir  Width  Clock     Edge
========================================  ===  =====  ========  ======
clk_smp, clk_qtr                          in   1      clocks    south
rst_smp_n, enable, group_start            in   1      clk_smp   south
sample, residual, sample_prev,            in   12     clk_smp   south
sample_next
wrap_prev, wrap_next                      in   1      tied      south
rst_qtr_n, bank_swap                      in   1      clk_qtr   north
bank_sel                                  in   6      clk_qtr   north
bank_data                                 out  48     clk_qtr   north
scan_en                                   in   1      tclk      south
scan_in, scan_out                         in,  2      tclk      south
                                          out
========================================  ===  =====  ========  ======

Enable and clock gates
~~~~~~~~~~~~~~~~~~~~~~

A group counts only when all four of its samples were taken with enable high,
rst_smp_n stayed high from the capture of its first sample up to its add, and
rst_qtr_n is high at the add edge. A bank adds only a hand-off value whose
valid bit is set, and the first valid add after a swap replaces the bank
instead of adding to it.

Clock gates sit on the hand-off registers (one load in four cycles), on the
idle bank set and on the sample path while enable is low. The valid bits, the
group phase and the read-out stay outside the gates with their resets. When
enable falls the valid bits clear and the pipeline drains, so a frozen
hand-off value is never added twice. Reset also opens the gates, so every
gated register sees its synchronous reset.

Top
---

=================  =================  ========  ================================
Unit               Module             Clock     Contents
=================  =================  ========  ================================
clocks and resets  elorn_clocks       clk_smp   Shift-mode clock muxes, a
                                                phase counter with the divide
                                                by 2 and by 4 registers beside
                                                it, the reset synchronizers, the
                                                per-domain resets, and one
                                                rst_smp_n and group_start
                                                register per lane.
taps               elorn_taps         clk_smp   Falling-edge tap registers, a
                                                rising-edge fan-out register
                                                beside each that drives its own
                                                lane and both neighbours, and
                                                one enable register per lane.
block control      elorn_block_ctrl   clk_qtr   Block counter, bank_swap,
                                                release and pass start,
                                                deferral count.
solver             elorn_solver       clk_half  Bank reader and bank_sel,
                                                conversion to FP32, sequencer,
                                                two FMA pipes, the inverse
                                                square-root seed, the seven
                                                memories.
coefficient port   elorn_coef_port    clk_half  Output registers beside the
                                                pins, clk_half_out, the
                                                coef_valid force-low.
APB registers      elorn_apb          pclk      Configuration, status and
                                                counters, memory window.
=================  =================  ========  ================================

Blocks, passes and release
--------------------------

A block is the stretch of samples between two bank swaps. Block control counts
clk_qtr cycles and takes BLOCK_LEN at the start of each block. When the count
reaches BLOCK_LEN there are three cases:

* No pass has run since initialization (block 1). bank_swap goes to all eight
  lanes in one clk_qtr cycle, and a pass starts on the set that has just
  become idle.
* A pass has finished since the last swap. Its coefficients are released,
  which means the solver streams the 4K words to the coefficient port and
  copies them into the applied slot of the next block. COEF_LATENCY clk_qtr
  cycles after the last word, block control requests the swap, and the next
  pass starts on the block that has just ended.
* The pass is still running. The swap is deferred and DEFER_COUNT counts it.
  The release and the swap follow as soon as the pass ends.

The running block keeps accumulating until its swap, so no sum is lost, and
because coefficients change only at a swap every block is taken under exactly
one applied set. The correction datapath must apply a new set from the first
sample of the next block, and COEF_LATENCY is programmed to its latency. The
exact sample, counted from the clk_half_out edge that loads the last word, is
given in *Elorn-CAL interface*.

Initialization runs when CTRL.RUN is set, and again after every functional
reset while RUN is set. The solver sets P = p0·I and c = 0 and clears both
applied slots, and the coefficient port sends the all-zero set, which counts as
a release, so block 1 starts at the boundary that its last word fixes. A
correction datapath that kept its old coefficients through our reset would
otherwise leave residuals that the solver reads as taken under zero.

Blocks and passes are pipelined, so pass n folds block n while block n + 1 is
taken. Block n + 1 runs under the set from pass n − 1, but pass n needs the
set of block n. The solver therefore keeps two applied slots in the gain
memory, and pass n uses the slot of block n. Blocks 1 and 2 use slot 0, and
each release writes the other slot, so from block 2 on block n uses slot
n mod 2. Only a window preload of a slot shows which one a block uses.

The forgetting factor and leak are taken at the start of a pass, P_INIT at the
start of an initialization, and BLOCK_LEN at the start of a block. A granted
memory-window access holds off the start of a pass, and an access that finds a
pass, an initialization or a release running ends with PSLVERR.

Pass time
~~~~~~~~~

The sweep of P is the largest part of a pass. Each lane updates the
N(N + 1)/2 stored elements with K multiply-adds each, which at K = 5 is 4,100
per lane and 32,800 per pass, or 16,400 cycles on two pipes. The G rows (N·K²
per lane), the coefficient update (N·K), the copy of U, the bank reads and the
inner K × K solve come on top. The inner solve is a chain of dependent
operations through the 5-cycle FMA pipes, so it costs far more than its
operation count. The workload run of the top-level testbench measures 39,880
clk_half cycles at K = 5 on the ports. At K = 6 the solver's schedule comes to
about 60,000, of which about 17,800 are the inner solve.

The bound used everywhere, including the bank width, is 512 K³ clk_half cycles
(64,000 at K = 5). The sweep grows as 8K · N²/2 = 256 K³ multiply-adds, so the
bound is four times its pipe time, and both scale with K³.

The top-level testbench measures the pass on the ports. Its workload uses a
block shorter than a pass, so each swap waits for the pass and releases its
coefficients, and ``FIGURE pass_cycles`` is the clk_half count from one
coef_valid burst to the next. ``FIGURE basis_terms`` reports K from the ID
register. The goal is pass_cycles ≤ 512 K³.

Solver update
-------------

Let P be the N × N inverse covariance and c the current estimate. For lane l,
E_l selects its K coefficients (b = lK), R and r are the covariance and
correlation sums read from its banks, and c_a is the set that was in force
while the block was taken.

The residual already contains c_a, so r = R(c* − c_a) for the true
coefficients c*. The update needs the correlation that c itself would leave,

   v = r + R(c_a − c).

Forming v from r alone counts c_a twice, and the estimate settles at half the
true value.

One pass folds the eight lanes in order. For lane l:

1. Read the NBANK banks and convert them to FP32.
2. Copy U = P·E_l (the lane's K columns of P) into the gain memory. Its own
   K × K block is U_ll. For lane 0 the forgetting factor is applied here and in
   the sweep.
3. Form v, then add LEAK to every diagonal element of R.
4. Factor R = L·Lᵀ. A pivot at or below zero leaves a zero column. Form
   T = I + Lᵀ·U_ll·L, which is symmetric and positive definite whatever R is,
   invert it, and form M = L·T⁻¹·Lᵀ.
5. w = v − M·U_ll·v.
6. Sweep P ← P − U·M·Uᵀ over the stored triangle, and update c ← c + U·w.

This is the fold of E_l·R·E_lᵀ into the information matrix P⁻¹ by the matrix
inversion lemma, written with the Cholesky factor so that the inner matrix is
symmetric. A rank-deficient R, for example a term that stayed zero for a whole
block, gives zero columns of L and leaves P unchanged in those directions.

Leak and the limits of P_INIT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write Ω = P⁻¹, λ for the forgetting factor (FORGET_INV holds 1/λ), δ for LEAK
and p0 for P_INIT. One pass in exact arithmetic gives

   Ω' = λ·Ω + B + δ·I,

where B, the block-diagonal matrix of the eight lanes' R, is positive
semidefinite. Initialization sets Ω = I/p0. If Ω ⪰ I/p0 before a pass, then
Ω' ⪰ (λ/p0 + δ)·I, which is at least I/p0 whenever

   δ ≥ (1 − λ)/p0.

By induction P ⪯ p0·I after every pass, so no element of P exceeds p0 in
magnitude. Inside a pass, after lane 0 has applied the forgetting factor, P
may reach p0/λ. A smaller leak gives P ⪯ ((1 − λ)/δ)·I by the same argument,
which is a weaker bound than p0.

Without the leak, an idle input (B = 0) multiplies P by 1/λ in every pass.
With 1 − λ = 2^−10 and p0 = 2^−20, P would overflow FP32 after about 105,000
passes, about 8 s of idle input at the measured pass time of 80 µs, and the
first data after the idle time would get an enormous gain. With
δ = (1 − λ)/p0 an idle input holds P at p0. The model's self-test runs 12 idle
passes with FORGET_INV = 1 + 2^−4 and P_INIT = 2^−20. With the rule every
diagonal element of P stays exactly at P_INIT, and without the leak it grows to
2.07 P_INIT.

P_INIT also has a maximum. The first sweep forms P − U·M·Uᵀ, about 1/R, from
two terms near p0, so FP32 loses about log2(p0·R) of its 24 bits. A covariance
bank reaches at most 2^24 per clk_qtr cycle, so R stays below
2^24·BLOCK_LEN, and we require

   P_INIT · BLOCK_LEN ≤ 2^−8,

which keeps the error of the first update near 2^−8 of its value even at full
scale. At the reset BLOCK_LEN of 4096 this gives P_INIT ≤ 2^−20, which is the
reset value of P_INIT. The prior weight 1/p0 is then about 2^−14 of R for a
full-scale input, and the leak rule asks for δ ≥ 2^20·(1 − λ), which is
smaller still. The model's self-test checks the rule at K = 6 with blocks of
64 groups. Two passes at P_INIT = 2^−14 stay within 2% of the float64
reference, and the same passes at P_INIT = 1.0 do not. An error in P only
slows the loop, because its fixed point is c* whatever P is, but a P that
loses its definiteness can turn the loop away from c*.

Solver arithmetic
-----------------

The solver computes in IEEE 754 binary32 with the rules below, and the model
(model/solver.py) follows them bit for bit. The RTL must give exactly the
model's words.

================  ==========================================================
Operation         Result
================  ==========================================================
fma(a, b, c)      The exact a·b + c, rounded once to 24 significant bits,
                  nearest even, with unbounded exponent. A rounded magnitude
                  below 2^−126 gives +0, so tininess is judged after
                  rounding. A rounded magnitude of 2^128 or more gives ±Inf.
                  An exact zero gives +0, whatever the operands' signs.
subnormal input   Read as zero, whatever its sign.
NaN               A NaN operand, Inf times zero (a subnormal counts as zero)
                  and the sum of opposite infinities give 0x7FC00000.
infinity          An infinite product plus a finite addend gives the
                  product's infinity. A finite product plus an infinite
                  addend gives the addend.
mul(a, b)         fma(a, b, +0).
neg(x)            The sign bit flipped, exactly, outside the pipes.
cvt(v)            The signed 48-bit bank value rounded to nearest even. It is
                  exact up to 2^24 and cannot overflow.
rsqrt(a)          For a positive normal a (sign clear, exponent field 1 to
                  254): h = mul(a, 0.5), y = seed(a), then twice
                  t = mul(y, y), t = fma(neg(h), t, 1.5), y = mul(y, t).
================  ==========================================================

The seed takes a positive normal a with biased exponent e and fraction f. Let
q be 1 when e is even (an odd unbiased exponent, which puts the mantissa in
[2, 4)) and 0 otherwise. The table index is q followed by the top six bits of
f. The entry for interval i is the integer nearest 256/√m, where m is the
interval's midpoint 1 + (2i + 1)/128, doubled when q is 1. No entry falls
halfway, and every entry lies in 128 to 255. The seed's fraction is the entry
without its leading one, its biased exponent is (379 − e + q)/2, and its sign
is positive. scripts/gen_rsqrt_seed.py generates the table.

A sum Σ A_k·B_k over an ordered range means acc = mul(A_first, B_first), then
acc = fma(A_k, B_k, acc) for the rest in increasing k, and a sum of one term
is its mul. An accumulation that starts from a stated value X means acc = X
followed by fma for every term in order. Only the chain that forms one value
is fixed, so independent values (the rows of the sweep, the columns of W) may
be formed in any order. R, T and Ti keep their upper triangle and M its lower
one, and a read of the other triangle takes the mirror. Uq is read from the
gain memory copy of the lane's own rows, so it is exactly symmetric too.

For lane l = 0 to 7, with b = lK and s = FORGET_INV for lane 0 only:

**S1.** R(i, j) = cvt(bank[idx(i, j)]) for i ≤ j, and
r(i) = cvt(bank[NCOV + i]).

**S2.** U(j, k) = P(j, b + k) for j < N and k < K, or mul(P(j, b + k), s) for
lane 0. Uq(k, m) = U(b + k, m).

**S3.** d(k) = fma(c[b + k], −1.0, c_a[b + k]). v(i) starts at r(i) and takes
fma(R(i, k), d(k), v(i)) for k = 0 to K − 1. Then R(i, i) = fma(LEAK, 1.0,
R(i, i)) for every i. Here c already holds the updates of lanes 0 to l − 1 of
the same pass, since every sweep updates all N coefficients, and c_a is the
slot of the block being folded, which does not change during the pass.

**S4.** Cholesky of R, column by column for j = 0 to K − 1::

   a = R(j,j);  for k = 0..j-1:  a = fma(neg(L(j,k)), L(j,k), a)
   if a is a positive normal:
       y(j) = rsqrt(a);  L(j,j) = mul(a, y(j))
       for i = j+1..K-1:
           t = R(j,i);  for k = 0..j-1:  t = fma(neg(L(i,k)), L(j,k), t)
           L(i,j) = mul(t, y(j))
   else:
       y(j) = +0;  L(i,j) = +0 for i = j..K-1

Then, in this order::

   W(k,m)  = sum over p = m..K-1 of Uq(k,p)·L(p,m)              k, m < K
   T(i,j)  = acc from (1.0 if i = j, else +0), fma(L(k,i), W(k,j), acc)
             for k = i..K-1                                       i <= j
   C, z    = Cholesky of T as above, z(j) its y(j)
   Z(j,j)  = z(j)
   Z(i,j)  = mul(neg(z(i)), acc), acc = mul(C(i,j), Z(j,j)), then
             fma(C(i,k), Z(k,j), acc) for k = j+1..i-1            i > j
   Ti(i,j) = sum over k = j..K-1 of Z(k,i)·Z(k,j)                 i <= j
   Y(i,m)  = sum over k = 0..i of L(i,k)·Ti(k,m)                  m < K
   M(i,j)  = sum over m = 0..j of Y(i,m)·L(j,m)                   j <= i

A failed pivot zeroes its column of C and its z, and the rows of Z below it
come out as +0.

**S5.** g(k) = Σ_{m<K} Uq(k, m)·v(m), h(i) = Σ_{k<K} M(i, k)·g(k), and
w(i) = fma(h(i), −1.0, v(i)).

**S6.** For every row i < N, G(i, k) = Σ_{m<K} U(i, m)·M(m, k). For j = i to
N − 1, p = P(i, j), or mul(P(i, j), s) for lane 0, takes fma(neg(G(i, k)),
U(j, k), p) for k = 0 to K − 1 and is written back. c[i] starts from its own
value and takes fma(U(i, k), w(k), acc) for k = 0 to K − 1.

Lane 0 multiplies by FORGET_INV even when it is 1.0. That is exact, except
that it turns −0 and subnormal words, which only a window write can leave in
P, into +0. Initialization writes the P_INIT word unchanged to the diagonal of
P and +0 everywhere else in P, c and both slots. A release streams c as it
stands, and the next block's slot receives exactly the streamed words.

Memory maps
-----------

All memories are on clk_half and sit behind wrappers. The five P macros and
the gain memory are single-port 256x64 macros. The work memory is the 64x64
register file, with its read and write ports both on clk_half. A value v of a
region lies in word base + v/2, in bits 31:0 for even v and 63:32 for odd v.

P holds its upper triangle row by row. Element (i, j), i ≤ j, has index
e = i·N − i(i − 1)/2 + (j − i) and lies in word e >> 1, which is at address
(e >> 1) div 5 of macro (e >> 1) mod 5. Spreading consecutive words over the
five macros lets the sweep read and write them in parallel. Above the triangle,
macro p0 holds Ti, the inverse of T, while M is formed. Ti(i, j), i ≤ j, is at
address ⌈P_WORDS/5⌉ + idx(i, j), one value per word in bits 31:0 with bits
63:32 zero, since the macro has no write mask. The P ports are idle during the
inner solve.

The gain memory holds U with U(j, k) at word k·N/2 + j/2, then applied slot s
at N·K/2 + s·N/2, paired like the coefficients.

The work memory holds c[2a] and c[2a + 1] in word a for a < 4K, with
c[lK + k] lane l's term k. The bank area follows with NBANK values. R(i, j)
is at value idx(i, j) and is replaced in place by L(j, i), and r(i) is at
value NCOV + i and is replaced by v(i) and then w(i). The inner area follows
with NCOV values, where T(i, j) is at value idx(i, j) and is replaced in place
by C(j, i), then Z(j, i), then M(j, i).

=====================================  ========  =====  =====  =====
Words                                  Capacity  K = 5  K = 6  K = 7
=====================================  ========  =====  =====  =====
P elements, N(N + 1)/2                           820    1,176  1,596
P words over the five macros           1,280     410    588    798
Fullest P macro                        256       82     118    160
Macro p0 with Ti (NCOV words)          256       97     139    188
Gain, U (N·K/2)                                  100    144    196
Gain, two applied slots (N)                      40     48     56
Gain total                             256       140    192    252
Work, coefficients (4K)                          20     24     28
Work, bank area                                  10     14     18
Work, inner area                                 8      11     14
Work total                             64        38     49     60
=====================================  ========  =====  =====  =====

Ti cannot follow the two slots in the gain memory, which would need 280 words
there at K = 7.

Clocks, modes and resets
------------------------

============  ==========================  ======  ================================
Clock         Source                      Period  Runs
============  ==========================  ======  ================================
clk_smp       port, south edge centre     1.0 ns  Lane sample path, taps, fan-out,
                                                  divider. High time 45% to 55%.
clk_half      divide by 2 in the top      2.0 ns  Solver, memories, coefficient
                                                  port.
clk_qtr       divide by 4 in the top      4.0 ns  Lane banks, block control.
clk_half_out  generated on the port       2.0 ns  Reference of the coefficient
                                                  port.
pclk          port, north edge            10 ns   APB registers, asynchronous.
tclk          port, north edge            10 ns   Every register in shift mode.
============  ==========================  ======  ================================

The three functional clocks are synchronous. After the reset synchronizer
releases and the two retiming registers behind it follow, clk_half and clk_qtr
both rise on the next clk_smp edge and then on every second and fourth edge,
so all three rise together on every fourth clk_smp edge. No path between them
is false.

The falling-edge tap capture depends on the clk_smp duty cycle, so its high
time is specified as 45% to 55% of the period. The SDC adds the 50 ps of
duty-cycle error to the uncertainty of every path between the two edges of
clk_smp, so hold is checked at the latest falling edge (550 ps) and setup at
the earliest (450 ps).

In ``func`` mode scan_mode and scan_en are low. In ``shift`` mode both are
high, tclk is muxed onto every tree and the dividers are bypassed. scan_mode
changes only while clk_smp, tclk and pclk are stopped low, because plain muxes
on scan_mode switch every tree, pclk's included, and its fall also releases
both reset synchronizers.

Resets
~~~~~~

rst_n resets the three functional clocks. It is asserted asynchronously and
released through a synchronizer on clk_smp. Two further clk_smp registers
retime the synchronizer's output, whose fall is asynchronous. Only the second
reaches the divider and the clk_smp control registers, which start the divider
and group_start on one edge, so the first has a whole cycle to settle. presetn resets the APB domain alone through its own
synchronizer on pclk. Every other register takes its reset synchronously,
since the kit's scan flops have no asynchronous clear. The two synchronizers
are kept off the scan chains and are held in reset by scan_mode. The lanes get
rst_smp_n and rst_qtr_n, registered in their own domains. Datapath registers
that a valid bit covers have no reset.

Each side sees the other's reset through a synchronized alive flag (func_alive
from the functional side, its counterpart from pclk). While the far side is in
reset a side ignores the handshake toggles and takes the toggle as it stands
when the reset ends, so a reset of one domain alone never makes or replays a
transfer. No port accepts a transfer while the logic behind it is in
reset.

The functional reset leaves alone the answers that go back to pclk (the
configuration acknowledge, the window answer and the snapshot, each with its
data), because the APB side takes them until READY has fallen there, 2 to 3
pclk cycles after func_alive. The APB side returns READY through another
synchronizer, and the answers take their reset values only while that copy is
low, in a window from 40 to 47 clk_smp cycles into the restart
(handshake_clear), or while the APB side is in reset. The window opens when a
READY rise still in flight at the reset has long fallen again at pclk, and it
shuts 15 cycles before func_alive rises, so a cleared window answer reaches
pclk before READY lets a window access start. A snapshot starts only when the
last one has been acknowledged and the returned READY is high, so after a
clear the APB side has followed the cleared toggle first. That first snapshot
reaches pclk 2 to 3 pclk cycles after READY, and until it arrives the APB side
reads zeros in place of STATUS bits 0 to 2 and the counters rather than its
snapshot from before the reset (snap_current).

If pclk is stopped through the reset, the APB side never sees READY low, and
nothing is cleared. For that case the functional side sets a request flag
(cfg_wanted) at every reset and clears it when it takes a configuration word.
The flag reaches pclk through a synchronizer, and the APB side sends the whole
configuration whenever the flag is high there and no word is in flight. The
request is a level, so a stop of pclk cannot lose it, even when a second reset
comes while pclk is stopped on the edge that sent the first answer, and the
configuration arrives within a few pclk cycles once pclk runs again. The
acknowledge and the cleared flag leave on one clk_half edge but cross in
separate synchronizers, so when they resolve one pclk edge apart the same word
is sent twice, and the second copy changes nothing. A configuration word that arrives during the
reset is taken when the reset ends, unless the returned READY is already low.
In that case the word is dropped, acknowledged in handshake_clear, and the
APB side, which gave it up when READY fell, sends the whole configuration
again when READY rises.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Functional side (clk_smp, clk_half, clk_qtr)
     - APB side (pclk)
   * - rst_n alone
     - The synchronizer's output is retimed by two clk_smp registers, and
       only the second reaches the divider or any control register. The divider finishes
       the clk_qtr pulse in progress and stops with clk_half, clk_qtr and
       clk_half_out low, so every last pulse has its full width, and the
       tap inputs are ignored. coef_valid is gated low from the second
       clk_smp edge after the fall is taken by a clk_smp register
       (port_open), because clk_half is stopped and the port's own
       synchronous reset cannot act. The clk_half and clk_qtr resets of the
       top are held low through the stop by a clk_smp register
       (divided_open, a copy of port_open), and the memory enables are
       gated by them, so on the first divided
       edge after release every divided-clock register but the answers to
       pclk takes its reset and no memory is enabled. After release the divider starts on the fifth
       clk_smp edge, and those resets are held for at least two clk_qtr
       edges after that. Lanes, block control, solver and port
       restart, the configuration copy returns to its reset values and the
       counters to zero. The memories keep their contents.
     - Registers keep their values. A clk_smp flag (func_alive) drops on the
       second clk_smp edge after the fall is taken and stays low until 68 clk_smp
       cycles after rst_n rises, so any pulse that is caught reaches pclk through
       a plain two-flop synchronizer as STATUS.READY low. A window access
       ends with PSLVERR while READY is low, and a pending one ends within 5
       pclk cycles. When READY rises, or while cfg_wanted is high at pclk
       after a reset that pclk did not see, the whole configuration is sent
       again, so with RUN set the block initializes, sends the zero set and
       starts block 1. From READY's rise until the first snapshot after it,
       STATUS bits 0 to 2 and the counters read as zero.
   * - presetn alone
     - Runs on with the configuration it has. A handshake toggle that
       changes while the APB side is in reset is not taken as a transfer.
     - Registers return to their reset values, and the next configuration
       write sends all six configuration registers as they stand. Software
       should write them all again.
   * - scan_mode
     - Both synchronizers are held, so both domains stay in reset during
       test. scan_mode clears port_open, so coef_valid is low whatever the
       chains leave in the port's output registers. Leaving shift mode acts
       like a pulse on rst_n. The divider starts on the fifth clk_smp
       rising edge after scan_mode falls, and clk_half and clk_qtr again
       rise on one clk_smp edge.
     - psel stays low while scan_mode is high. Leaving shift mode resets
       the APB registers as presetn does. The block must be programmed
       again after test.

The register values after each reset, and the cycle at which each side takes
accesses again, are given in *Elorn-CAL interface*.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Crossing
     - Scheme
     - Timing
   * - clk_smp to clk_qtr, hand-off to bank
     - The hand-off loads two clk_smp cycles before the clk_qtr edge.
     - Multicycle by that enable, two clk_smp cycles of setup and two of
       hold. An RTL assertion checks the phase.
   * - clk_qtr to clk_half, bank_data to the solver
     - Captured only on the clk_half edge midway between clk_qtr edges
       (half_mid).
     - Multicycle by that enable, with an RTL assertion.
   * - clk_half and clk_qtr inside the top
     - Block control on clk_qtr, solver on clk_half.
     - Single-cycle, or multicycle by enable.
   * - clk_smp to clk_half_out, port_open gating coef_valid
     - port_open rises only on a clk_half edge and falls only while reset
       stops clk_half_out.
     - Two clk_smp cycles of setup, hold at the coincident edge.
   * - clk_smp to clk_half and clk_qtr, divided_open gating the top's
       divided resets and memory enables
     - divided_open is a copy of port_open, so it changes on the same
       edges.
     - Two clk_smp cycles of setup, hold at the coincident edge.
   * - pclk and the functional clocks
     - Two-flop synchronizers, toggle handshake, held data qualified by it.
       The APB side's READY returns through a synchronizer as well.
     - set_max_delay 2.0 ns with -ignore_clock_latency, hold cut.
   * - rst_n, presetn
     - Reset synchronizers.
     - set_max_delay 2.0 ns.

The fast-to-slow hand-off is timed like the divided-clock interface in
Bhasker and Chadha, *Static Timing Analysis for Nanometer Designs*, section
9.4 (DAC interface). Setup may be given several fast cycles, and the hold
check that matters is at the coincident edges.

Floorplan
---------

Data flows from the south pins, up through the lanes and into the solver
behind them.

The lane's core is sized from its synthesized cell area at 58% utilization,
with its short side south and a height of about twice its width (2.04). Inputs
and clocks enter on the south edge and the bank port leaves from the north
edge. Terms sit in the south third, products and partial sums in the middle,
and banks and read-out in the north third. Lanes route on M1 to M6.

The top's width is the lane row, in which every lane has an 8.64 µm channel
(placement blocked) on its west side, plus a 30.24 µm east margin. Its height
is a 10.8 µm south strip, the lane row, a north band and the SRAM row. The band
is at least 27 µm and grows until the top's own cells fill at most 45% of the
area that lanes, channels and memories leave. The top routes on M1 to M7.

The band's height is set by routing, not by the cell area. The memories block
M1 to M4, so under the SRAM row only M6 runs east and west, and the memory
buses reach the solver through the band. With a 10.8 µm band global routing
overflowed by 3,245 at the channel mouths, and with 27 µm a global route of the
placed top has none (``runs/elorn_cal_route.rst``).

============  ===================================================================
Region        Contents
============  ===================================================================
south strip   Tap and fan-out registers under their lanes, the clock entry,
              muxes and divider at the centre, and the coefficient output
              registers at the east end.
lane row      Lanes 0 to 7 from west to east. The centre channel carries clocks
              and resets north.
east margin   The coefficient path from the solver down to its pins beside lane
              7, so that it crosses no channel between lanes.
north band    The bank reader along the lanes' north edges and the solver
              behind it.
SRAM row      The seven memories along the north edge.
============  ===================================================================

=========================  =======================  ===========================
Size                       Plan (K = 6, estimate)   Build (K = 5, synthesized)
=========================  =======================  ===========================
Lane cells                 3,450 µm²                4,343 µm² (31,386 cells)
Lane core at 58%           54 × 110 µm              60.6 × 123.7 µm
Lane die                                            61.7 × 125.8 µm
Top width                  535 µm                   8 × (61.7 + 8.64) + 30.24
                                                    = 593 µm
Top height                 180 µm                   10.8 + 125.8 + 27.0 + 42.0
                                                    = 205.7 µm (core)
=========================  =======================  ===========================

The plan assumed a smaller lane, and the first synthesis set both outlines
anew. The top's height is final only when its own synthesis gives the band.
The channels stay under the 12 µm limit.

The seven SRAMs stand in a row along the north edge. In the fakeram abstracts a
256x64 macro is 16.72 × 42.0 µm and the 64x64 register file 8.36 × 28.0 µm, all
with their signal pins on M4 along the west edge. These sizes, and the top's
height that rests on them, are estimates. The macros are mirrored in pairs so
that the pins of each pair face one shared channel, about 10 µm wide, that opens
south towards the solver.

=====================================  ===========  ==========================
Pins                                   Edge         Placement
=====================================  ===========  ==========================
tap bus (192)                          top, south   Group i (24 pins) under
                                                    lane i, in the correction
                                                    datapath's order, about
                                                    2.5 µm apart.
clk_smp                                top, south   In the centre channel,
                                                    between groups 3 and 4.
coefficient port (71), clk_half_out    top, south   East margin, about 0.4 µm
                                                    (eight M5 tracks) apart.
APB, rst_n, tclk, scan                 top, north   Clear of the SRAM row.
samples, clocks, enable, group_start   lane, south  Under the terms, clocks
                                                    central.
rst_qtr_n, bank_swap, bank_sel,        lane, north  Facing the bank reader.
bank_data
=====================================  ===========  ==========================

All 263 wide pins of the top are on the south edge. Pins are on M5 on the north
and south edges of both levels.

Power grid
~~~~~~~~~~

Lanes use M1 and M2 rails with M5 and M6 straps, and their supply pins are on
M6. The top adds M7 straps, which join the lane pins and the macro grids. M5
and M7 both run vertically in ASAP7, so M7 cannot land on M5 straps. Each SRAM
grid therefore has M5 straps on the macro's M4 pins and M6 straps above them
for M7 to land on. The core grid keeps 1.08 um from the lanes, except on
their south side, where it keeps 0.54 um. The south strip's top row ends
1.08 um below the lanes, and with the full distance its VSS rail lost all but
one of its via stacks to the straps under each lane.

The 3% static IR-drop limit per rail is shared between the levels, because a
lane's drop adds to the top's drop at the lane's supply pins. A lane is
budgeted 1.0% (6.3 mV at 0.63 V) and the top 2.0% (12.6 mV). The top gets the
larger share because it feeds the SRAMs over the longer distance from the
edge. The SRAMs are assumed to draw 1.5 mW per 256x64 macro and 0.8 mW for the
register file, 9.8 mW in all.

Budgets
-------

Tap bus
~~~~~~~

Tap data is valid 450 ps after the clk_smp edge at the pin and held 40 ps
after the next one, so the window at the pin runs from 450 to 1040 ps. These
are the sender's delays at our pin, so they become the maximum and minimum
input delays, as in the section on known delays (DC) of *Introduction to DC:
I/O constraints* (dc概论之IO约束).

The tap registers capture on the falling edge with about 575 ps insertion. At
50% duty the edge reaches them at 1075 ps, which leaves about 470 ps of setup
at SS, and hold needs about 80 ps of delay in the input path (one buffer and
two delay cells per bit). Over the duty range the capture edge moves between
1025 and 1125 ps, so hold needs about 130 ps and roughly 400 ps of setup
remains. At FF, with insertion near 350 ps, both checks have room. A
rising-edge capture would fail setup at FF on the same edge, or need about
560 ps of hold delay on every bit on the next edge.

Each tap bit is registered within about 20 µm of its pin, and its fan-out
register (600 ps insertion) sits beside it, so the half cycle from the falling
to the rising edge stays short. The long wires to the wrap-around neighbours
(about 490 µm between lanes 0 and 7) get the full cycle from the fan-out
register to the lane input register. A sample is in all three lanes' input
registers two cycles after the pin.

Coefficient port
~~~~~~~~~~~~~~~~

The port is timed to clk_half_out as it leaves the block. The receiver needs
the data 0.9 ns before its capture edge and 80 ps after it, so the output
delays are 0.9 ns maximum and −0.08 ns minimum on a clock generated at the
port, as in the source-synchronous case of the section on receiver setup and
hold (AC) of the same text. The output registers and clk_half_out share one
clk_half branch. Setup leaves 2.0 − 0.9 − 0.06 = 1.04 ns for clock-to-output,
and hold needs about 90 ps (80 ps and 8 ps of uncertainty) more data delay than
clock delay to the pin.

Clock targets
~~~~~~~~~~~~~

.. list-table:: Clock targets at SS, from the clk_smp pin
   :header-rows: 1
   :widths: 40 60

   * - Sinks
     - Target
   * - Lane registers, clk_smp
     - 600 ps
   * - Lane registers, divided clocks
     - 600 ps, within 15 ps of the clk_smp figure. At most 715 ps, and
       within 100 ps of clk_smp at any lane register with 5% OCV on the
       uncommon paths.
   * - Fan-out, block control, solver, memories
     - Balanced to the lane figures of their clock.
   * - Tap registers
     - About 575 ps, within the clk_smp domain's 100 ps.
   * - APB registers, and tclk's feeds to the muxes
     - Balanced so that shift mode stays within 100 ps.

The required insertion delays of 600 ps (clk_smp) and 715 ps (divided clocks)
differ by 115 ps, more than the 100 ps allowed between clk_smp and a divided
clock at a lane register. Both are therefore read as maxima seen from the
block's clk_smp pin, and the skew limits bind.

The divider sits about 50 ps from the pin, so the two trees share little. A
divided sink at 650 ps against a clk_smp sink at 600 ps would give
1.05 × 600 − 0.95 × 550 = 107 ps of skew, with 5% OCV on the uncommon 600 and
550 ps. With the divided sink at most 15 ps late it is
1.05 × 565 − 0.95 × 550 = 71 ps, which leaves about 30 ps for spread. The
clk_smp branch therefore carries a delay that matches the divider and its mux.
The measured figures go into the timing model and the integration notes.

Sizes and margins
~~~~~~~~~~~~~~~~~

The figures are at K = 5 unless a row says otherwise. Synthesis figures come
from the first ASAP7 synthesis of the lane, the pass from the workload run of
the top-level testbench, and the rest are derived above.

=============================  ==========================  =============  ============
Item                           Figure                      Limit          Margin
=============================  ==========================  =============  ============
Lane cells                     31,386 (synthesis)          48,000         1.5 ×
Top cells                      18,000 (planned)            36,000         2 ×
SLVT share, lane               16.7% (synthesis)           28% of cells   11 points
Bank width, worst at K = 7     47 bits                     48 bits        3.7 × count
Pass                           39,880 cycles (bench)       64,000         1.6 ×
Gain memory                    140 words (252 at K = 7)    256            116 words
Work memory                    38 words (60 at K = 7)      64             26 words
Macro p0 with Ti               97 words (188 at K = 7)     256            159 words
Tap setup at SS, duty range    about 400 ps                0              400 ps
Skew, clk_smp to divided       71 ps                       100 ps         about 30 ps
Static IR drop                 1.0% lane, 2.0% top         3% per rail    split
Channels between lanes         8.64 µm                     12 µm          3.4 µm
=============================  ==========================  =============  ============

The vt mix is RVT for flops and clock buffers, with LVT and SLVT where speed
needs them. Only the figures marked synthesis or bench are measured so far,
and no timing, clock tree or IR drop has been measured. The SRAM sizes, power
and any timing through the macros rest on the fakeram abstract and its
typical-only Liberty, so every figure that depends on them is an estimate.

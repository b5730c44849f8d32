Elorn-CAL interface
===================

Elorn-CAL takes the eight sub-ADC samples and their residuals on the tap bus
every clk_smp cycle, and once per block it sends a new set of 8K coefficients
back to the correction datapath on the coefficient port, timed to the
forwarded clock clk_half_out. Software controls it through APB registers on
pclk, which also give access to the solver's memories through a window. This
document gives what can be seen at those ports, cycle by cycle where the
design fixes it, so that a testbench and a Python model can predict every
coefficient word. K is the number of basis terms (5 in this build, read from
the ID register), and N = 8K.

Ports
-----

Every port is on the south edge except the APB, reset and test ports, which
are on the north edge. The south pins run in the correction datapath's order,
sub-ADC 0 to 7 and then the coefficient group.

.. list-table:: Ports of elorn_cal
   :header-rows: 1
   :widths: 16 6 8 14 56

   * - Port
     - Dir
     - Width
     - Reference
     - Timing at the pin
   * - clk_smp
     - in
     - 1
     - clock
     - 1.0 GHz, high time 45% to 55% of the period
   * - rst_n
     - in
     - 1
     - none
     - Asynchronous, active low. Reset of clk_smp, clk_half and clk_qtr
   * - tap_sample
     - in
     - 96
     - clk_smp
     - Valid from 450 ps after a rising edge until 40 ps after the next one.
       Sub-ADC i in bits 12i+11 to 12i, two's complement
   * - tap_residual
     - in
     - 96
     - clk_smp
     - As tap_sample
   * - clk_half_out
     - out
     - 1
     - clock
     - clk_half forwarded, 500 MHz. Rises on a clk_smp rising edge
   * - coef_valid
     - out
     - 1
     - clk_half_out
     - Valid 0.9 ns before a rising edge, held 80 ps after it
   * - coef_addr
     - out
     - 6
     - clk_half_out
     - As coef_valid
   * - coef_data
     - out
     - 64
     - clk_half_out
     - As coef_valid
   * - pclk
     - in
     - 1
     - clock
     - 100 MHz, asynchronous to clk_smp. pclk may stop low between
       transfers and start again. The functional side runs on with its
       configuration while pclk is stopped (see `Resets`_)
   * - presetn
     - in
     - 1
     - none
     - Asynchronous, active low. Reset of the APB registers
   * - paddr
     - in
     - 12
     - pclk
     - 4 ns input delay. Byte address, bits 1:0 must be zero
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - 4 ns input delay
   * - pwdata
     - in
     - 32
     - pclk
     - 4 ns input delay
   * - prdata
     - out
     - 32
     - pclk
     - 4 ns output delay. Zero except in a read that ends without error
   * - pready, pslverr
     - out
     - 1 each
     - pclk
     - 4 ns output delay
   * - tclk
     - in
     - 1
     - clock
     - 100 MHz, used in shift mode only
   * - scan_mode
     - in
     - 1
     - static
     - Low in functional mode. Changes only while clk_smp, tclk and pclk
       are stopped low
   * - scan_en
     - in
     - 1
     - tclk
     - Shift enable
   * - scan_in, scan_out
     - in, out
     - 18 each
     - tclk
     - Chains 0 to 15 run through the lanes (two per lane), 16 and 17 through
       the top. In the RTL scan_out is low until the chains are stitched.
       After stitching it shows the last register of each chain, which may
       hold any value outside shift mode, since datapath registers have no
       reset

Clocks and reset release
------------------------

clk_half and clk_qtr are made from clk_smp by a counter. We number the rising
edges of clk_half_out from 0, starting with the first one after reset, and
clk_half and clk_qtr both rise first on edge 0. Every even-numbered edge is
also a rising edge of clk_qtr, and the odd-numbered edges fall midway between
clk_qtr edges. Most of the timing below is counted in these edges or in
clk_smp cycles, and clk_smp cycle c is the one that starts on clk_smp rising
edge c. At the pins each clk_half_out edge lags the clk_smp edge that makes
it by the difference in clock insertion delay, and the counts below always
refer to that clk_smp edge. In an RTL simulation the two edges fall in the
same time step.

The first clk_half_out rising edge (edge 0) comes on the fifth clk_smp rising
edge after rst_n rises. Since rst_n is asynchronous, it must rise at least a
setup time before the first of those five edges, or the count starts one edge
later. At the pins the synchronizer's clock lags the clk_smp pin, so a rise
less than 0.3 ns after a clk_smp rising edge may also count that edge as the
first, and edge 0 then comes on the fourth edge after the rise. From then on
clk_half_out rises on every second clk_smp edge.

Stop at reset
~~~~~~~~~~~~~

The fall of rst_n is taken on one clk_smp rising edge, which we call edge C.
The reset synchronizer's output falls at once, and a register on clk_smp
samples it, so C is the first clk_smp rising edge after the fall. At the pins
the sampling register's clock lags the clk_smp pin by more than rst_n takes to
reach it, so a fall less than 0.3 ns after a rising edge at the pin may also
be taken on that edge. A fall from 0.3 ns after one edge up to the next edge
is always taken on the next one.

From edge C + 2 on, clk_half, clk_qtr and clk_half_out have no rising edge
until edge 0, and both dividers stop on that same edge. Every last pulse has
its full width. clk_half falls on its normal edge, and a clk_qtr pulse that
rose on edge C + 1 stays high until edge C + 3 and then falls, so both clocks
are low from C + 3 at the latest. For example, when the divided clocks rose
together on edge C + 1, clk_half falls on C + 2, clk_qtr on C + 3, and
neither rises again until edge 0. coef_valid is low from edge C + 2, and the
tap inputs are ignored until the end of the reset.

.. list-table:: Last pulses, by the last edge B on which both clocks rose
   :header-rows: 1
   :widths: 16 30 30 24

   * - Edge B
     - Last clk_half pulse
     - Last clk_qtr pulse
     - Both low from
   * - C + 1
     - C + 1 to C + 2
     - C + 1 to C + 3
     - C + 3
   * - C
     - C to C + 1
     - C to C + 2
     - C + 2
   * - C − 1
     - C + 1 to C + 2
     - C − 1 to C + 1
     - C + 2
   * - C − 2
     - C to C + 1
     - C − 2 to C
     - C + 1

On edge 0 every clk_half and clk_qtr register of the top takes its reset
value, and no memory is enabled, so nothing that was under way when rst_n fell
acts again after the restart. The answers on their way to the APB side are
the exception. They keep their values until READY is low at pclk (see
`Resets`_).

A pulse that holds rst_n low for at least 0.3 ns at the pin is caught, even
one that no clk_smp edge samples low, and gives exactly one restart. Its fall
is taken as above, the clocks stop from C + 2 with full-width last pulses,
and edge 0 is the fifth clk_smp rising edge after the rise. A shorter pulse
may be lost in the input path and the reset synchronizer's clear. It is then
ignored: clk_half, clk_qtr and clk_half_out keep every regular edge, and
nothing else changes. If it is caught, it acts as a longer one does. The
parent needs no other timing on rst_n, and a fall less than 0.3 ns after a
clk_smp edge only leaves the choice between two stop edges.

While scan_mode is high, clk_half_out carries tclk and coef_addr and
coef_data show whatever the chains hold, but coef_valid is low, so the
neighbour loads no word during test. Leaving shift mode acts like a pulse on
both rst_n and presetn, and edge 0 is again the fifth clk_smp rising edge after
scan_mode falls.

Entering and leaving shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To enter or leave shift mode, stop clk_smp, tclk and pclk low. To enter,
raise scan_mode and then scan_en, and start tclk. To leave, stop tclk low
after its last falling edge, lower scan_en and then scan_mode, and start
clk_smp and pclk again. scan_en is therefore high only while the trees carry
tclk, so the chains never shift on a functional clock. psel stays low while
scan_mode is high. Leaving shift mode resets the APB registers as presetn
does.

rst_n may be at either level in shift mode and may change at any time,
because scan_mode already holds the reset synchronizer. The restart begins at
the later of the fall of scan_mode and the rise of rst_n, and edge 0 is the
fifth clk_smp rising edge after it. A pulse on rst_n that ends before
scan_mode falls has no further effect. coef_valid stays low from the rise of
scan_mode until the first burst after software sets RUN again, since CTRL is
reset with the other APB registers.

scan_mode clears the two divider registers and port_open, which are
therefore not on the chains. When scan_mode falls the clock muxes switch
from the stopped tclk to dividers that hold 0, so clk_half, clk_qtr and
clk_half_out stay low until edge 0, and coef_valid is low whatever the
chains left in the port's output registers.

Shift mode may change any memory word. The initialization after RUN rewrites
everything a pass reads.

Tap bus
-------

The word of tap cycle c is the value on tap_sample and tap_residual in the
window that opens 450 ps after clk_smp rising edge c. The top takes it on the
falling edge in that cycle, so the duty cycle limits above apply.

Four consecutive tap cycles form a group, and a group is the unit that the
lanes sum. Group g starts with the tap cycle that begins on the clk_smp edge of
clk_half_out edge 2g, and takes that cycle and the three after it. For
example, tap cycles 0 to 3 counted from edge 0 form group 0, and tap cycles 4
to 7 form group 1. This phase holds for the lane's hand-off depth of 8 clk_smp
cycles.

A group is summed only if CTRL.ENABLE was high in all four of its cycles, as
seen by the lanes. The enable reaches the lanes through the configuration
transfer described under `Configuration transfer`_, so its first cycle cannot
be predicted to the cycle. A testbench should change ENABLE only while RUN is
low, or treat the groups around the change as unknown.

Coefficient port
----------------

Every coefficient set goes out as a burst of 4K words. coef_valid is
high for exactly 4K consecutive clk_half_out cycles and low otherwise. In the
burst, coef_addr counts from 0 to 4K − 1, and word a carries two FP32 values.

.. list-table:: Coefficient word a
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 31:0
     - c[2a]
   * - 63:32
     - c[2a + 1]

Here c[lK + k] is the coefficient of basis term k for sub-ADC l. A word is
launched on a clk_half_out rising edge and is loaded by the neighbour on the
next one. The first word of a burst is launched on an odd-numbered edge, so
the last word (address 4K − 1) is loaded on an odd-numbered edge as well. We
call that edge the last-word edge of the burst.

After initialization the port sends the all-zero set, which is a burst of 4K
words in which every bit of coef_data is zero. Block control requests the
initialization on the second odd-numbered clk_half_out edge after RUN reaches
the functional side, or when a window access in flight ends, and at K = 5 the last-word edge of the zero burst follows
the request by about 430 clk_half cycles in simulation. That figure belongs to
the solver and only bounds a testbench's wait. Every later burst is a release,
and carries c as the last finished pass left it. The words are bit-exact
results of the solver arithmetic in *Elorn-CAL specification*.

Blocks
------

A block is the run of groups between two bank swaps, and every group of a
block is taken under one coefficient set. Each burst, the zero set included,
is followed by a swap, and the correction datapath must apply the new set from
the first tap cycle of the block that this swap opens. The only swap without a
burst ends block 1, so blocks 1 and 2 are both taken under the zero set.

Block boundary
~~~~~~~~~~~~~~

The first tap cycle of the block that follows a burst starts
4·COEF_LATENCY − 10 clk_smp cycles after the clk_smp edge of the burst's
last-word edge. With the reset value COEF_LATENCY = 4 this is 6 cycles after
the last-word edge. COEF_LATENCY is programmed so that this cycle is the first
one whose residual the correction datapath has formed with the new set. A
datapath whose latency is not 2 more than a multiple of 4 clk_smp cycles
cannot meet the rule, because blocks start on group boundaries. A
COEF_LATENCY below 3 puts the first tap cycle before the last-word edge. The
constant follows from the stages below.

.. list-table:: From the last-word edge to the first tap cycle of the block
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - clk_smp cycles
     - Total
   * - Block control counts COEF_LATENCY clk_qtr cycles from the last-word edge
       and then requests the swap
     - 4·COEF_LATENCY
     - 4·COEF_LATENCY
   * - The bank_swap register is set on the next clk_qtr edge
     - +2
     - 4·COEF_LATENCY + 2
   * - The lanes take bank_swap on the following clk_qtr edge, and the add
       on that edge is the first add of the new block
     - +4
     - 4·COEF_LATENCY + 6
   * - That add takes the group sum handed off two cycles earlier
     - −2
     - 4·COEF_LATENCY + 4
   * - The hand-off is loaded when the first sample of the following group
       has passed the lane's 8-cycle pipeline, so the group itself entered
       the lane input registers 12 cycles earlier
     - −12
     - 4·COEF_LATENCY − 8
   * - A tap word reaches the lane input registers two cycles after its cycle
       starts at the pins
     - −2
     - 4·COEF_LATENCY − 10

For example, at K = 5 with COEF_LATENCY = 4, if the word at address 19 is
loaded on clk_half_out edge 301, whose clk_smp edge we call cycle 602 counted
from edge 0, the new block starts with tap cycle 608, which begins group 152.
Tap cycle 607 is the last one of the block before.

Block length and deferral
~~~~~~~~~~~~~~~~~~~~~~~~~

Block control counts the groups of each block and takes BLOCK_LEN when the
block starts. The block is due when BLOCK_LEN groups have been counted (a
BLOCK_LEN of 0 acts as 1), which is 4·BLOCK_LEN + 10 clk_smp cycles after its
first tap cycle. What follows depends on the solver.

* Block 1, the first after initialization, has no pass result to release. The
  next block starts at once, so block 1 holds exactly BLOCK_LEN groups, and
  the first pass starts on it.
* If the pass started at the previous boundary has finished, its result is
  released as soon as no granted window access is in flight. The solver sends
  the burst, and the next block starts at the boundary above. The running
  block takes groups until then, so it holds more than BLOCK_LEN groups. With
  no window access in the way, block control requests the release one
  clk_qtr cycle after the block is due, and the first word of the burst is
  launched four clk_half_out cycles after the request. The last-word edge
  then comes 8K + 12 clk_smp cycles after the block is due, and the block
  holds BLOCK_LEN + COEF_LATENCY + 2K + 3 groups (BLOCK_LEN + 17 at K = 5 with
  COEF_LATENCY = 4).
* If that pass is still running, the block is deferred. DEFER_COUNT goes up
  by one when the block is due, the block keeps taking groups, and the
  release follows when the pass ends.

A pass starts at every boundary except the one that opens block 1, and it
folds the block that has just ended. It waits for a granted window access to
end. The moment at which the solver starts a burst after the release request
is set by the solver. A testbench therefore takes every block boundary from the
last-word edge of the burst, and takes the boundary after block 1 from
BLOCK_LEN.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits not listed read as zero and
ignore writes. A configuration register takes effect in the functional side
after a transfer, described below, and the STATUS and counter registers show a
snapshot of the functional side.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 6 16 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents and side effects
   * - 0x000
     - ID
     - RO
     - 0x0001_0805
     - Bits 31:16 version 1, bits 15:8 lanes (8), bits 7:0 K
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 RUN, bit 1 ENABLE. RUN going high starts an initialization,
       RUN going low stops the block sequence. ENABLE lets the lanes take
       groups
   * - 0x008
     - BLOCK_LEN
     - RW
     - 4096
     - Bits 19:0, groups (clk_qtr cycles) per block. Taken at the start of
       each block
   * - 0x00C
     - FORGET_INV
     - RW
     - 0x3F80_0000
     - FP32, the inverse of the forgetting factor. Taken at the start of each
       pass
   * - 0x010
     - P_INIT
     - RW
     - 0x3580_0000
     - FP32, the initial diagonal of P. Taken at the start of each
       initialization
   * - 0x014
     - LEAK
     - RW
     - 0
     - FP32, added to the diagonal of each lane's covariance. Taken at the
       start of each pass
   * - 0x018
     - COEF_LATENCY
     - RW
     - 4
     - Bits 7:0, clk_qtr cycles from the last-word edge to the swap request.
       Taken at the last-word edge
   * - 0x01C
     - STATUS
     - RO
     - 0
     - Bit 0 pass running. Bit 1 RUN active, from the swap that opens
       block 1 until RUN low reaches the functional side. Bit 2
       initialization or release in progress, from RUN's arrival or the
       release request until its swap, or until it finishes after RUN is
       cleared. A deferred block shows 0 in bit 2 until the pass it waits
       for ends. Bit 3 READY (the functional side is out of reset and takes
       window accesses)
   * - 0x020
     - PASS_COUNT
     - RO
     - 0
     - Passes finished since the functional reset, wrapping at 2^32
   * - 0x024
     - DEFER_COUNT
     - RO
     - 0
     - Deferred blocks since the functional reset
   * - 0x028
     - BLOCK_COUNT
     - RO
     - 0
     - Blocks started since the functional reset, block 1 included
   * - 0x030
     - WIN_ADDR
     - RW
     - 0
     - Bits 7:0 word address, bits 10:8 memory (0 to 4 are the P macros, 5
       the gain memory, 6 the work memory)
   * - 0x034
     - WIN_WDATA_LO
     - RW
     - 0
     - Bits 31:0 of the word to write
   * - 0x038
     - WIN_WDATA_HI
     - RW
     - 0
     - Bits 63:32 of the word to write
   * - 0x03C
     - WIN_CMD
     - WO
     - none
     - Writing 1 reads the word at WIN_ADDR into WIN_RDATA, writing 2 writes
       WIN_WDATA there. pready stays low until the access is done. Reads
       return zero
   * - 0x040
     - WIN_RDATA_LO
     - RO
     - 0
     - Bits 31:0 of the last word read
   * - 0x044
     - WIN_RDATA_HI
     - RO
     - 0
     - Bits 63:32 of the last word read

The functional side sends a new snapshot as soon as the last one has been
acknowledged, so STATUS bits 0 to 2 and the counters lag the functional side
by at most 80 ns. If pclk stops, they may show the snapshot from before the
stop until 80 ns after pclk restarts. While READY is low, STATUS bits 0 to 2
and the counters keep the last snapshot from before the reset. From READY's
rise until the first snapshot after it arrives they read as zero, which is the
state that the reset leaves. After presetn
they read as zero until the first snapshot arrives, at most 8 pclk cycles
after presetn rises. READY is taken from the functional side through a
synchronizer and lags it by 2 to 3 pclk cycles.

APB transfers
~~~~~~~~~~~~~

Every access but a window command completes in its first access cycle, with
pready high. An access ends with PSLVERR and has no effect when its address is
not in the map or not word aligned, when it writes a read-only register, or
when the APB side is still in reset (see `Resets`_). prdata is zero in every
access that ends with PSLVERR and in every write.

A write to WIN_CMD ends at once with PSLVERR, and nothing is sent, when READY
is low, when the value is not 1 or 2, when the memory field of WIN_ADDR is 7,
or when it selects the work memory with a word address of 64 or more.
Otherwise the command is sent to the functional side, and pready stays low
until the answer is back. With the solver's window latency of two clk_half
cycles this is 5 or 6 wait states. The access ends with PSLVERR if the
functional side refused it (see `Requests that meet`_) or went into reset
before answering, and without error otherwise. A read that ends without error
has loaded WIN_RDATA_LO and WIN_RDATA_HI.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The six configuration registers (CTRL to COEF_LATENCY) are copied to the
functional side as one word. A write to any of them marks the copy as stale,
and on the next pclk edge with no transfer in flight the whole word is sent.
The functional side takes it on the third or fourth clk_half rising edge after
that pclk edge, so a single write reaches the functional side 14 to 18 ns
after the pclk edge that ends the access. A write made while a transfer is in
flight is sent once that transfer has been acknowledged, and reaches the
functional side at most 70 ns after its access ends. Writes are never
reordered, and the last value written always arrives.

Memory window
-------------

The window reads or writes one 64-bit word of a solver memory. It is granted
only while no initialization, release or pass is running or waiting to start,
so it never meets the solver on a memory port. The word layouts of the
memories are given under *Memory maps* in *Elorn-CAL specification*. A window
write changes the state that the next pass reads, so writing P, the gain
memory or c between passes is how a testbench can preload the solver.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Since pclk is asynchronous to the functional clocks, a request from
APB meets a functional event at a time the testbench cannot choose to the
cycle, and the outcomes are given for either order.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Window access and a pass start
     - An access that finds the solver and the block sequence idle is
       granted, and a pass that becomes due meanwhile starts when the access
       ends. An access that arrives while a pass is due, waiting or running
       ends with PSLVERR and has no effect, and so does one that arrives on
       the clk_half edge at which a block becomes due.
   * - Window access and a release or initialization
     - The same rule. Release, initialization and the COEF_LATENCY wait all
       refuse window accesses, and a granted access delays the start of the
       burst, so the block grows but the boundary rule still holds.
   * - Window accesses to one word
     - Only one window access can be in flight, because pready holds the bus.
   * - Configuration write and a block end
     - Block control takes BLOCK_LEN for a block 10 clk_smp cycles after the
       block's first tap cycle. A value that reaches the functional side
       later applies from the following block on.
   * - Configuration write and a pass or initialization
     - FORGET_INV and LEAK are taken with the pass start and P_INIT with the
       initialization start, so a pass never mixes two values.
   * - Configuration write and a release
     - COEF_LATENCY is taken at the last-word edge, so the boundary of a
       release uses one value.
   * - RUN cleared
     - The solver finishes the operation it has started, and a burst that has
       begun is sent in full. An initialization that block control has
       requested still sends its zero set, and no swap follows. No other
       swap, pass or release follows, and any pass result not yet released
       is dropped. Setting RUN again starts a new initialization.
   * - APB access during presetn
     - Ends with PSLVERR and has no effect.
   * - APB access during rst_n
     - Register reads and writes work. Configuration writes are held and sent
       when the functional side is back. A window command ends at once with
       PSLVERR because READY is low.
   * - APB access just after presetn
     - Ends with PSLVERR and has no effect up to the fourth pclk rising edge
       after presetn rises. An access whose access phase ends on the fifth
       edge or later is taken.
   * - Window access just after rst_n
     - Ends with PSLVERR until READY is high, which happens 68 clk_smp cycles
       after rst_n rises plus 2 to 3 pclk cycles.
   * - rst_n pulse during a window access
     - The access ends within 5 pclk cycles after rst_n falls, for any pulse
       that is caught, because READY stays low for at least 65 clk_smp cycles. It
       ends with PSLVERR unless its answer was back before READY fell. After a
       PSLVERR a write may or may not have reached the memory.
   * - presetn during a window access
     - The access is abandoned with the bus. The functional side finishes or
       refuses it, and its answer is dropped.

Resets
------

The two resets act on their own domains, and the APB handshakes are built so
that neither reset makes or replays a transfer.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Functional side
     - APB side
   * - rst_n
     - The lanes, block control, solver and coefficient port are reset, and
       the configuration copy returns to the register reset values. The
       memories keep their contents. When READY rises the APB side sends the
       whole configuration again, so with RUN set the block initializes,
       sends the zero set and starts block 1. The counters restart from zero.
       If pclk is stopped from before READY falls at pclk until after it
       would rise, READY never reads low, and the whole configuration is sent
       on the fourth pclk rising edge after pclk starts again, with
       the same outcome.
     - Registers keep their values. READY is low from 2 to 3 pclk cycles
       after rst_n falls until the time given above. Until READY falls the
       APB side still takes an answer sent before the reset, with its data,
       so a window read that ends without PSLVERR has loaded WIN_RDATA, and
       STATUS and the counters keep the last snapshot from before the
       reset.
   * - presetn
     - Runs on with the configuration it has. Nothing is sent when presetn
       ends, and the next configuration write sends all six registers as they
       stand, reset values included.
     - Every register returns to its reset value. The APB side takes
       accesses again from the fifth pclk rising edge after presetn rises.

After presetn alone, software should therefore write all configuration
registers again.

Elorn-CAL integration notes
===========================

Elorn-CAL (``elorn_cal``) is one hard block of 594.0 by 207.9 um that sits beside the correction datapath of one
converter channel. Its eight lanes stand in a row along the south edge, where all 263 wide pins are, and its seven
SRAMs stand along the north edge with the APB, reset and test pins. These notes give what the team that places the
block needs: outline and pins, the power connection, clocks, interfaces, resets and test, power, and what has and has
not been checked. Its views (GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes) are written by
``make views``. The block is signed off: ``make signoff`` on a clean checkout ends SIGNOFF PASS at both levels
(mark B), and the open items are listed at the end.

Every figure names the run that gave it, by the marks in the table below. The marks B, R2, RL2, C8, F7, S7, M7 and X
read the finished top of the sixth rebuild after its second ECO round (the run record *Sixth rebuild: coefficient
trunk, far feed, SLVT delay units, ECO repeaters and lane trim*) with the lane of the fifth, and their figures replace
the older ones wherever this document gives them: clocks, interfaces, scan, power, IR drop and the open items. C7,
R, RL, F6 and S6 read the same top after its first round. The marks C4, C5, L5 and P read the third rebuild's top
and are kept only where a figure has not been measured again (the power breakdown). After a rebuild the figures are
refreshed by running these commands again on the new databases.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Mark
     - Run
     - Result
   * - C4
     - ``signoff run signoff/elorn_cal.toml -j 10 --record --out build/signoff/elorn_cal_4 -D lane_views=build/lane-views-final``
     - SIGNOFF FAIL, 28 passed (``slack`` failed, ``electrical`` open)
   * - C5
     - The same run without ``--record``, written to ``build/signoff/elorn_cal_5``, after the shift-mode hold miss was
       listed in ``signoff/pending``
     - SIGNOFF OPEN, 29 passed (``slack`` and ``electrical`` open)
   * - L5
     - ``signoff run signoff/elorn_lane.toml``, written to ``build/signoff/elorn_lane_5``
     - SIGNOFF PASS, 29 passed, among them ``rebuilt``
   * - F
     - ``scripts/timing/run_flat.sh``, flat timing and ``lane_clocks.tcl``
     - FAIL on shift-mode hold at FF and on the clock targets at the lanes, see the open items
   * - P
     - ``scripts/timing/path_report.tcl`` on the top
     - PASS
   * - C6
     - ``signoff run signoff/elorn_cal.toml -j 10 --record --out build/signoff/elorn_cal_record`` on the fifth
       rebuild's top after its ECO round
     - SIGNOFF FAIL, 26 passed (``clocks`` failed, ``electrical`` open); ``rebuilt`` and ``levels`` ran before the
       new views and the lane's run were in place, and pass in ``build/signoff/elorn_cal_rebuilt``
   * - S
     - ``scripts/scan/run.sh elorn_cal`` with the lane netlist, fifth rebuild
     - PASS, 18 chains in 4,947 tclk cycles
   * - X
     - ``scripts/handoff/crossings.sh``
     - PASS (*Crossings at the lanes*)
   * - O
     - ``scripts/handoff/outline.tcl`` on the top's ``6_final.odb``
     - outline and pins
   * - C7
     - ``signoff run signoff/elorn_cal.toml -j 8 --record --out build/signoff/elorn_cal_record`` on the sixth
       rebuild's top after its ECO round
     - SIGNOFF FAIL, 26 passed (hold in shift mode at FF -2.6 ps, 1 slew pin; ``rebuilt`` ran before the views
       were written)
   * - R, RL
     - ``signoff run --release`` of the top and of the lane at the release commit (*Release 1.0*)
     - see that record
   * - F6
     - ``scripts/timing/run_flat.sh`` on the sixth rebuild, flat timing and ``lane_clocks.tcl``
     - PASS
   * - S6
     - ``scripts/scan/run.sh elorn_cal`` with the lane netlist, sixth rebuild
     - FAIL on chain 17 (17 of 18 chains pass), see the open items
   * - C8
     - ``signoff run signoff/elorn_cal.toml -j 6 --record --out build/signoff/elorn_cal_record7`` on the sixth
       rebuild's top after its second ECO round (``ec97596``)
     - SIGNOFF FAIL, 27 passed; every slack, slew and clock item passed, and it failed only on two pending rows
       under which nothing failed any more and on ``rebuilt``, which ran before the views were written
   * - B
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=4`` on a clean clone of ``3545541`` (*Release 1.0*): both levels
       rebuilt to GDS, their views, ``build/signoff/elorn_lane`` and ``build/signoff/elorn_cal``, and the own checks
     - SIGNOFF PASS at both levels (lane 29, top 31 passed, figures equal to C8's); own checks pass except the
       routed lane netlist's four-state check
   * - R2, RL2
     - ``signoff run --release`` of the top and of the lane on ``3545541`` (*Release 1.0*)
     - SIGNOFF PASS at both levels: top 31 passed (``build/signoff/elorn_cal_release``), lane 29 passed
       (``build/signoff/elorn_lane_release``), from the build of B
   * - F7
     - ``scripts/timing/run_flat.sh`` after the second ECO round, flat timing and ``lane_clocks.tcl``
     - PASS
   * - S7
     - ``scripts/scan/run.sh elorn_cal`` with the lane netlist, after the second ECO round
     - PASS, 18 chains in 4,947 tclk cycles
   * - M7
     - ``scripts/mode/run.sh`` on the routed netlists after the second ECO round, zero delay, and with ``--sdf slow``
       and ``--sdf fast``
     - zero delay, on the build of B: 11 of 11 PASS. SDF at SS and FF: every case run passes except
       reset_after and zeros_reset_after, whose rst_n fall 0.19 ns before a clk_smp edge stops the divided
       clocks one edge later (*Release 1.0*, Mode changes)

C5 read the same files as C4 and gave the same figures apart from the RTL simulation time, and it passes
``record`` against the figures that C4 recorded. The figures below are quoted from C4, and C5 adds only its
verdict. The lane database of L5 is the one whose views C4 and C5 used (its GDS is the same file, byte for byte).

Outline
-------

The block is a rectangle with its long side south, and it is delivered in orientation R0. All coordinates below are
in um from its lower left corner (O).

=========================  ============================  ==================================================
Item                       Figure                        Notes
=========================  ============================  ==================================================
Die                        594.0 x 207.9                 123,492.6 um2 (C4)
Core                       1.08 to 592.92 by 1.08 to     Inset 1.08 um on every side
                           206.82
Routing layers             M2 to M7                      No wire above M7 (C4 ``routing``), so M8 and up are
                                                         free over the block
Pins                       M5, north and south edges     None on the east and west edges
=========================  ============================  ==================================================

Inside the core, the regions run from south to north as the table shows (O). The lanes are placed from west to
east in sub-ADC order, each 61.56 by 125.82 um.

============  ====================  ============================================================================
Region        y                     Contents
============  ====================  ============================================================================
south strip   1.08 to 11.88         Tap and fan-out registers under their lanes, the clock entry and dividers at
                                    the centre, coefficient output registers at the east end
lane row      11.88 to 137.70       Lanes 0 to 7, west edges at x = 9.744, 79.920, 150.144, 220.320, 290.544,
                                    360.720, 430.944 and 501.120, each with an 8.64 um channel on its west side
                                    and a 30.24 um margin east of lane 7
north band    137.70 to 164.74      Bank reader and solver
SRAM row      164.74 to 206.74      p0 to p4 and the gain memory (16.72 by 42.0 um each) and the work register
                                    file (8.36 by 28.0 um) from x = 196.7 to 387.4, mirrored in pairs
============  ====================  ============================================================================

Blockages and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

The seven channels between lanes carry hard placement blockages (x = 71.28 to 79.92 and so on, the full lane
height), so only wires pass through them. The channel between lanes 3 and 4 carries the clocks and the resets
north. Each SRAM pair shares a 10.04 um channel under a soft blockage (O). The parent places nothing over the block
and routes over it on M8 and above only. It reaches the pins from
outside the die on M5, so its own wiring must leave the M5 tracks at the pin positions below free along both edges.

Pins
----

Every signal pin is a 0.024 by 0.4 um shape on M5 at the die edge, at y = 0.0 to 0.4 on the south edge and 207.5 to
207.9 on the north edge (O). Within a bus, bit 0 is the westmost pin.

South edge
~~~~~~~~~~

The pins follow the correction datapath's order, sub-ADC 0 to 7 and then the coefficient port. Each tap group sits
under its own lane, with its sub-ADC's twelve tap_sample bits first and then its twelve tap_residual bits (group i
holds bits 12i to 12i + 11 of both ports).

===================  =====  ==================  =========================================================
Pins                 Count  x                   Notes
===================  =====  ==================  =========================================================
tap group 0          24     11.004 to 69.996    2.16 to 2.98 um apart, under lane 0
tap group 1          24     81.180 to 140.220
tap group 2          24     151.404 to 210.396
tap group 3          24     221.580 to 280.620
clk_smp              1      286.188             In the channel between lanes 3 and 4
tap group 4          24     291.804 to 350.796
tap group 5          24     361.980 to 421.020
tap group 6          24     432.204 to 491.196
tap group 7          24     502.380 to 561.420  Under lane 7
coef_data            64     563.436 to 589.356  0.10 to 0.86 um apart, in the east margin
coef_addr            6      589.788 to 591.852
coef_valid           1      592.284
clk_half_out         1      592.716             Eastmost pin
===================  =====  ==================  =========================================================

North edge
~~~~~~~~~~

===================  =====  ==================
Pins                 Count  x
===================  =====  ==================
pclk                 1      3.468
presetn              1      8.316
paddr                12     13.116 to 66.060
psel                 1      70.860
penable              1      75.660
pwrite               1      80.460
pwdata               32     85.308 to 234.444
prdata               32     239.436 to 388.428
pready               1      393.228
pslverr              1      398.028
rst_n                1      402.876
tclk                 1      407.676
scan_mode            1      412.476
scan_en              1      417.612
scan_in              18     422.124 to 504.012
scan_out             18     508.716 to 590.508
===================  =====  ==================

Power connection
----------------

The block has one supply pair, VDD and VSS. Its pins are the top's M7 straps, 56 shapes per net and 0.544 um wide,
which run vertically over the whole core (y = 1.07 to 206.83) at a 10.8 um pitch (O). The first VDD strap is at
x = 3.72 and the first VSS strap at x = 3.08, so each VSS strap lies 0.64 um west of its VDD strap. One pair is
short (x = 278.93 and 279.57, y = 158.05 to 206.83), over the SRAM row. The parent should land its M8 straps on
every one of them through V7.

Underneath, the top has M1 and M2 rails on the 0.54 um rows, M5 straps (0.12 um, 5.4 um pitch) and M6 straps
(0.288 um, 5.4 um pitch). The lanes' M6 supply pins take the M7 straps that pass over them, and each SRAM has its
own M5 and M6 straps, which M7 reaches through M6. The IR-drop figures below assume an ideal supply at every M7
strap (C4 ``ir``), so the drop in the parent's grid up to those straps adds to them.

Clocks
------

clk_smp enters at the south pin at x = 286.188. The constraints assume that the converter's tree keeps it high for
45% to 55% of the 1.0 ns period, because the tap registers capture on the falling edge. They add the 50 ps of
duty-cycle error to the uncertainty of every path between the two edges of clk_smp.

clk_half and clk_qtr come from one counter in the top, which a reset synchronizer on clk_smp and two retiming
registers behind it start (release 1.1). After rst_n rises, or after scan_mode falls, both rise on the fifth clk_smp
rising edge and then on every second and every fourth one, so all three clocks rise together on every fourth clk_smp edge. The RTL assertion divided_edges_together
checks this in every bench run. clk_half_out is clk_half forwarded. It is taken from the clk_half tree on the
branch of the coefficient output registers and leaves through one buffer (``u_coef_port.u_clock_out.buffer``), so
it rises on every second clk_smp rising edge.

Insertion at the lanes
~~~~~~~~~~~~~~~~~~~~~~

The neighbours balance their trees to the insertion from the clk_smp pin to the lane registers. The specification's
targets at SS are 600 ps on clk_smp and 715 ps on the divided clocks. The table gives the mean and the latest
arrival per lane, with 5% OCV (F7, ``lane_clocks``). The earliest arrivals are 383.7 to 395.4 ps on clk_smp and
381.0 to 404.9 ps on clk_qtr at SS, and 261.3 to 270.6 ps and 250.5 to 270.7 ps at FF.

====  ===============  ===============  ===============  ===============
Lane  SS clk_smp       SS clk_qtr       FF clk_smp       FF clk_qtr
      mean / max (ps)  mean / max (ps)  mean / max (ps)  mean / max (ps)
====  ===============  ===============  ===============  ===============
0     459.2 / 466.8    452.6 / 461.1    311.9 / 317.3    299.5 / 310.5
1     461.0 / 468.5    452.7 / 461.2    313.5 / 318.9    299.5 / 310.5
2     462.1 / 469.7    472.1 / 480.5    313.8 / 319.2    308.5 / 319.6
3     461.0 / 468.6    472.2 / 480.7    312.8 / 318.2    308.6 / 319.7
4     460.8 / 468.3    477.1 / 485.5    313.0 / 318.4    320.9 / 331.9
5     462.1 / 469.6    477.8 / 486.3    314.2 / 319.5    321.5 / 332.6
6     470.0 / 477.5    480.2 / 488.7    320.2 / 325.6    322.8 / 333.8
7     472.0 / 479.6    478.6 / 487.1    322.1 / 327.5    321.3 / 332.3
====  ===============  ===============  ===============  ===============

Every lane is inside the 600 ps and 715 ps targets. The skew within clk_smp is 95.1 ps at SS and 78.8 ps at FF,
within clk_qtr 85.9 and 72.2 ps, and clk_smp against clk_qtr at a lane register at most 93.7 ps at SS and 65.8 ps
at FF, all against 100 ps (F7). The first ECO round put one SLVT buffer at the clk_qtr pins of lanes 2 and 3 to
bring their clk_qtr level with their clk_smp.

The registers of each clock see these mean arrivals from their clock pins (C8 ``clocks``, the mean over every
register of the clock), which is where the APB budgets count from. The last column is the farthest port register
from that mean:

=======================================  ========  ========  ========  ======================
Registers                                SS (ps)   TT (ps)   FF (ps)   Skew at SS (limit)
=======================================  ========  ========  ========  ======================
clk_smp, tap registers and port_open     422.8     327.3     276.3     18.2 ps (50 ps)
clk_half, coefficient output registers   409.0     319.9     272.9     22.5 ps (100 ps)
pclk, APB registers                      227.3     185.7     164.0     11.7 ps (500 ps)
tclk in shift mode, all port registers   681.9     513.1     418.4     48.2 ps (500 ps)
clk_half_out at its pin                  457.1     357.3     304.9
=======================================  ========  ========  ========  ======================

The clk_half_out row is the arrival at the output buffer beside the pin after the clk_smp edge at its pin, the mean
of the early and the late arrival, each corner in an OpenROAD session of its own on the finished database with the
functional SDC. The buffer hangs on a leaf of the coefficient registers' own trunk (``coef_leaf_5_net``), where the
tree step found it far enough ahead of the data for the neighbour's 80 ps of hold.

Paths between the functional clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between clk_smp, clk_half and clk_qtr is timed, and none is false (P). The relations are in ps at the
edges the constraints select.

========================  ==========================================  =====================  ===================
Launch to capture         Paths                                       Setup / hold relation  Exception
========================  ==========================================  =====================  ===================
clk_smp to clk_smp        Taps, fan-out and the lanes' sample path    1000 / 0, and 500      none
                                                                      between the edges
clk_smp to clk_half       Reset release, func_alive into the APB      1000 / 0               none
                          bridge's snapshot
clk_smp to clk_qtr        Reset release, start counter into           1000 / 0               none
                          bank_swap
clk_smp to clk_qtr        Hand-off into the banks, in each lane       2000 / -1000           multicycle
clk_smp to clk_half_out   port_open into coef_valid                   2000 / 0               multicycle
clk_smp to clk_half       divided_open into the divided resets and    2000 / 0               multicycle
and clk_qtr               the memory enables
clk_half to clk_smp       The enable into the lane enable registers   1000 / 0               none
clk_half to clk_half      Solver, memories, bank reader               2000 / 0               none
clk_half to clk_qtr       Swap request into bank_swap, read start     2000 / 0               none
                          into bank_sel
clk_half to clk_half_out  Coefficient port                            2000 / 0               none
clk_qtr to clk_half       Read-out of bank_data into the bank reader  2000 / -2000           multicycle
clk_qtr to clk_qtr        Block control and the lane banks            4000 / 0               none
========================  ==========================================  =====================  ===================

No path runs from clk_qtr to clk_smp. Each multicycle rests on an enable whose phase an RTL assertion checks
(handoff_phase, half_mid_phase, port_open_phase, divided_open_phase and divided_open_stop). At the coincident edges, timed without the multicycles, the
hand-off would miss setup at SS in every lane (worst -245.6 ps, lane 1) and hold at FF in lanes 4 to 7 (worst
-8.6 ps, lane 4), so it depends on its multicycle and the enable behind it. The read-out meets hold even at the
coincident edge (+82.9 ps at FF, lane 4), and its multicycle only adds margin (X).

Interfaces
----------

The tap bus and the coefficient port are budgeted at the pins, so the neighbour needs no particular clock
insertion for them. The APB budgets count from the APB registers' mean clock arrival, 227.3 ps after the pclk pin at
SS and 164.0 ps at FF, so the parent's APB registers should see pclk about as late. Margins are the worst slack of
the interface in the functional mode (C8).

===========================  ===================================  ========  ========  ========  =========
Interface                    Budget at the pin                    SS setup  SS hold   FF setup  FF hold
===========================  ===================================  ========  ========  ========  =========
Tap bus, clk_smp             valid from 450 ps after the rising   +208.1    +52.4     +157.0    +55.2 or
                             edge, held 40 ps after the next one                                more
Coefficient port,            valid 0.9 ns before the rising       +156.3    +130.6    +447.7    +26.3
clk_half_out                 edge, held 80 ps after it
APB inputs, pclk             4 ns input delay                     +4520.6   +133.3    +5056.5   +61.1
APB outputs, pclk            4 ns output delay                    +764.1    +187.9    +1194.8   +88.7
===========================  ===================================  ========  ========  ========  =========

At FF the worst hold path into every tap register starts at its synchronous reset, so the run lists no path from the
tap pins, and +55.2 ps (from the taps' falling-edge reset register) is a lower bound for them. prdata is decoded from paddr in the same access, so a path runs
from paddr to prdata through the block, and the 4 ns on each side leave it 2 ns inside (the APB outputs' setup
figure is that path). The interface's cycle-level behaviour is given in *Elorn-CAL interface*.

Resets, scan and mode changes
-----------------------------

rst_n resets the three functional clocks and presetn the APB registers. Both are asserted asynchronously and
released through their own two-flop synchronizers, and each may be pulsed alone. The sequences below are those of
*Elorn-CAL interface*, sections Clocks and reset release and Resets.

==========================  ==========================================================================================
Event                       What the neighbours see
==========================  ==========================================================================================
rst_n falls                 The fall is taken on the next clk_smp rising edge C (or on the edge just before it, for a
                            fall less than 0.3 ns after that edge at the pins). From C + 2 clk_half_out has no rising
                            edge, its last pulse has full width, coef_valid is low from C + 2 and the tap inputs are
                            ignored
rst_n rises                 clk_half_out edge 0 comes on the fifth clk_smp rising edge, if rst_n rose at least a setup
                            time before the first of them. STATUS.READY rises 68 clk_smp cycles plus 2 to 3 pclk
                            cycles later, and with RUN set the block initializes and sends the all-zero set
presetn rises               APB accesses are taken from the fifth pclk rising edge on. Software writes the
                            configuration registers again
==========================  ==========================================================================================

rst_n must stay low for at least 0.3 ns at the pin. Such a pulse is always caught and gives exactly one restart,
and a shorter one is either caught or ignored with no effect (*Elorn-CAL interface*, Stop at reset). The window in which a fall may be taken on either of two edges is measured by
``scripts/timing/reset_lead.tcl`` (run by ``scripts/timing/run_flat.sh``) on the finished top. The same script
checks that only the second retiming register reads the first and gives the first one's settle time, the setup
slack of that single path beyond the register's normal clock-to-output. On the fifth build of the release 1.1 top
(sources of ``44e8f65``, flow of ``6252deb``) it is 596.9 ps of the 1,000 ps cycle at SS and 763.0 ps at FF. The
window is 21.0 to 143.7 ps at FF, and -2.0 to 188.3 ps at SS, so at SS a fall less than 2.0 ps before an edge may
be taken one edge late, outside the specified 0 to 0.3 ns (open).

Scan chains
~~~~~~~~~~~

In shift mode (scan_mode and scan_en high) tclk is muxed onto every tree and the dividers are bypassed. There are 18
chains on scan_in and scan_out (S7).

=========  =============================  =======  =============  ================================================
Chains     Registers                      Flops    Shift cycles   Notes
=========  =============================  =======  =============  ================================================
2i         Lane i, clk_smp registers      2,354    2,354          Eight chains, one per lane
2i + 1     Lane i, clk_qtr registers      1,830    1,830          Eight chains, one per lane
16         Top, clk_half registers        4,771    4,771          Comes out inverted
17         Top, taps, APB, clk_smp and    939      938            Starts with the 193 falling-edge tap registers,
           clk_qtr registers                                      so it shifts in one cycle less than its length
=========  =============================  =======  =============  ================================================

The whole shift run of S7 takes 4,947 tclk cycles, and each chain gives its pattern out after as many cycles as
the table lists. The simulation delays every flop output by 100 ps in cell models that it writes at run time. With
the kit's zero-delay models, two links of chain 17 (u_clocks.phase[0] into start_count[4] and phase[1] into slow_n)
took the new bit on the same edge, because the capturing flop's clock leaf is seven cells deeper in the tree than
the launching flop's. Timing meets hold on both links in shift mode, by 19.4 ps at SS on the worse one (C8). The two
reset synchronizers (four flops) are kept off the chains, and so are the two divider registers, port_open and, from
release 1.1, divided_open and the three reset retiming registers, which scan_mode clears.
tclk is 100 MHz, and every data port is timed in shift mode with 4 ns of input or output delay, counted from the
registers' mean tclk arrival.

Into and out of shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

scan_mode may change only while clk_smp, tclk and pclk are stopped low. To enter shift mode, stop clk_smp and pclk
low, raise scan_mode and scan_en, then run tclk with psel low. To leave it, stop tclk low, lower scan_en, then lower
scan_mode, and restart clk_smp and pclk. Leaving shift mode acts like a pulse on both rst_n and presetn.
clk_half_out edge 0 comes on the fifth clk_smp rising edge after scan_mode falls, and the block must be programmed
again.

While scan_mode is high, clk_half_out carries tclk, coef_addr and coef_data show whatever the chains hold, and
coef_valid stays low, so the neighbour loads no word during test. scan_mode also holds the two divider registers
and port_open at 0, so when the clock muxes switch back at the fall of scan_mode, clk_half_out, clk_half and clk_qtr
stay low until edge 0 and coef_valid stays low until the port opens again. A directed bench of func, shift and func
at the top checks this with and without rst_n around the fall of scan_mode (*Design review*, finding F4).

Power
-----

The block draws 150.7 mW from VDD on the top-level workload (``test=workload``) at TT and 1.0 GHz (C8 ``power``),
which is about 215 mA at 0.7 V. The breakdown below is the third rebuild's (C4 and L5), whose total was 157.4 mW.

===================================  ===========  ===============================================================
Part                                 Power (mW)   Source
===================================  ===========  ===============================================================
Top's own cells                      11.2         C4, the total less the macros
Lanes, 8 x 15.58                     124.7        L5, each lane on its own random run
SRAMs, from their Liberty views      11.7         C4, 1.47 mW per 256x64 and 2.83 mW for the register file
SRAMs, as the specification assumes  9.8          1.5 mW per 256x64 and 0.8 mW for the register file
Total                                157.4        C4
===================================  ===========  ===============================================================

The figures add up only if the run counts each SRAM twice, with its Liberty power and with the assumed figure. Its
macro total (146.15 mW) equals the lanes, the SRAMs' Liberty power and the assumed 9.8 mW added together, so the
total may be about 9.8 mW high. The SRAM figures rest on the fakeram
models and are estimates, and the activity comes from a simulation without cell delays, so glitch power is left out.

Static IR drop at TT, with ideal supplies at the pins (C8 and RL2 ``ir``):

=====  =================  =================  =====================
Rail   Top (limit 2.0%)   Lane (limit 1.0%)  Sum (limit 3%)
=====  =================  =================  =====================
VDD    0.68% (4.78 mV)    0.38% (2.63 mV)    1.06%
VSS    0.99% (6.95 mV)    0.37% (2.62 mV)    1.37%
=====  =================  =================  =====================

Checks and open items
---------------------

C8 runs every check of ``signoff`` on the top, with the lanes through their Liberty views. The notes below say what
each check left out.

==============  ===============================================================================================
Check           What it covers and what it leaves out
==============  ===============================================================================================
Timing          Setup and hold at SS, TT and FF in both modes with 5% OCV on extracted parasitics. The top times
                the lanes through their views, so the flat check F covers the lanes inside the hierarchy. Paths
                through the SRAMs rest on their typical-only Liberty and are estimates.
DRC             The deck ran its 258 rules on the top (C8). Markers in rules that stock blocks also break are
                not judged, and the SRAMs are black boxes taken as their LEF pins.
LVS             The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device
                was extracted. The lanes are traced to their pins at the top and checked inside by RL2.
Antenna         Not checked, since the kit has no antenna rules.
Function        The bench passes on the RTL and on the synthesized and routed netlists, from three random
                register starts and from all ones (C8 ``bench`` and ``gatesim``).
Equivalence     Compared with scan_en low only, and the scan outputs are not compared.
Crossings       Structure only. Gray coding, pulse widths and data stability are left to the bench.
Power, IR       Estimates, for the SRAM reasons given above.
==============  ===============================================================================================

These items are still open on the release build (B):

==============================  ==================================  ============================================
Item                            Figure                              Reason
==============================  ==================================  ============================================
Lane netlist four-state check   bank_data unknown after reset in    Gate models' pessimism where a register's
                                the routed lane netlist             output reaches its own next state twice. The
                                                                    RTL check passes.
Mode change with SDF            reset_after and zeros_reset_after   The fall reaches the divider registers
                                fail at SS and FF, an rst_n fall    757.6 ps after the pin at SS (472.0 ps at
                                0.19 ns before a clk_smp edge       FF), and the interface promises the stop
                                gives one more clock pulse          from the next edge (design review F12)
Cell counts                     31,128 per lane and 49,474 in the   Above the first plan's estimate, and within
                                top after routing                   the locked ceilings.
Release 1.1                     Fifth build (``6252deb``), not      Skew within clk_half and tclk, the reset
                                signed off yet: clk_half 164.5 ps,  window at SS and six coefficient nets that
                                tclk 257.5 ps, reset window -2.0    leave the south strip (README, open items)
                                ps at SS
==============================  ==================================  ============================================

The figures of this document are release 1.0's unless they name release 1.1. Release 1.1 changes the reset
sequence as the table under Resets, scan and mode changes gives, and places the coefficient port's output gates
beside their registers. On its fifth build the port reads setup +531.6 ps at SS and hold +69.8 ps at FF
(``scripts/timing/path_report.tcl``), the top meets setup by 8.1 ps at SS and hold by 10.9 ps at FF at sign-off,
and no pin is over its slew limit; the other figures are given here once the 1.1 top is signed off.

Timing is met in B, C8 and R2 at SS, TT and FF in both modes: setup +76.5 ps (func) and +133.1 ps (shift) at SS,
hold +13.6 ps (func) and +4.5 ps (shift) at FF, and no pin is over its slew limit. The scan exit gives no stray clock
edge, since scan_mode clears the divider registers and port_open.

Own checks on the routed lane and the routed top
================================================

The project's own scripts cover what ``signoff`` does not measure. This record gives their results on the first
routed top; those on the later tops are in ``elorn_cal_rebuild.rst``, ``elorn_cal_rebuild_2.rst``,
``elorn_cal_eco.rst`` and ``elorn_cal_rebuild_3.rst``. The lane
was the routed lane of ``elorn_lane_route.rst`` (``6_final``, extracted with OpenRCX). The top was the routed top of
``elorn_cal_route.rst`` (``6_final`` of the flow files of ``cf644de`` with the finish hook of ``720db13``), extracted
the same way. The scan and four-state runs read the top's database before the finish hook ran again, which differs
only in the supply pins of one clock buffer.

Every script was seen to fail on a bad input, as listed at the end.

Results
-------

==================================  =======================================  ============================================
Script                              Input                                    Result
==================================  =======================================  ============================================
``scripts/scan/run.sh``             lane ``6_final``                         PASS, chains of 2,354 and 1,830 flops, 61 s
``scripts/scan/run.sh``             top ``6_final`` with lane ``6_final``    PASS, 18 chains, 4,947 tclk cycles, 15 min
``scripts/xcheck/run.sh``           RTL of both levels                       PASS
``scripts/xcheck/run.sh``           top ``6_final`` with lane ``6_final``    PASS, 828 and 1,015 cycles, 5.8 min
``scripts/xcheck/run.sh``           lane ``6_final``                         FAIL, bank_data unknown from cycle 72
``scripts/timing/path_report.tcl``  lane ``6_final`` with its SPEF           PASS, 87 s
``scripts/timing/path_report.tcl``  top ``6_final`` with its SPEF            PASS, 36 clock pairs, 3 multicycles, 215 s
``scripts/check_floorplan.tcl``     lane ``6_final``, top ``6_final``        PASS, top 59.9%, 594.0 x 207.9 um, channels
                                                                             8.62 to 8.66 um
``scripts/check_targets.tcl``       lane ``6_final``, top ``6_final``        PASS, 7.4% SLVT in the block, 5.1% in the top
``scripts/timing/run_flat.sh``      top and lanes ``6_final``, 4 sessions    FAIL, func SS passes, hold misses in the rest
``scripts/timing/lane_clocks.tcl``  top and lanes ``6_final``, SS and FF     FAIL, 25 misses at SS, 5 at FF
==================================  =======================================  ============================================

Scan chains
-----------

Chains are traced from the netlist itself (SI to the previous flop's output) and then shifted in Icarus with the
kit's cell models. Every scan flop sits on exactly one chain, 4,184 in each lane and 5,713 in the top. The only
flops off the chains are the four of the two reset synchronizers, and no chain ends on a synchronizer's first stage.
Chain 17 of the top starts with the 193 falling-edge tap flops, so it shifts in one cycle fewer than its length::

    SCAN chain 16: traced 4771 flops, 4771 cycles, inverting, pattern out after 4771 cycles, inverted PASS
    SCAN chain 17: traced 942 flops, 941 cycles, non-inverting, pattern out after 941 cycles, not inverted PASS
    SCAN PASS

Chain 16 is the sixteen lane chains and the top's own registers between them.

Four-state check
----------------

The routed top's netlist keeps every control output known after reset, after leaving shift mode and through the
zero-set burst::

    xcheck elorn_cal netlist: build 52.3 s, reset_shift 828 cycles 146.1 s, init 1015 cycles 150.9 s PASS

The routed lane shows bank_data unknown after reset. Every unknown bit was traced back to ``partial_sum[74]`` or
``g_bank[2,8,17].accumulate[27]``, whose next state is the same constant for every value of their unknown inputs.
It is the gate models' pessimism where a register's own output reaches its next-state logic twice, and the RTL run
passes. It stays in ``signoff/pending``. scan_out is not judged outside shift mode, since it shows the last register
of a chain there (``doc/interface.rst``).

Flat timing
-----------

``run_flat.sh`` reads both routed netlists with each lane's SPEF by instance, one corner and one mode per session::

    func/slow clk_smp setup WNS 8.79 TNS 0.00
    func/slow into a lane    setup slack     8.79 ps  u_taps.sample[90] -> g_lane[0].u_lane/prev_input[6]
    func/fast inside a lane  hold  slack    -4.17 ps  g_lane[0].u_lane/u_terms.residual_delay[0][3] -> ...
    shift/fast tclk hold WNS -158.75 TNS -45195.50
    shift/fast inside a lane  hold  slack   -16.00 ps  g_lane[7].u_lane/handoff_valid -> ...

=============  =========  =========  ============  =========  =========  ==========================
Session        clk_smp    clk_half   clk_half_out  clk_qtr    pclk       Verdict
=============  =========  =========  ============  =========  =========  ==========================
func SS setup  +8.8       +289.4     +131.4        +448.2     +803.7     PASS
func SS hold   +31.0      +51.5      +176.8        +41.8      +56.2
func FF setup  +134.9     +568.7     +286.2        +642.4     +1203.3    FAIL, hold -4.2 in lane 0
func FF hold   -4.2       +9.3       +74.5         +1.8       +18.5
=============  =========  =========  ============  =========  =========  ==========================

In shift mode every register runs on tclk. At SS setup has +170.3 ps and hold -90.5 ps, and at FF setup +354.7 ps
and hold -158.8 ps, with -16.0 ps inside lane 7. Both sessions fail.

The functional mode meets setup everywhere, and the worst paths cross into the lanes from the fan-out registers.
Hold inside a lane is 17 ps worse in the hierarchy than in the lane alone (+13.2 ps alone, -4.2 ps flat at FF).
The cause is not traced yet. The first suspect is the slew at the lane's clock pins, which the top's tree sets and
the lane's own run only assumed. The shift-mode misses are the ones that sign-off reports.

Clock insertion and skew at the lane registers
----------------------------------------------

``lane_clocks.tcl`` times the whole hierarchy flat in sta, with the lane's own netlist and SPEF in every instance,
and measures from the clk_smp pin with 5% early and late derates. On the routed top::

   lane               clock      sinks early min late mean  late max
   g_lane[0].u_lane   clk_smp     2354     614.3     743.0     757.9
   g_lane[5].u_lane   clk_smp     2354     493.1     602.7     616.6
   g_lane[7].u_lane   clk_qtr     1830     574.4     694.9     707.4
   clk_smp  sinks  19255  skew  235.5  late  757.9 at g_lane[0].u_lane/next_input[1]$_DFF_P_/CLK
   clk_qtr  sinks  14648  skew  230.2  late  742.2 at g_lane[0].u_lane/u_banks.held[16][45]$_DFF_P_/CLK

=================================================  ==================  ==================  ========================
Figure (SS, 5% OCV)                                Limit               Routed top          After the tree of 60dc673
=================================================  ==================  ==================  ========================
insertion at lane registers, clk_smp (late max)    600 ps              616.6 to 757.9 ps   598.7 to 600.2 ps
insertion at lane registers, clk_qtr (late max)    715 ps              610.0 to 742.2 ps   594.2 to 595.5 ps
skew within clk_smp                                100 ps              235.5 ps            140.8 ps
skew within clk_qtr                                100 ps              230.2 ps            91.7 ps
clk_smp against clk_qtr at a lane register         100 ps              123.0 to 165.7 ps   102.2 to 108.3 ps
=================================================  ==================  ==================  ========================

At FF the routed top misses the skew within clk_smp (180.6 ps) and clk_qtr (175.8 ps) and, in lanes 4, 6 and 7,
clk_smp against clk_qtr (108.2 to 127.9 ps). The routed top was built with the builder's lane trunk, which drives
four lanes from one buffer, so lane 0 is 141 ps later than lane 5. The last column comes from
``elorn_cal_clock_tree.rst``, on placement parasitics after the tree, and is not yet routed.

Bad inputs
----------

=================================================================  ===========================================
Bad input                                                          Seen
=================================================================  ===========================================
netlist copy with one SI pin moved                                 scan trace FAIL, shift FAIL
netlist copy with one flop dropped from a chain                    trace FAIL (1 flop on no chain)
netlist copy with one SE pin tied low                              trace FAIL, shift FAIL
top copy with a synchronizer first stage at the end of chain 17    trace FAIL (chain ends on it)
lane netlist with one SI pin tied low, flop outputs delayed        trace FAIL, chain 0 never shows the pattern
lane netlist with one scan flop's clock tied low, outputs delayed  trace PASS, shift FAIL on chain 0
lane SDC with a false path from clk_smp to clk_qtr                 path report FAIL, 892 endpoints hidden
lane SDC without the hand-off multicycle's comment                 path report FAIL, no reason, no assertion
lane copy with every third RVT cell swapped to SLVT                check_targets FAIL, 32.8%
top copy with lane 3 moved 5.4 um east                             check_floorplan FAIL, 14.05 um channel
lane SPEF of 4_cts read with the routed lane netlist               flat timing FAIL, 2,488 unannotated drivers
top with no clock tree (3_place)                                   lane_clocks FAIL, 4,778 sinks on one net
=================================================================  ===========================================

The four-state check was seen to fail on the routed lane netlist above and, in the previous session, on faulty RTL
copies.

Top clock tree and route
========================

The first run took the top from placement through the clock tree to global routing, with the routed lane's
final views. It decided the clock structure of the top. The divider registers sit at the root, the clk_smp tree carries a delay
that matches them, the memories hang on the register tree, and a few cells are placed by script where the placer
could not see what the clocks need.

The second run (from "Floorplan for routing" on) made the north band taller so that global routing converges, took
the top through detailed routing to GDS, and gave the top's first whole sign-off.

What ran
--------

Working tree on top of ``b4e0e48``, whose files were then committed as ``679036d`` (RTL) and ``8d65828``
(flow), with the top RTL that drives the divider registers into their muxes alone and
gives each lane its own control registers, the lane's scan enable tree, and the top's clock tree hooks
(``flow/scripts/elorn_cal_cts.tcl``, ``elorn_cal_post_cts.tcl``, ``elorn_cal_clock_report.tcl``,
``elorn_cal_rc.tcl``, ``elorn_cal_grt.tcl``) with the settings in ``flow/elorn_cal/config.mk``. Six threads::

    make -f flow/flow.mk cal-place NUM_CORES=4 ELORN_LANE_VIEWS=build/elorn_lane
    make -f flow/flow.mk cal-cts NUM_CORES=6 ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-grt NUM_CORES=6 ELORN_LANE_VIEWS=build/lane-views-final SKIP_INCREMENTAL_REPAIR=1

The last global route also had ``GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5
-allow_congestion -verbose`` in the configuration, taken out again after it (see Routing).

The top was placed with the lane's placed abstract, which is the same file as the routed lane's. Timing below is
taken one corner per session with the committed SDC, as sign-off reads it, on placement parasitics.

Clock tree
----------

The stock step could not run at all. ORFS calls ``repair_clock_inverters`` before the tree builder, and on this
netlist the builder then stops in ``sta::Sta::checkFanoutPreamble`` with signal 11. Our only inverters on a clock
are the divider's, which must stay single, so the hook replaces that command for the step.

The first trees showed what the hooks now do:

* Legalization inside the step moved the clock muxes 130 um north, and the root took 282 ps (``clk_smp (in)``
  25.8 fF, ``u_mux_smp.mux/Y`` 154 ps). The entry cells are placed at the pins and held.
* With the divider on the tree, the divided clocks reached the lanes 300 ps after clk_smp. The divider registers
  are clocked at the root. Their own inputs (phase counter, reset synchronizer) stay on the tree beside them, so
  that path crosses the insertion in one cycle (+12.8 ps at SS). Clocking those at the root as well needed 600 ps
  of hold delay on everything they feed.
* The planned latency block of the SDC also sets a source latency on the divider clocks, which ``unset_clock_latency
  [all_clocks]`` leaves in place (a 321 ps step at ``u_mux_qtr``). The hook and ``post_cts.tcl`` unset it.
* In a session with two corners, ``clk_half_out`` takes its latency at the other corner (coefficient hold
  -593 ps in the flow, -76 ps at the fast corner alone). The forwarded clock buffer is placed at the pin and moved
  up the tree until it leads the data by 150 ps, and the flow's own repair leaves the coefficient port to the
  one-corner checks.

==============================  ==========================  ===============
Slow corner, max rise (ps)      First tree (old placement)  This run, 4_cts
==============================  ==========================  ===============
Root (divider registers)        346                         32
Lane registers, clk_smp (mean)  1001                        627
Lane registers, clk_qtr (mean)  1459                        615
Lane pins, clk_smp / clk_qtr    666 / 1107                  329 / 338
Tap registers                   880 to 975                  623 to 713
clk_half registers              1093 to 1212                611 to 707
Memories                        1145 to 1212                660 to 691
==============================  ==========================  ===============

The lane adds 298.5 ps (clk_smp) and 276.2 ps (clk_qtr) behind its pins at SS. The clk_smp lane registers miss
the 600 ps maximum by 27 ps on average and 62 ps at the latest lane. The divided clocks meet 715 ps, and both
clocks meet each other at the lane registers within 13 ps. What is left is the lane trunk (about 240 ps from the
mux to the lane pins, with 67 ps between the nearest and the farthest lane) and the lane's own tree.

Timing at 4_cts, one corner per session:

=========  =======  ========  =======  ============  ======
Check      clk_smp  clk_half  clk_qtr  clk_half_out  pclk
=========  =======  ========  =======  ============  ======
Setup, SS  +12.8    +39.6     +295.0   +102.4        +820.7
Hold, FF   +20.0    +15.5     +27.8    +100.2        +14.2
=========  =======  ========  =======  ============  ======

In shift mode the fast corner misses hold by 51.4 ps (``u_solver.g_p[1]`` ``ce_in``), on paths between trees that
are asynchronous in functional mode, so the flow's repair never saw them.

Routing
-------

Global routing did not converge, so no detailed route ran. The first probe overflowed in two places. The placer
had put the coefficient output registers in the south strip under lane 6, and their 71 inputs crossed the lane,
where only M7 is free. The hook moves them into the east margin beside their pins, and that hot spot is gone. The
mouths of the memory channels overflow on the horizontal layers and remain. Global routing also dropped the
clocks' double spacing one net at a time and restarted its iterations for each, so ``elorn_cal_grt.tcl`` takes
the rule off the clock nets first. It also takes dont_touch off the balancing delay cells, because repair at
global routing stopped on one of them::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6956

With ``-allow_congestion`` the first pass finishes, but the stage routes again incrementally after repair, and
that pass has no such option::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

=================  ===========================  ==================================================
Global route       First probe                  Last run
=================  ===========================  ==================================================
Overflow, total    5,392                        3,245
M2 / M3 / M4 / M6  509 / 2,037 / 1,002 / 1,823  529 / 27 / 1,036 / 1,641
Usage              11.4%                        12.8%
Hot spots          lane 6, memory channels      memory channels (x 240 to 360 um, y 120 to 190 um)
=================  ===========================  ==================================================

A last run gave the memory row and 40 um below it the full capacity of M2 to M6 (region adjustment 0). At its
fifth round it still had 5,146 tracks of overflow in 3,776 cells, against 2,770 in 2,480 at the tenth round of the
run before. It was stopped unfinished at the end of the session, and the setting was taken out of
``elorn_cal_grt.tcl`` again, since nothing showed that it helped. The release of dont_touch before global routing
is committed but has not yet run through a whole global route.

Floorplan for routing
---------------------

The overflow sat where the memory buses leave the SRAM row. The memories block M1 to M4, so under the row only
M6 runs east and west. The placer had put the solver east of the row (50 to 60% density at x 360 to 520 um), and
the buses of five memories crossed the row's own area and the 10.9 um band below it to reach it. We placed the
top three ways from the same netlist (commit ``d32eef1``, ``make -f flow/flow.mk cal-place NUM_CORES=5`` with
the band and the memory positions set on the command line) and judged each by a global route of the placed
database without repair (``global_route -congestion_iterations 30 -allow_congestion``, M2 to M7, the platform's
layer adjustment)::

    [INFO GRT-0018] Total wirelength: 463757 um        (band 27 um, memories packed)

==============================  ==========  ============  ========================  ===========  ==========
Placement                       North band  Memory pairs  Global route overflow     Wire (um)    clk_half
                                                                                                 setup (ps)
==============================  ==========  ============  ========================  ===========  ==========
Last session (``b4e0e48``)      10.9 um     packed        yes, stopped in round 26  n/a          n/a
A                               27.0 um     packed        0                         463,757      +354.3
B                               27.0 um     spread        0                         504,036      +300.8
C                               16.2 um     spread        yes, stopped in round 29  n/a          +247.7
==============================  ==========  ============  ========================  ===========  ==========

Spread means each of the four memory groups centred on its own quarter of the width. The solver stayed in the
middle, so spreading only lengthened the buses. With the packed row and the taller band the solver sits under
its memories, and placement A was kept: ``ELORN_NORTH_BAND = 27.0`` (commit ``c48b548``). The core grows from
591.84 x 189.54 um to 591.84 x 205.74 um, and the die to 594.0 x 207.9 um (123,492.6 um2). Setup in the
table is the flow's placed report at SS with ideal clocks.

Route of the 27 um floorplan
----------------------------

The top was then taken to GDS from placement A with the flow files of ``cf644de`` (the tree hooks of
``8d65828``), ten threads::

    make -f flow/flow.mk cal-cts NUM_CORES=8 ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-grt NUM_CORES=10 ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-route NUM_CORES=10 ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-final NUM_CORES=10 ELORN_LANE_VIEWS=build/lane-views-final

Global routing converged in its first pass and kept no overflow after the stage's repair::

    Total          8745173        812003            9.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 551232 um

Detailed routing took 76 minutes (8.6 cores on average, 21 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 16010.      (first pass)
    [INFO DRT-0199]   Number of violations = 2078.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Judged one corner and one mode per session with the committed SDC and its 5% OCV, by the commands that are now
``flow/scripts/elorn_cal_stage_slack.tcl`` (``make -f flow/flow.mk cal-slack``, which repeated the shift-mode FF
figure):

=============  =======================  ===========================  ===========================
Clock          Setup SS, 5_1_grt        Hold FF, 5_1_grt             Hold SS, 5_1_grt
=============  =======================  ===========================  ===========================
clk_smp        -36.9 (reset into the    +20.2                        +20.1
               dividers)
clk_half       +241.9                   +20.0                        +59.0
clk_half_out   +58.4                    +111.8                       +220.8
clk_qtr        +404.5                   +31.8                        +83.6
pclk           +782.5                   +20.0                        +58.6
tclk (shift)   +124.4                   -165.5 (memory ``we_in``)    -98.0
=============  =======================  ===========================  ===========================

The flow's own report, with two corners and no derates, saw only the coefficient port (the two-corner artifact).

The ECO did not run
-------------------

``cal-eco`` reads the routed database one mode and corner at a time. Its setup round found nothing to do, since
with extracted parasitics the reset crossing into the dividers had +21.7 ps. The shift-mode hold round at FF
repaired 422 endpoints with 61 new or resized cells (-100.4 to +10.1 ps), and then routing the change failed twice:

* ``global_route -end_incremental`` stopped with GRT-0116 (congestion), although the full global route had none.
* With ``-allow_congestion`` there, ``detailed_route`` read guides for every net (464,317, against 453,725 in the
  flow's route), assigned tracks to all of them again and counted 621,477 violations at 30% of its first pass. It
  was stopped. A third try with a full ``global_route`` ahead of the incremental one behaved the same and was
  stopped in its first pass.

So the database went to the finish without an ECO, and the ECO stage stays open. What we saw is that the router
took every net as new once the global route had run in a session that read the routed database from disk. The
repair itself works, as the log shows.

Finish and sign-off
-------------------

The first sign-off run of the routed top failed the grid check on two pins::

    fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late):
      u_coef_port.u_clock_out.buffer/VDD, u_coef_port.u_clock_out.buffer/VSS

That buffer drives clk_half_out and has been dont_touch since the floorplan, and global_connect skips such cells
(``[WARNING ODB-0383] ... is marked do not touch and will be skipped in global connections``). The finish hook
``flow/scripts/elorn_cal_final.tcl`` (``720db13``) takes the marks off ahead of the stage's own global_connect, and the
finish step ran again on the same routed database (``do-6_report do-gds``). Afterwards no supply pin is on no net,
the grid check passes 7 of 7 and the power check 4 of 4, where it had stopped on the same buffer.

The whole run on that database, ``signoff run signoff/elorn_cal.toml -j 10 --out build/signoff/elorn_cal -D
lane_views=build/lane-views-final``, ended ``SIGNOFF FAIL elorn_cal (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, electrical, record;
open: levels``. drc passed on 252 of the die's 1,260 windows (80,716 markers in 17 rules that stock blocks break too,
not judged), and lvs passed 7 of 7 with the metal traced to the cell pins. record failed only because
``runs/signoff.csv`` had no row for the top yet. Its misses:

=================================  ==========================================================  ===================
Check                              Seen                                                        Cause
=================================  ==========================================================  ===================
slack, hold in shift mode          -90.5 ps SS (110 endpoints), -113.3 TT, -158.8 FF (656)     no shift-mode hold
                                                                                               repair (no ECO)
electrical, slew                   132 SE pins of the coefficient port at 1.45 ns (0.32)       scan enable tree
                                                                                               built before the
                                                                                               registers moved
electrical, port_buffers           scan_out[16] with no buffer                                 chains stitched
                                                                                               after buffer_ports
clocks, port_skew                  tap registers 74.1 ps at SS, 53.2 at TT (50)                one-level strip tree
clocks, slew                       11 clock pins 106.6 ps at TT (60)                           same tree
ir, drop/VSS                       6.83% (47.8 mV) at y 10.8 um under lane 4 (2.0%)            rail without vias
gatesim, final, test=shift         coef_valid follows scan data during shift                   valid_q and port_open
                                                                                               are on the chains
=================================  ==========================================================  ===================

The pending rows for these misses were written while the run went on. Afterwards ``--only
lock,design,gatesim,ir,clocks,electrical,levels`` found every one of them OPEN, and ``--only
lock,design,placement,size,parasitics,slack,power,exceptions,bench,goals,record --record`` found slack OPEN and wrote the
top's figures to ``runs/signoff.csv`` (setup +55.0 ps, hold -158.8 ps, 6,368.3 um2 of cells, 158.3 mW).

The IR drop sits on the top VSS rail of the south strip. Between x 290 and 360 um that rail has one via stack to the
M5 straps, and every rail below it has 13::

    VSS 10.80 VIA45_1_2_58_58 1
    VSS 10.26 VIA45_1_2_58_58 13

The rail runs along the lanes' bottom edge, inside the 1.08 um halo of the lanes' macro grid, which keeps the core
grid's vias off it. The gate-level shift run is traced in ``coef_port_shift.rst``.

Setup passes in both modes at every corner, and so do functional hold, the port budgets, crossings, equivalence,
routing, placement, macros and the bench on RTL and on the synthesized netlist.

What was not done
-----------------

* The ECO stage does not finish (see above), so shift-mode hold is left for a repair before routing.
* The clock tree hooks of ``60dc673`` have only run to the tree (``elorn_cal_clock_tree.rst``).
* The misses above need a rebuild from the tree on (scan enable, port buffer, strip grid, tree), and the shift fix
  of the coefficient port a new synthesis.

Shift-mode hold of the top between the tree and global routing
===============================================================

On the second rebuild (the record "Both levels rebuilt on a new machine, the top with hold repair on global-route
parasitics", section Stage figures) the shift-mode step after the tree left the top at +16.8 ps of hold at FF on
placement parasitics, and the step after global routing read -60.3 ps at 320 endpoints. We traced that move on
copies of the rebuild's databases (flow files of ``4522ad6``). Two things add up to it. On the same netlist the
placement estimate of the tclk feed net and of the memory clock pins' leaf wires is far from what global routing
gives. Then the repair at global routing rebuilds that same tclk net after the tree hook has balanced the shift-mode
arrivals on it. Both sit on the clock side. The data side moves by a few ps only.

How it was measured
-------------------

Each figure comes from an OpenROAD session (26Q2) on a copy, started through ORFS's ``run`` target with the top's
configuration, ``CORNERS=fast`` and two threads. The session reads the shift SDC with ``::clock_tree_built`` set,
the flow's wire parasitics file, propagated clocks and the coefficient port's hold exception, as the shift-mode
step does, and then either estimates parasitics from placement, routes the database globally in the session with
the flow's layers (M2 to M7, clocks from M4) and arguments and estimates from that route, or reads a SPEF. It lists
the worst path to every endpoint within 150 ps with its launch and capture clock arrivals, and the full paths of
the worst endpoints. These session scripts were kept outside the repository. With only the fast Liberty loaded the
rebuild's database reads +16.79 ps, as the flow's two-corner step did. Figures are at FF, in ps, for register to
register paths.

===========================================================  =====================  ====================  ==========
Database                                                     Parasitics             Worst hold            Below zero
===========================================================  =====================  ====================  ==========
``4_cts`` of the rebuild, after the tree and its shift step  placement estimate     +16.8                 0
same                                                         global route           -29.8                 175
``5_route`` of the rebuild (routed, before the ECO)          ``6_final.spef``       -7.2                  10
same                                                         placement estimate     -21.4                 25
same                                                         global route           +0.5                  0
===========================================================  =====================  ====================  ==========

The routed figure is the one that sign-off found on that database before the ECO. The -60.3 ps of the rebuild was
read on the database that the flow's global route stage wrote, which already carried that stage's repair and its
functional hold buffers.

Where the step lies
-------------------

Of the 50 worst endpoints of the global-route session, 49 are inputs of the 256x64 memories and one is an input of
the 64x64 register file, all on clk_half and all launched from APB registers on pclk's tree. Against the placement
estimate, on the same endpoints:

=======================================================  ===============
Part of the path (mean over the 50 endpoints)            Change in ps
=======================================================  ===============
Launch clock, tclk pin to the APB register               -69.5
Capture clock, tclk pin to the memory's clock pin        -21.4
Data path                                                +6.7
Clock reconvergence credit                               -9.3 on slack
Hold slack                                               -47.5
=======================================================  ===============

The parts do not add up exactly, because 7 of the 50 endpoints have another worst path in each session. Both clocks
start on one net. tclk enters at the north edge at x = 407.7 um, and behind the placement buffers (place7293, a
BUFx2) a single net runs to the test buffers of the four muxes, three of them at the clk_smp pin near x = 284 um on
the south edge and pclk's in the north-west corner. The tree hook moved the muxes there, after placement had
repaired the net. The estimate takes it as a clock wire on M5 (19.3 ohm/um), while global routing laid it mostly on
M5 and M6 (about 240 and 300 um of guides), and M6 has 11.9 ohm/um. On the worst endpoint
(u_solver.g_p[2].u_p.u_macro/addr_in[4]):

=============================================  ====================  ====================
                                               Placement estimate    Global route
=============================================  ====================  ====================
Load of the tclk net, fF                       92.2                  97.3
Wire delay to pclk's test buffer, ps           246.7                 171.7
Slew there, ps                                 818.8                 586.8
Wire delay to clk_half's test buffer, ps       192.8                 142.4
Slew there, ps                                 620.9                 486.3
Wire delay into the memory's clock pin, ps     50.1                  79.5
Hold slack, ps                                 +21.4                 -29.8
=============================================  ====================  ====================

Over the 50 endpoints the tclk net loses 64.5 ps towards pclk's mux and 50.4 ps towards clk_half's, so pclk's tree
moves 14 ps earlier against clk_half's on that net alone, and the test buffers add 2 ps more through their input
slew. The memory clock pins hang on leaf nets that global routing lays on M2 to M4, at up to 46 ohm/um, and their
last wire comes out 27 ps slower on average. The tree's other wires add a few ps each.

Global routing rebuilds the tclk net
------------------------------------

The functional SDC leaves tclk a data net, and at 0.6 to 0.8 ns of slew it is the kind of net that repair fixes. We
ran the flow's global route stage on a copy of ``4_cts`` up to its design repair (the stage's SDC, the
``elorn_cal_grt.tcl`` hook, pin access, global route, ``repair_design_helper``). It reported the rebuild's own
figures::

    [INFO RSZ-0034] Found 268 slew violations.
    [INFO RSZ-0039] Resized 51 instances.
    [INFO RSZ-0038] Inserted 279 buffers in 224 nets.

and turned the tclk net into place7293 as a BUFx6f with BUFx16f buffers wire13050 (west), wire13051 (south) and
wire13052, the same instances that the routed database has. The delay cells behind the test buffers were left as
they were, but the arrivals ahead of them moved by about 100 ps on a global route. Taking pclk's feed early and
clk_half's late at their muxes' B1 pins, the difference between them was 70.6 ps on the placement estimate and 43.9
ps on the global route of ``4_cts``, and 33.8 ps on the global route of the routed netlist (33.0 ps extracted). The
balance the tree hook had set on the bare net was therefore gone before the step at global routing started.

Estimates against the routed top
--------------------------------

On the routed netlist, where the tclk net is already buffered, the estimates were set against the extraction
endpoint by endpoint. The table gives the estimate's slack less the extracted one.

=================================================  ======================  ===================  ================
Parasitics on ``5_route``                          Worst 50 extracted,     Worst 300, mean      Within 5 ps of
                                                   mean / mean abs         abs                  300
=================================================  ======================  ===================  ================
placement estimate (the flow's)                    +7.2 / 17.6             8.8                  145
global route (the flow's layer values)             +19.2 / 19.3            9.2                  118
global route, layer R and C fitted to the SPEF     +15.7 / 16.4            8.0                  148
placement, clock wires at the SPEF's mean per um   -0.2 / 16.2             10.2                 114
=================================================  ======================  ===================  ================

The fitted values came from a least-squares fit of the extracted R and C of 11,975 routed nets against their routed
length per layer and via count in ``6_final.def``, divided by the ratio of global-route to routed wire (592,254
against 504,860 um). Neither change of values brings the worst endpoints close. The routed top's worst endpoints are
scan-in pins of chain links inside clk_half's tree (snap_word, fill_word, block_count), where the wire into the
capture leaf buffer clkbuf_leaf_43_clk_half is 27 to 32 ps slower in the extraction than in either estimate. That
wire belongs to clknet_5_2__leaf_clk_half, which is routed over 135 um on M3 to M6 with 80 vias, against about 83 um
of Steiner tree, and extracts to 3.93 kohm and 24.0 fF, where placement estimates 1.93 kohm and 14.3 fF and global
routing 2.58 kohm and 22.1 fF. Long wires with no neighbours go the other way. net13050, the repaired tclk net's 137
um on M5 down the centre channel, extracts to 11.2 fF against 24.4 fF estimated. A routing detour on one net and the
missing neighbours of another are not something a per-layer value can carry, so we left the estimate alone.
Estimating from a global route in the tree's shift-mode step was not taken up either, since on the routed netlist it
is no closer to the extraction than the placement estimate.

Fix
---

The tree hook now runs the flow's design repair after the forwarded clock and before the shift-mode balance
(``elorn_cal_post_cts.tcl``, ``5115497``). At that point the functional SDC is loaded and tclk is a data net, so
the repair buffers the tclk net, and the feeds are balanced on the net that routing keeps. This goes into the next
rebuild. We ran the tree stage with it on a copy of the rebuild's ``3_place`` (the working tree of ``5115497``,
whose code lines are those committed)::

    make -C <worktree> -f $FLOW_HOME/Makefile DESIGN_CONFIG=<worktree>/flow/elorn_cal/config.mk \
      WORK_HOME=<scratch> ELORN_LANE_VIEWS=build/lane-views-final NUM_CORES=2 DONT_USE_CELLS='...' do-4_1_cts
    make ... run RUN_SCRIPT=<worktree>/flow/scripts/elorn_cal_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

with a ``3_place.sdc`` written from ``constraints/elorn_cal_func.sdc``, because the rebuild's was not among the
copies. The repair put 156 buffers on 131 nets and resized 5 cells, among them place7293 (now a BUFx5) with two
BUFx16f towards pclk's mux and two towards the others. The tclk feeds then took 0, 5, 3 and 11 delay buffers (0, 4,
3 and 7 before), functional hold repair put in 2,341 buffers (2,332 before), and the shift-mode step 1,406 (1,572
before). The stage took 7 minutes on two threads. A copy of ``4_cts`` given the same repair and balance by a
session script went through the global route stage's repair (224 buffers on 187 nets) with its tclk net untouched.

===========================================================  ==================  ==================
Shift hold at FF, same database                              Rebuild (4522ad6)   With the fix
===========================================================  ==================  ==================
Placement estimate after the tree's shift step               +16.8               +20.0
Global route of the same database                            -29.8 (175)         +6.0 (0)
Placement less global route, global route's worst 50         47.5 mean           10.0 mean
Placement less global route, global route's worst 300        34.6 mean           5.8 mean
Clock skew against the routed top, its worst 300             21.3 mean abs       10.4 mean abs
Clock skew against the routed top, its worst 50              -36.4 mean          -20.0 mean
===========================================================  ==================  ==================

The clock skew rows compare capture less launch arrival, after the reconvergence credit, on the same register pairs
of the routed top before the ECO, whose netlist differs by the later hold buffers. What is left between the
placement estimate and the global route is mostly the repaired tclk net itself, whose branches still run long
between buffers. On the global route's worst 50 endpoints placement puts 27 ps more delay on the branch to pclk's
mux and 18 ps more on the branch to clk_half's, so the placement estimate stays about 10 ps optimistic there. The
tree's margin of 20 ps covers it on these copies. The 20 ps at the routed top's worst endpoints is the detoured
clk_half net above, which only the routed database shows and which the ECO takes care of.

Not run or not checked
----------------------

The corrected flow was not run past the tree stage, so there is no global route stage, routed database or sign-off
with the fix, and the figure that the step at global routing would read after the flow's own repair and functional
hold buffers is not known. The claim that global routing's repair leaves the repaired tclk net alone rests on the
copy of ``4_cts`` that a session script repaired and balanced like the hook, not on the tree stage's own output.
Slow-corner shift hold and the functional mode were not compared between the estimates. In the sessions that read
the shift SDC on an already repaired database, the input delays take another reference register than in the flow's
step, so paths from the APB and scan input ports read differently (by 8.6 ps at the worst of them), and those were
left out of the figures above. Setup and the functional mode of the tree stage with the fix were not reported.

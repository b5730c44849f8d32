Both levels rebuilt on a new machine, the top with hold repair on global-route parasitics
=========================================================================================

The machine of ``elorn_cal_rebuild.rst`` was replaced, and its build folder with every database went with it. Both
levels were built again from committed files. The lane files had not changed, and the lane came out as before. The
top took the fixes that its first rebuild called for, listed below, and this is its second rebuild from synthesis.

Lane
----

Built from ``d383c28`` (lane files unchanged since ``f4fa48a``), 8 threads::

    make -f flow/flow.mk lane-synth lane-floorplan lane-place lane-cts NUM_CORES=8
    make -f flow/flow.mk lane-grt lane-route lane-final NUM_CORES=8
    make -f flow/flow.mk lane-views ELORN_VIEW_SOURCE=6_final ELORN_VIEW_DIR=build/lane-views-final NUM_CORES=8
    signoff run signoff/elorn_lane.toml -j 6 --out build/signoff/elorn_lane

The routed lane repeated the earlier one exactly: 32,575 cells, 4,568.6 um2, 7.8% SLVT, 61.6% of the core, clk_smp
+33.4 / +10.3 ps and clk_qtr +189.8 / +16.1 ps (setup at SS / hold at FF, the flow's report on ``6_final``). Global
placement took 2 minutes 55 seconds, the tree 1 minute 40, global route 4 minutes 47 and detailed route 27
minutes 54 (8 threads). Its whole sign-off ended as before::

    SIGNOFF OPEN elorn_lane (not signed off): 26 passed; open: sdc; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

with setup +32.0 ps and hold +12.7 ps, the only open check being the locked ``clk_qtr_*`` name of
``signoff/pending``.

The views were written with the script of ``d5ed1bd``: setup constraints from a 100 ps edge on every data input,
hold constraints from an ideal edge, and 100 ps as each data input's max_transition. On lane 0's sample_prev[5] that
moved setup from -117.8 to -88.8 ps at SS and left hold at 153.4 ps. The abstract is the same file from ``4_cts`` and
from ``6_final``.

Fixes carried into the top
--------------------------

========================================  ==========================================================================
Miss of the first rebuild                 Change
========================================  ==========================================================================
Shift-mode hold, -84.1 ps at FF           A second shift-mode step after the flow's global route, on routes made in
                                          its own session (``elorn_cal_grt_hold.tcl``, ``cal-grt-hold``,
                                          ``d383c28``), margin 10 ps (``4522ad6``).
Functional hold at FF, -11.4 ps           Hold margin at global route 25 ps instead of 20 (``4522ad6``), and the
                                          clock fix below for the registers involved.
Port skew (port_open) and clk_smp skew    The clock block's start-up registers, placed about 145 um north of the
and clock slew (u_sync_rst.first)         strip, hang on a leaf buffer of their own beside them instead of a strip
                                          leaf's long branch (``d383c28``, ``394c35f``).
Flat setup into lane 0, -99.6 ps          Lane views with setup at a 100 ps input edge and that edge as the pins'
                                          max_transition (``d5ed1bd``), and repair 30% under the slew limits
                                          (``fcb1b2d``).
scan_mode slew, 0.83 ns                   scan_mode buffered at placement (``fcb1b2d``).
Long-wire buffers up to 0.54 ns           Repair 30% under the slew limits (``fcb1b2d``).
Written netlist                           Chain output nets with their own names (``fcb1b2d``).
========================================  ==========================================================================

What ran
--------

The top's stages ran on 8 threads (placement on 6) from the working tree as committed, in this order::

    make -f flow/flow.mk cal-synth cal-floorplan cal-place NUM_CORES=6 ELORN_LANE_VIEWS=build/lane-views-cts
    make -f flow/flow.mk cal-cts cal-shift-hold NUM_CORES=8 ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-grt-hold NUM_CORES=8 ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-route cal-final NUM_CORES=8 ELORN_LANE_VIEWS=build/lane-views-final

Placement first ran on the lane's ``4_cts`` views. When the tree step was started on the routed lane's views, ORFS
saw a newer LEF and redid the top from the synthesized netlist's database on, so every figure below comes from the
routed lane's views. The tree step was stopped once and started again with ``394c35f``, which gathers the far
registers on one leaf buffer (the first try gave each of the ten its own 140 um wire on one trunk net). The global
route stage was stopped twice in hold repair, at margins of 45 ps (functional, 6,408 endpoints) and 35 ps (shift
mode, 4,848 endpoints), both at about 100 endpoints a minute, and ran to the end at 25 and 10 ps. The shift-mode
step at global route then ran alone on the flow's unchanged global-route database (ORFS's ``run`` target with
``RUN_SCRIPT=flow/scripts/elorn_cal_grt_hold.tcl``, as ``cal-grt-hold`` runs it), and the stage bookkeeping was
recorded after it.

Stage figures
-------------

From the flow's stage reports (two corners in one session, setup at SS, hold at FF) unless marked.

=====================  ==========================================================================================
Stage                  Figures
=====================  ==========================================================================================
Synthesis              43,597 cells, 72,101.7 um2 with the lanes and SRAMs (as before)
Placement              42,785 cells, utilization 59.5%. Repair put 1,363 buffers on 376 nets (1,084 on 314 before),
                       with the slew margin and the lanes' new pin limit. clk_smp +222.2 ps at SS.
Clock tree             The far leaf: u_clocks.u_sync_rst.first, start_count[5:0], slow_n, port_open and
                       func_alive, at y = 144.9 to 147.1 um, on strip_far_0. Delays: 5 units ahead of the block
                       control tree, 2 ahead of mux_half, 1 ahead of the clk_smp lane trunk, 4 ahead of the strip.
                       tclk feeds: 0, 4, 3 and 7 delay buffers for smp, half, qtr and pclk, shift arrivals within
                       6.9 ps. Functional hold repair: 2,332 buffers. After it 46,212 cells, clk_smp +11.3 / +20.0
                       ps, clk_half_out +1.9 ps.
Shift-mode step        On placement parasitics: SS -53.9 ps (82 endpoints), FF -80.6 ps (500) before; 1,572 buffers;
(tree)                 after it +50.8 ps at SS and +16.8 ps at FF.
Global route           No overflow, 587,150 um before repair. Repair put 279 buffers on 224 nets, then 1,950 hold
                       buffers at a 25 ps margin (1,930 endpoints under it). After it 50,002 cells, utilization
                       60.2%, clk_smp +4.6 / +25.1 ps, clk_half +84.1 / +23.4 ps; clk_half_out -13.9 ps in the
                       two-corner session, which mixes the corners' latencies on a forwarded clock.
Shift-mode step        On a global route in its own session: FF -60.3 ps (320 endpoints below zero, 446 under the
(global route)         10 ps margin), SS +25.7 ps before; 565 buffers; after it FF -11.1 ps (3 endpoints), SS +61.2
                       ps, 590,140 um of wire, no overflow. The tclk feeds' delay cells came through the flow's
                       global route stage unchanged (same cells and masters), so the step between the two shift
                       estimates (+16.8 to -60.3 ps at FF) lies in the wires.
Detailed route         0 violations after the 8th pass (17,112, 2,378, 1,591, 59, 12, 8, 8, 0), 50 minutes 24 on 8
                       threads, 21.3 GB peak. 50,567 cells, clk_smp +4.1 ps, clk_half +85.1 / +12.8 ps in the
                       flow's report on the routed database.
Finish                 50,567 cells (50,552 without the lanes and SRAMs in ``scripts/check_targets.tcl``), 5.0% SLVT,
                       utilization 60.2%. The flow's report on the extracted database, both corners in one session
                       with one SPEF: setup clk_half +57.3, clk_smp +84.9 ps; hold at FF clk_half -8.6, clk_qtr
                       -8.5, clk_smp -1.6 ps.
=====================  ==========================================================================================

Sign-off
--------

On the finished database, with the routed lane's views::

    signoff run signoff/elorn_cal.toml -j 10 --out build/signoff/elorn_cal -D lane_views=build/lane-views-final

It took 39 minutes (drc alone 37) and ended::

    SIGNOFF FAIL elorn_cal (not signed off): 24 passed; failed: gatesim, record; open: slack, clocks, electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults

The 24 passes include drc (252 of the die's 1,260 windows; 81,625 markers in 18 rules that stock blocks break too,
none judged), lvs (7 of 7, metal traced to the cell pins), ir, routing, equiv, rtl, crossings, power and mutants.
``levels`` is open on the lane's own open ``sdc`` row. ``gatesim`` failed on a miss that had no row in
``signoff/pending`` when the run started, and ``record`` because ``runs/signoff.csv`` still held the first routed
top's figures (cell area 6,368.3 um2, hold -158.8 ps, setup +55.0 ps) and lacked two. Both were then taken up
With the rows of ``signoff/pending`` rewritten for this run, ``signoff run ... --only
gatesim,electrical,slack,clocks`` found each of the four OPEN on its row, and a ``--record`` run of the checks that
carry figures (bench, size, placement, sdc, exceptions, constrained, slack, power, routing) wrote this run's figures
to ``runs/signoff.csv``. A second whole run on the same database with those rows (``--out
build/signoff/elorn_cal_2``, 36 minutes) ended::

    SIGNOFF OPEN elorn_cal (not signed off): 25 passed; open: gatesim, slack, clocks, electrical, levels; not
    applicable: frozen, antenna, rebuilt, faults

with the same figures, ``record`` passing (19 of 19) and drc again clean of judged markers. The run's figures: 43,582 synthesized cells, die 123,490 um2, core 121,770 um2, 6,706.9 um2 of
the top's own cells, 504,860 um of wire, 157.42 mW, setup +84.9 ps, hold -7.2 ps, 25,253 timed endpoints.

================================  ==================================  ==================================
Check                             First rebuild (``fcb1b2d``)         This run
================================  ==================================  ==================================
slack, shift hold at FF           -84.1 ps, 643 endpoints             -7.2 ps, 10 endpoints (31.0 ps)
slack, shift hold at SS / TT      -54.0 / -63.0 ps                    met
slack, func hold at FF            -11.4 ps, 8 endpoints               -7.2 ps, the same 10 scan-in pins
electrical, slew at SS            117 pins, worst 0.83 ns             34 pins, worst 0.407 ns
clocks, port skew at SS           83.2 ps (port_open)                 63.2 ps (port_open)
clocks, slew at TT                24 pins, 293.1 ps                   5 pins, 84.65 ps
gatesim, final netlist            passed                              fails from one of four starts
ir                                VDD 0.68%, VSS 1.88%                VDD 1.28%, VSS 1.71% (12.0 mV)
drc, lvs                          drc unfinished; lvs 7 of 7          0 judged markers in 252 of 1,260 windows; lvs 7 of 7
================================  ==================================  ==================================

Hold. The ten endpoints are scan-in pins of chain links (the worst u_apb_bridge.snap_word[48] into snap_word[7],
then u_solver.fill_word and the bank reader's bank_sel) inside the builder's clk_half tree: on the worst one the
capture leaf (clkbuf_leaf_43_clk_half, 20 sinks, 80 ps of delay at FF) arrives 76 ps after the launch leaf. The
functional SDC holds scan_en low, but the SI hold check is not conditioned on it, so the same pins miss in both modes.
Every other endpoint between the trees, the APB window into the memories among them, now passes.

Slew. What is over are the inputs of repair's long-wire buffers (wire7502, wire8504 and so on). Repair aimed 30%
under the limit on global-route parasitics, and the routed wires came out up to 80% slower. The scan_mode mux selects
and every lane input (limit 100 ps from the lane views) are within their limits.

Port skew. port_open now hangs on the far leaf with the clock block's other start-up registers, 145 um north of the
strip, and arrives 63.2 ps after the mean of the tap registers at SS. The 140 um wire from the strip trunk's last
level to that leaf is the difference.

Gate-level bench. All 11 runs pass from all-ones registers and from the first and third random starts. From the
second, every run stops at time 0, before any clock edge, in the lane RTL's handoff_phase assertion of lane 3.
That assertion is disabled only by the lane's reset inputs, which come from top registers that start at random
values, so it can fire before any reset; the values at time 0 were not traced. The first rebuild's netlist passed
from every start.

Flat timing and own checks
--------------------------

``make own-checks`` on the same database with the routed lane (run as its parts, in parallel):

=====================  ==========================================================================================
Check                  Result
=====================  ==========================================================================================
flat, func, SS         PASS: clk_smp +44.7 ps (+102.2 ps into the lanes, u_taps.sample[1] into lane 7),
                       clk_half +107.3, clk_qtr +396.2, pclk +761.2 ps; inside the lanes +44.7 ps
flat, func, FF         FAIL: hold -7.2 ps (clk_half, the scan-in pins above), -3.0 ps at one top clk_smp
                       endpoint; inside the lanes +13.7 ps, into them +3.7 ps
flat, shift, SS / FF   PASS at SS (tclk hold +27.0 ps); FAIL at FF, -7.2 ps as in sign-off; inside the lanes
                       +19.4 ps
lane clocks, SS        FAIL: clk_smp insertion 599.7 to 628.9 ps (limit 600), clk_qtr 565.5 to 594.7 ps; skew
                       158.5 ps in clk_smp, 116.9 ps in clk_qtr; clk_smp against clk_qtr 112.1 to 163.4 ps
lane clocks, FF        FAIL: clk_smp skew 119.6 ps (latest u_clocks.start_count[3] on the far leaf), clk_smp
                       against clk_qtr 100.3 ps in lane 5; clk_qtr skew 90.2 ps
scan                   PASS, 18 chains, 4,947 tclk cycles (chain 17 now shifts in 941)
four-state             top netlist PASS; lane netlist FAIL as before (``signoff/pending``)
path report            PASS on both levels
floorplan              PASS on both levels
targets                PASS, 7.4% SLVT over the design, 5.0% in the top
=====================  ==========================================================================================

The lane clocks. The four east lanes get clk_smp about 20 ps later and clk_qtr about 25 ps earlier than the west
ones. In lanes 0 to 3 clk_qtr's mean is 8 to 15 ps ahead of clk_smp's, in lanes 4 to 7 43 to 62 ps, where the plan
puts it 15 ps behind. The first rebuild had all lanes within 575.2 to 602.4 ps. A first look at the finished database: the
lane trunks' buffers stand where the tree hook put them, mirror images about the centre (each half's nets span 140.4
and 72.1 to 72.9 um), yet at the lane pins (OpenROAD, SS, extracted, no derate) clk_smp arrives at 271.6 to 275.4 ps
in lanes 0 to 3 and 285.5 to 297.1 ps in lanes 4 to 7, and clk_qtr at 284.8 to 289.2 ps and 259.0 to 264.6 ps. The
difference therefore lies in the routed wires of the trunks' two halves (layers or detours), which were not read
further.

What was not run
----------------

The ECO stage was not run on this database. The routed wires of the lane trunks, where the east lanes' clock offset lies, were not read, and the move of the
shift-mode estimate between placement and global routing was not traced.

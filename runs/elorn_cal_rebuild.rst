Top rebuilt with the fixes of its first sign-off
================================================

The first whole sign-off of the routed top (``elorn_cal_route.rst``) left seven misses. This run rebuilt the top
from synthesis with a fix for each one that the layout can take, routed it, and signed it off again. It also
carried the RTL of ``d063011`` (coef_valid held low in shift mode) and the balanced clock trunks of ``60dc673``
through layout for the first time.

What ran
--------

A clean clone of ``b9f35ae``, 8 threads for every stage, on the routed lane's views::

    make -f flow/flow.mk cal-synth cal-floorplan cal-place cal-shift-hold cal-grt NUM_CORES=8 \
      ELORN_LANE_VIEWS=build/lane-views-final
    make -f flow/flow.mk cal-route cal-final NUM_CORES=8 ELORN_LANE_VIEWS=build/lane-views-final

The clone took ``7169649`` (the stage bookkeeping of ``flow/scripts/stage_inputs.tcl``) before detailed routing,
with no change to any stage's files, and its stamps were recorded from the results at hand. The first sign-off run
stopped on the written netlist (below), and the finish alone ran again with the hook of ``fcb1b2d``. The sign-off
figures come from that database::

    signoff run signoff/elorn_cal.toml -j 8 --out build/signoff/elorn_cal -D lane_views=build/lane-views-final

The own checks ran on the same database with the routed lane, as ``make own-checks`` runs them.

The fixes
---------

========================================  ==========================================================================
Miss of the first sign-off                Change
========================================  ==========================================================================
VSS drop 6.83% at the strip's top rail    The lanes' macro grid keeps 0.54 um on its south side instead of 1.08 um,
                                          so the core grid's straps reach the rail at y = 10.8 um. Under lane 4 the
                                          rail went from one via stack to ten, like every rail below it.
132 scan enable pins at 1.45 ns           The coefficient port moves into the east margin ahead of repair, at the
                                          placement step, instead of at the tree, so the scan enable tree and the
                                          buffers on the solver's wires reach it (``elorn_cal_resize.tcl``).
scan_out[16] without a port buffer        Each stitched chain gets an output buffer beside its port.
Shift-mode hold, -158.8 ps at FF          A shift-mode hold step after the tree, in a session of its own with the
                                          shift SDC (``elorn_cal_shift_hold.tcl``, ``make -f flow/flow.mk
                                          cal-shift-hold``), which every later top stage starts from.
Tap port skew and clock slew              The trunks of ``60dc673``.
Gate-level shift run                      The RTL of ``d063011``.
========================================  ==========================================================================

Stage figures
-------------

From the flow's stage reports (two corners in one session, setup at SS, hold at FF) unless marked.

=====================  ==========================================================================================
Stage                  Figures
=====================  ==========================================================================================
Synthesis              43,597 cells, 72,101.7 um2 with the lanes and SRAMs
Placement              42,503 cells, utilization 59.5%. Repair put 1,084 buffers on 314 nets, where the first run
                       put 218 on 70: the coefficient port's 144 cells now sit in the east margin at repair time.
Clock tree             The builder and hooks as in ``elorn_cal_clock_tree.rst``: lane registers 566.1 to 567.4 ps on
                       clk_smp and 564.4 to 565.6 ps on clk_qtr after balancing (slow corner, max rise, the
                       lanes' Liberty insertion added). Functional hold repair: 1,927 buffers.
Shift-mode hold step   On placement parasitics, 44 endpoints below zero at SS (worst -71.5 ps) and 650 at FF
                       (worst -102.7 ps); 1,683 buffers on 832 endpoints; after it +51.5 ps at SS and +11.6 ps at FF.
Global route           No overflow, 574,135 um of wire. Repair put 72 buffers on 67 nets and 537 hold buffers.
                       Flow report: clk_smp +20.3 / +20.2 ps, clk_half +104.9 / +7.5 ps.
Detailed route         0 violations after the 6th pass, 72 minutes on 8 threads, 21.1 GB peak.
Finish                 47,482 cells, 5.3% SLVT, utilization 59.9%.
=====================  ==========================================================================================

Sign-off
--------

The whole run did not end: the machine stopped while ``drc`` was still working through its windows, about 65
minutes in, and the routed database and the run's report were lost with it. Every other check had ended by then,
and the figures below are those the run had printed. 19 checks passed (lock, design, size, structure, placement,
crossings, grid, equiv, bench, parasitics, corners, coverage, power, macros, lvs, constrained, exceptions, sdc and
routing); ``electrical`` and ``slack`` failed, ``clocks`` was open on its pending rows, and ``gatesim``
and ``ir`` failed only because their pending rows of the first sign-off no longer matched a miss (both now pass
their limits). Those two rows are gone from ``signoff/pending``, and no verdict of this run is claimed.

================================  ==================================  ==================================
Check                             First sign-off (``720db13``)        This run
================================  ==================================  ==================================
ir, VSS                           6.83% (47.8 mV)                     1.88% (13.1 mV); VDD 0.68%
electrical, port_buffers          scan_out[16]                        passes
electrical, slew                  132 scan enable pins, 1.45 ns       117 pins at SS, worst 0.83 ns
clocks, port skew at SS           74.1 ps, 62 of 193 over             83.2 ps, 1 of 193 over (port_open)
clocks, slew at TT                11 pins, 106.6 ps                   24 pins, 293.1 ps
slack, shift hold at FF           -158.8 ps, 656 endpoints            -84.1 ps, 643 endpoints
slack, shift hold at SS           -90.5 ps, 110 endpoints             -54.0 ps, 53 endpoints
slack, func hold at FF            met                                 -11.4 ps, 8 endpoints
gatesim, final shift run          fails                               passes
drc, lvs                          0 judged markers, 7 of 7            drc did not finish; lvs 7 of 7
================================  ==================================  ==================================

Four of the misses are fixed. The others changed, and three new ones came up.

Slew. The scan enable pins are clean. What is over now are the four clock mux select buffers, which hang on the
scan_mode net from the north edge (0.83 ns at SS), and 42 long-wire buffers on the solver's wires through the
channels and to the coefficient port, whose routed wires came out slower than repair estimated (up to 0.54 ns). Both
mode SDCs hold scan_mode by case analysis, so no step ever buffered it, as with scan_en before.

Shift-mode hold. The step after the tree repaired every endpoint on placement parasitics, and the routed top still
misses at 643 endpoints at FF, on the same paths (the APB window into the memories, the configuration words into
the bridge). On those paths the hold buffers are in place. What moved is the clock: in shift mode at FF the pclk
tree now reaches its registers at 390 ps and the clk_half tree the memories at 631 ps, while the tree hook had
balanced the four tclk feeds to within 11 ps on placement parasitics. The same question asked at the stages in
between shows how the estimate drifts. On the global-routed database, hold at FF read -26.9 ps (141 endpoints)
with parasitics estimated from the database alone, -49.6 ps (385 endpoints) after a global route in the session,
and -84.1 ps on the routed top. A repair before detailed routing therefore needs the session's own global route
and margin for the rest.

The one-cycle loss in chain 17 of the scan shift simulation (below) sits on the same trees: its link from the last
pclk register (u_apb.snapshot[59]) into the first clk_smp register of the chain (u_taps.residual[0], SI) misses
shift hold by 24.8 ps at SS in the flow's extraction.

Functional hold at FF. Eight endpoints in the clock block miss by up to 11.4 ps, all from the reset synchronizer's
output (u_clocks.u_sync_rst.rst_n) into the start counter beside the divider at the root. The flow's repair at
global route saw +20 ps there with both corners loaded.

Clock slew at TT. 24 clock pins are over 60 ps, the worst the clock pin of the reset synchronizer's first stage
(u_clocks.u_sync_rst.first, 293.1 ps). This run did not trace them further.

Flat timing
-----------

``scripts/timing/run_flat.sh`` on the routed top with the routed lanes inside (both final netlists, each lane's
SPEF by instance), both modes, SS with 5% OCV and FF:

=====================  ==========================================================================================
Check                  Result
=====================  ==========================================================================================
func, SS, setup        -99.6 ps at 3 endpoints, on the wrap-around wire from lane 7's tap register
                       (u_taps.sample[89]) into lane 0, where the lane's first input buffer sees the slow edge of
                       the long wire; the top's own sign-off, which sees the lane through its Liberty view, met
                       setup on the same database
func, FF, hold         -11.4 ps, the eight clock block paths above; inside the lanes +14.3 ps
shift, SS / FF, hold   -54.0 / -84.1 ps, as in sign-off; inside the lanes at FF +19.4 ps
=====================  ==========================================================================================

``scripts/timing/lane_clocks.tcl`` at SS with 5% OCV: insertion at the lane registers within its targets (clk_smp
575.2 to 589.4 ps against 600, clk_qtr 573.9 to 602.4 ps against 715), skew 177.3 ps within clk_smp (the latest
register is u_clocks.u_sync_rst.first at 641.0 ps), 116.0 ps within clk_qtr, and clk_smp against clk_qtr 101.0 to
128.0 ps in every lane (limit 100). At FF only the skew within clk_smp misses (145.5 ps).

The other own checks on the same database: ``scripts/scan/run.sh`` shifted 17 of 18 chains (chain 17 below),
``scripts/xcheck/run.sh`` on the top netlist, the path report, the floorplan check and ``scripts/check_targets.tcl``
(5.3% SLVT in the top, 7.5% over the whole design) passed.

Scan chain 17 gives its pattern after 940 tclk cycles instead of 941: its link from the last pclk register
(u_apb.snapshot[59]) into the first clk_smp register (u_taps.residual[0], SI) misses shift-mode hold by 24.8 ps at
SS, one of the shift-mode misses above.

ECO
---

The ECO stage was reworked on the first routed top, because its detailed route took every net as new. The cause
was extraction: ``extract_parasitics`` rewrites every routed wire in the database, and the router then reads all
47,981 wires back as different shapes (105,764 violations at 20% of its first pass after extraction, none without
it on the same database). ``flow/scripts/elorn_cal_eco.tcl`` now repairs on parasitics from a global route in the
session, routes only the nets that lost their wires, hides the nets that cannot come near them from the router, and
extracts only after it has written the database. A capped run (shift-mode hold at FF, 101 buffers, 144 open nets)
routed to 0 violations in four passes (about 55 minutes on 4 threads, 14.4 GB), and then stopped with DRT-0300
while the router wrote its result back, because the hidden nets had been made special. The script now detaches
and reattaches their wires instead, which has not been run through the router yet. On this run's database a
functional round at FF found nothing to repair on global-route parasitics (+7.5 ps), where sign-off finds the eight
misses above, so the rounds also need a margin. The ECO was not applied to this database.

What was not run
----------------

The next rebuild carries the fixes that HEAD already has for the chain output nets, the scan_mode buffer tree and
a 30% slew margin (``fcb1b2d``), none of which went through layout here. The shift-mode hold step ran at the tree
only; ``d383c28`` adds one after global routing, on routes made in its own session, with a margin above the gap
measured here, a functional hold margin of 45 ps at global route, and a leaf buffer of its own for a strip register
far north of the strip (port_open).

Release 1.1 (in progress)
=========================

Release 1.1 changes the top of release 1.0 (``3545541``) by a functional ECO on its finished database and keeps the
lane. It fixes three faults found on a clean rebuild of the release: the divider stop at reset (design review F12),
the coefficient port's detour north of the lane row (F13), and the path report that timed two corners in one
session (F14). This record gives what ran in the session that made the ECO, on the machine that replaced the
release machine, and what is still to run. Nothing here is signed off.

What changed
------------

The frozen design stays as released, so ``make`` still rebuilds the 1.0 database. The RTL and bench changes are
``eco/elorn_cal_1.1.patch``, applied to a copy by ``eco/tree.sh``:

==========================  ==================================================================================
File                        Change
==========================  ==================================================================================
``rtl/elorn_clocks.sv``     Two registers (retime_first_n, smp_run_n) retime the reset synchronizer's output on
                            clk_smp. The divider and counter stop from the retimed hold, except on the edge after
                            both clocks rose, where clk_qtr finishes its pulse. Every other clk_smp control register
                            takes smp_run_n. New assertion divider_stop_full_width.
``rtl/elorn_coef_port.sv``  coef_last is a register of its own, loaded with the output registers; an assertion
                            holds it equal to the old compare of valid_q and addr_q.
``tb/elorn_cal_tb.sv``      Edge 0 on the fifth clk_smp edge after the release; ports judged from C + 1 and C + 2
``tb/elorn_cal_mode_tb.sv`` Edge 0 on the fifth edge; one edge of grace after a fall of rst_n
==========================  ==================================================================================

The ECO stage (``flow/scripts/elorn_cal_eco_function.tcl``, ``make eco-final``) edits the finished 1.0 top:

- the two retiming registers beside the reset synchronizer, with the synchronizer's loads (the 1.0 buffer tree to the
  clk_smp control registers and the lanes' resets) moved onto the second one;
- the fan-in cones of the divider and its counter copied from the synthesized 1.1 netlist (``eco/cones.py``), the
  old cones removed once nothing reads them;
- the last-word register beside block control, its D the compare of the output registers' D inputs with address 19
  (4K − 1 at K = 5), made beside them, and the 1.0 compare removed;
- the 71 output gates of the coefficient port moved beside their registers and the repeaters between them and the
  pins removed, with hold buffers in front of each pin buffer sized at FF in a session that loads the fast corner
  alone;
- the last-word register linked into the clk_half scan chain next to the nearest chained flop.

It places only the new and moved cells, routes only the nets whose pins changed, writes the frozen table for the
ECO's sign-off, and stops if any other 1.0 cell moved or changed size.

Function of the 1.1 RTL
-----------------------

``signoff run signoff/elorn_cal_eco.toml --only lock,design,bench,mutants,coverage -j 3`` (``build/check/eco-function``):

================  =================  =================  ==========
Figure            1.0 RTL            1.1 RTL            Bar
================  =================  =================  ==========
Bench runs        11 of 11           11 of 11           all
Lines             97.47% (1846/1894) 97.43% (1855/1904) 90%
Branches          94.00% (721/767)   94.02% (723/769)   90%
Mutants, all      30 of 30           30 of 30           26 of 30
Mutants, control  20 of 20           19 of 20           14 of 20
================  =================  =================  ==========

The 1.0 coverage was measured again on this machine (``--only coverage``, ``build/check/cal-coverage``). Two figures
are below 1.0's. The new line ``coef_last <= skid_valid && ...`` sits in the port's skid branch, which no run
reaches, like the three lines beside it in 1.0, so lines fall by 0.04 points; a bench run with a burst that starts
on a clk_qtr-aligned edge is owed. Control mutant 96 survives: ``!retime_first_n`` stuck at 0 in divider_tail stops
clk_qtr one edge early when a reset begins just after both clocks rose. It only shortens clk_qtr's last high
phase, which no port shows in a zero-delay run, so the top bench cannot see it. The reset bench
(``scripts/reset/run.sh``) checks the width of the last clk_qtr pulse inside the design.

The reset sweep (``scripts/reset/run.sh --rtl build/eco/tree/rtl rtl``, a bench written from *Elorn-CAL
interface*, Stop at reset) passes 250 of 250 cases on the 1.1 RTL: the fall of rst_n swept over one clk_smp period in
25 ps steps, pulses shorter than a period, and resets inside a zero-set burst, each checking the stop edge, the
last pulse of clk_half, clk_qtr and clk_half_out, coef_valid from C + 2 and edge 0 on the fifth edge after the rise.
With mutant 96 planted in a copy of the RTL it fails 62 of the 250 (``both low from C+1 (table C+2)``), and on the
1.0 RTL it fails as well, so each of its checks has been seen to fail.

The same sweep on the synthesized 1.1 top without delays (with the routed lane) passes 246 of 246 cases, and with
SDF at SS on the rebuild's finished 1.0 top (before its second ECO round) it fails every case, as 1.0 behaves: in
one of them (fall 0.375 ns after an edge) clk_half rose on C and clk_qtr did not, so the two 1.0 dividers stopped
on different edges, the hazard that F12 named. The SDF run took 71 minutes, about 65 of them annotation. It also
showed two gaps in the specification, listed below.

The four-state check on the 1.1 RTL passes (``scripts/xcheck/run.sh --rtl build/eco/tree/rtl elorn_cal``: reset
and shift 828 cycles, init 1015 cycles).

ECO stage trials
----------------

The stage was tried on databases of the clean rebuild of ``3545541`` that ran in the same session, before its
finished top existed. The 4_cts database and the first detailed route (before the two 1.0 ECO rounds) were used.
On the first detailed route (``/var/cache`` build, not kept):

- cells added 641, removed 329, resized 0, moved 71 (the port's output gates), and no other 1.0 cell moved;
- the retiming registers and the divider's new gates landed beside the synchronizer and the divider in the south
  strip (x = 282 to 288 um), the last-word register beside block control at (272.3, 152.6) um and its compare
  beside the port's registers at (563 to 565, 1 to 2) um;
- 314 repeaters came off the port's nets. At FF on placement-estimated wires the bits then reached their pins up to
  70.6 ps too early for the 80 ps hold; one BUFx2 gave 11.2 ps, and 626 hold buffers in front of the pin buffers
  brought every pin to between 34.4 and 49.7 ps;
- the detailed route of the 806 changed nets converged to 0 violations in 4,186 s (6 threads, beside the release
  build's own ECO rounds). The routed database was not written: the script was edited while that run was reading
  it, and OpenROAD reads a script as it goes, so the run stopped at a parse error after the route.

``scripts/handoff/coef_nets.tcl`` on that first detailed route, before the ECO, fails as it should: all 71
coefficient pins leave the south strip (coef_addr[4]: 12 cells and 907.4 um of wire up to y = 144.2 um; coef_data[0]:
7 cells, 513.4 um, up to 149.3 um; coef_valid through the valid gate beside port_open, 934.5 um), while
clk_half_out stays in the strip (16 cells, 341.6 um, up to 8.1 um).

The stage has not run on the finished 1.0 top, whose second ECO round was still routing when this record was
written.

Path report, one corner per session
-----------------------------------

``scripts/timing/path_report.tcl`` used to define both corners in one OpenSTA session. There the generated clocks
take their source latency from the fast corner for early paths and from the slow corner for late ones, at either
corner and without common-path credit, and ``read_spef`` without ``-corner`` annotated the slow corner alone, so
every FF column of the committed reports was timed without wires. Every check captured by a divided clock came out
pessimistic, clk_half_out most (about 200 ps), and the report still said PASS because it judged only the structure.

It now times the slow corner in its own session and starts a second session for the fast corner, each with one
corner's Liberty, and fails on any negative slack at either corner besides its structural checks. On the rebuild's
databases:

===========================================  ==================  =====================
Row (worst, ps)                              Old, one session    New, corner sessions
===========================================  ==================  =====================
4_cts: coef_addr[4] setup at SS              +7.4                +212.0
4_cts: coef_data[38] hold at FF              -144.9              +65.0
4_cts: clk_smp to clk_half hold at FF        -6.8                +59.6
1.0 top before ECO round 1: clk_half to      -58.8 / -186.7      +150.3 / +27.3
clk_half_out, setup SS / hold FF
1.0 top before ECO round 1: clk_half to      -6.4                +74.0
clk_qtr hold at FF (committed report -3.9)
Verdict, 4_cts / before round 1              PASS / PASS         FAIL: 3 / PASS
Finished 1.0 top: clk_half to clk_half_out,  -54.3 / -189.4      +156.3 / +26.3
setup SS / hold FF (committed report)
Finished 1.0 top: coef_valid hold at FF      -50.8               +129.5
Finished 1.0 top: clk_half to clk_qtr hold   -3.9                +75.7
at FF
Verdict, finished 1.0 top                    PASS                PASS
===========================================  ==================  =====================

The finished-top rows come from a byte-identical copy of the rebuild's finished 1.0 top after its second ECO round
(``make own-path-report-cal``, 94 s), and they equal sign-off's figures for the release (+156.3 ps at coef_addr[4],
+26.3 ps at coef_data[38]). The committed ``runs/elorn_cal_path_report.txt`` and ``runs/elorn_lane_path_report.txt``
are those runs' reports (the lane's from its rebuilt 6_final, 39 s), and name the copies they read. On the finished
top a copy of the constraints with 1,150 ps of output budget in place of 900 makes it fail with ``-93.7 ps, 5 of 71
endpoints below zero, worst coef_addr[4]``.

The three failures on 4_cts are real pre-route misses (for example u_clocks.qtr_divided D at -8.7 ps at SS) that the
later repair and ECO rounds close; the old script printed them and still passed. The new one was seen to fail on a
tightened coefficient budget (``-42.3 ps, 7 of 71 endpoints below zero, worst coef_addr[2]``, ``PATH REPORT FAIL:
4``), on tightened lane budgets, on a missing SPEF, on a killed fast session, on a constraint error and on
constraints without the 5% derates. Each run now starts two sessions of two threads, so ``own-checks -j 4`` uses
eight threads for the two path reports alone.

What the flow's repair did with the false figures
-------------------------------------------------

The flow's own repairs run both corners in one session. Read from the rebuild's logs:

- After the tree (``4_1_cts.log``), ``repair_timing`` found seven setup violators, six of them on the coefficient
  port (``-116.551 ... coef_valid``), where one corner at a time reads +207.7 ps, and changed ten cells of the port's
  cone to SLVT and removed one buffer on coef_valid. It acted on false figures there: the data got faster, which took
  hold margin at FF and added SLVT cells.
- The port's hold it did not chase: ``elorn_cal_post_cts.tcl`` cuts hold to the coefficient pins in that session
  and the stage SDC carries the cut into the global-route repair, which found no setup violation.
- Between the divided clocks the tree's hold repair acted on pessimistic figures too: clk_smp to clk_half read
  -61.3 ps at u_clocks.rst_half_n in the shared session, and one corner at a time the 102 endpoints carry 7 to 9 of
  its buffers each and end at +59.6 to +165.5 ps against a 20 ps target.
- The ECO rounds already run one corner per session and found nothing at the port.

Per-corner treatment for the repair, not made in this release because it changes the 1.0 build: cut setup to the
coefficient pins in the two-corner repair sessions as hold already is, and let the one-corner ECO sessions judge
both.

Still to run
------------

- ``make eco-final`` on the finished 1.0 top, then ``scripts/handoff/coef_nets.tcl`` (every coefficient net from
  register to pin in the south strip) and the port margins at SS and FF from sign-off.
- ``signoff run signoff/elorn_cal_eco.toml`` with ``--record``, the lane's run, ``--release`` at both levels and the
  own checks, from a clean clone by ``make signoff``.
- The reset sweep with SDF at SS and FF and the eleven mode-change cases with SDF on the routed 1.1 netlist.

Gaps found by the sweep:

- With SS delays on the 1.0 top every 30 ps rst_n pulse was swallowed by the input path and the clocks ran on,
  while 100 ps and longer pulses were caught. *Elorn-CAL interface* promises that a pulse of any width is caught,
  relying on the synchronizer's minimum pulse width without a figure; it needs one, measured on the routed top.
- With SDF a rise less than 0.3 ns after an edge can start the count one edge early as well as late; the
  specification only allows later. The bench accepts both there.

The 626 hold buffers are the price of taking the detour's delay out of the data path. Taking clk_half_out from an
earlier point of the clk_half tree would buy the same hold without them, but the forwarded clock's buffer sits at
the pin behind about 90 um of wire from its trunk buffer, so an earlier tap gains little without a driver of its own;
that is the alternative to try next.

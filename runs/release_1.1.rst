Release 1.1 (in progress)
=========================

Release 1.1 changes the top of release 1.0 (``3545541``) and keeps the lane. It mends six faults: the divider stop
at reset (design review F12), the coefficient port's detour north of the lane row (F13), the path report that timed
two corners in one session (F14), a window write cut by rst_n and replayed on clk_half edge 0 (F15), the first
reset retiming register that fed the divider with under half a cycle to settle (F16), and answers to pclk cleared by
a short rst_n pulse while the APB side still took them (F18). It also adds the measurement of
skew within clk_half, pclk and tclk (F17). The frozen 1.0 sources stay as released; the 1.1 changes are
``eco/elorn_cal_1.1.patch``, which ``eco/tree.sh`` applies to a copy in ``build/eco/tree``. Nothing here is signed
off yet.

What changed
------------

==============================  ==============================================================================
File                            Change
==============================  ==============================================================================
``rtl/elorn_clocks.sv``         Two registers (retime_first_n, smp_run_n) retime the reset synchronizer's output
                                on clk_smp, and only the second reaches the divider and the clk_smp control
                                registers. A third (smp_run_prev_n) marks the first edge of a stop, on which the
                                counter runs once more if both clocks have just risen, so clk_qtr finishes its
                                pulse. The top's rst_half_n and rst_qtr_n are the registered resets ANDed with
                                divided_open, a copy of port_open, so they are low through the stop and act on
                                edge 0; the lanes keep the registered clk_qtr reset (lane_rst_qtr_n).
                                handshake_clear is high from 40 to 47 clk_smp cycles into the restart.
``rtl/elorn_solver.sv``         Every memory enable (five P macros, gain, work read and write) is gated by
                                rst_half_n, since a memory samples its inputs on edge 0 before any register resets.
``rtl/elorn_coef_port.sv``      coef_last is a register of its own, loaded with the output registers; an assertion
                                holds it equal to the old compare of valid_q and addr_q.
``rtl/elorn_cal.sv``            The lanes take lane_rst_qtr_n.
``rtl/elorn_apb_bridge.sv``     The answers to pclk (cfg_ack, win_response and snap_toggle with their data)
                                change only with a transfer, or in handshake_clear while READY is low at pclk;
                                cfg_seen follows the configuration toggle during the functional reset.
``rtl/elorn_apb.sv``            READY (func_alive_sync) goes back to the functional side as ready_seen.
``tb/elorn_cal_tb.sv``          New run reset_window (window writes and window reads cut by rst_n, snapshots
                                while READY is low); ports judged from the new stop edges; edge 0 on the fifth
                                clk_smp edge after the release
``elorn_cal_func.sdc``          divided_open has two clk_smp cycles of setup into clk_half and clk_qtr, with hold
                                at the coincident edge (constraints of the functional mode)
``tb/elorn_cal_mode_tb.sv``     New stop edges; the RTL preload forces the registered resets
``tb/elorn_cal_reset_tb.sv``    Last-pulse table of the new stop; no memory enable and both divided resets low on
                                edge 0
``design.json``                 Bench run ``+test=reset_window +seed=12``
==============================  ==============================================================================

The stop now comes one clk_smp edge later than in the first 1.1 sources: no divided rising edge from C + 2, both
clocks low from C + 3 at the latest (*Elorn-CAL interface*, Stop at reset). Edge 0 stays the fifth clk_smp edge after
rst_n rises, and the divided domains leave reset on the same edge as before.

A first version took the tail of the stop from the counter alone (``phase == 1``). The counter has no reset, so in
the four-state check (``scripts/xcheck/run.sh elorn_cal``) it stayed unknown and clk_half_out never started
(``clk_half_out has not started 7 clk_smp cycles after reset: x``). The third register, cleared by scan_mode like the
other two, mends it, and the check passes.

Why the top is rebuilt
----------------------

The first 1.1 sources were to be laid out by a functional ECO on the finished 1.0 top (``flow/scripts/
elorn_cal_eco_function.tcl``, ``eco/cones.py``, ``signoff/elorn_cal_eco.toml``, run at ``e83c83b``). The mends of F15
and F16 change the reset term of every clk_half and clk_qtr register of the top (rst_half_n and rst_qtr_n now depend
on slow_n), the seven memory enables and the stop logic. The ECO stage copies the D cones of a list of named
registers and moves a fixed set of port gates, so it cannot hold a change to the reset of every divided register, and
its trial on the 1.0 rebuild already needed 641 new cells and a route of 806 nets. It also needs the finished 1.0 top,
about 4.5 hours of rebuild on a new machine, before it can start. The top is therefore built by the flow from the
patched copy (``flow/elorn_cal/config.mk`` reads ``build/eco/tree``), ``signoff/elorn_cal.toml`` judges those
sources, and ``make signoff`` no longer runs the ECO. Its scripts stay in the tree and run at ``e83c83b``.

Function of the 1.1 sources
---------------------------

``signoff run signoff/elorn_cal.toml --only lock,design,bench,mutants,coverage -j 4`` (``make function-cal``), on
the first 1.1 sources (``e39d6a1``) and on those with divided_open (``be8e62c``):

================  ==================  ==================  ==================  ==========
Figure            1.0 RTL             e39d6a1             be8e62c             Bar
================  ==================  ==================  ==================  ==========
Bench runs        11 of 11            12 of 12            12 of 12            all
Lines             97.47% (1846/1894)  97.43%              97.44% (1867/1916)  90%
Branches          94.00% (721/767)    94.03%              94.06% (728/774)    90%
Mutants, all      30 of 30            30 of 30            30 of 30            26 of 30
Mutants, control  20 of 20            19 of 20, 1 proved  18 of 20, 1 proved  14 of 20
                                      equivalent          equivalent
================  ==================  ==================  ==================  ==========

The control survivors, 109 on ``e39d6a1`` and 107 and 110 on ``be8e62c`` (110 is the old 109, renumbered by the new
register), are explained in ``runs/mutants.rst``, Release 1.1 sources: we found no input that shows them at the
ports, and they are listed (``signoff/pending`` function_1_1).

``+test=reset_write`` sweeps the fall of rst_n over two pclk cycles from the setup edge of a WIN_CMD write, in 0.5 ns
steps, for each of the seven memories (280 cases), and reads back both words after READY rises. On the sources before
the mend it fails 28 cases, every memory at falls 15.0 to 16.5 ns after the setup edge::

    memory 0, rst_n fell 15.0 ns after the setup edge, PSLVERR 1: word 4 reads 6651a276417a6da1 (written
    bfdc7dedb483480d), word 35 reads e0aa0634e15c5f38 (old e0aa0634e15c5f38, commanded c562298683f84c55)

After it all 280 pass (PSLVERR in 280, word 35 written in 56), in 3.0 s of simulation.

The reset sweep (``scripts/reset/run.sh --rtl ... rtl``) passes 250 of 250 cases on the mended sources, with the new
last-pulse table and the edge-0 check; the sources before the mend fail all 250 with the new bench (124 on the old
stop edges and the edge-0 check, 126 on the edge-0 check alone). The eleven mode cases pass on the RTL, and the
four-state check passes. A copy of the RTL with the stop one edge late fails the top bench (reset_write,
reset_functional, review) and the sweep's stop check, and a copy with the gain memory's enable forced high fails the
edge-0 check in every case. The mode bench did not see the late stop: none of its cases drops rst_n while the divided
clocks run.

On ``be8e62c``, where divided_open takes over the gate from slow_n, the reset sweep (250 of 250), the eleven mode
cases and the four-state check pass again on the RTL. Two copies with a faulty divided_open fail its assertions in
the top bench (``runs/assertions.rst``), while the sweep passes on both, since the registered resets hide the
fault in zero-delay simulation.

First build of the 1.1 top (3630525)
------------------------------------

The lane was rebuilt from its committed files (``make lane-final``, 8 threads, 44 minutes) and repeated the 1.0 lane
exactly: its hand-off views equal the committed ones byte for byte, and ``signoff run signoff/elorn_lane.toml -j 4``
(``build/signoff/elorn_lane``) ended SIGNOFF PASS with 29 checks passed (setup +54.4 ps, hold +15.9 ps).

The top was built by ``make cal-final NUM_CORES=8`` from the 1.1 sources. Three runs were stopped and changed before
the one that finished:

- Placement, first run. The hook that moves the coefficient port into the east margin moves the cells named
  ``u_coef_port.*``, and flat synthesis leaves the port's output gates without that name, so they stayed where the
  placer had put the registers, about y = 140 um. Every coefficient bit ran from its register at y = 1 um up past the
  lane row and back (coef_data[13]: nine cells, up to y = 139.9 um on 3_place), which is how the 1.0 detour of F13
  arose. The hook now moves each gate between a port register and its pin beside the register (152 gates), keeps
  coef_last beside block control, and moves port_open, whose only load is coef_valid, beside the valid register.
  On the next 3_place no cell between a port register and its pin lay above the south strip.
- Tree, second run. The tree's hold repair runs both corners in one session, where the divided clocks take the slow
  corner's latency at the fast one too, and read hold misses of up to 408 ps at 2,290 endpoints, nearly all of them
  the new paths from slow_n into the reset of every divided register. It was stopped, and hold from slow_n into
  clk_half and clk_qtr is now cut in that session as the coefficient port's already was; the ECO rounds judge those
  paths at each corner. The next run inserted 1,752 hold buffers after the tree, mostly on shift-mode scan paths.
  On its global route ``make -f flow/flow.mk cal-slack`` read clk_half setup +77.2 ps and hold +41.5 ps at SS, where
  the flow's two-corner report read -36.3 ps.
- The first ECO round found 137 hold chains (185 buffers), 40 slew nets and 2 clock nets, and routed the whole top
  again. The second round was stopped in its find sessions for time, so the database is the finish after round 1,
  while ``make signoff`` runs two rounds.

==============================  ================================================================================
Stage (3630525)                 Result
==============================  ================================================================================
4_cts                           45,770 cells, 5.3% SLVT, utilization 59.8%
5_1_grt                         no overflow, 50,022 cells
5_route                         0 violations after the 7th iteration, 50 minutes
6_final (after ECO round 1)     50,323 cells, 5.1% SLVT, utilization 60.1%
==============================  ================================================================================

Sign-off of the first build
---------------------------

``signoff run signoff/elorn_cal.toml -j 6 --record --out build/signoff/elorn_cal`` on that finish ended SIGNOFF FAIL.
``rebuilt`` failed only because the views were copied in after the run had started; ``--only rebuilt`` on the
committed views passes 9 of 9. The misses::

    fail setup/func/SS: -0.14964 ns (at least 0), u_clocks.slow_n$_SDFFE_PN0P_/QN to u_solver.u_gain.u_macro/ce_in;
         36 of 12504 endpoints miss, by 0.8948 ns in all
    fail hold/shift/FF: -0.009155 ns (at least 0), u_apb.win_wdata_lo[16]$_SDFFE_PN0P_/QN to
         u_solver.g_p[4].u_p.u_macro/wd_in[16]; 3 of 12504 endpoints miss, by 0.01876 ns in all
    fail slew/func/SS: 3 pins over; worst u_clocks.port_open$_DFF_PP0_/SETN 0.4741 ns (at most 0.32),
         u_coef_port.coef_last$_SDFF_PN0_/CLK 0.4129 ns (at most 0.32)

The setup miss is the mend of F15 itself. slow_n is a clk_smp register that rises on the tenth clk_smp edge after the
divider starts, an odd edge, so its path to a clk_half register is timed over one clk_smp cycle, and it now gates
rst_half_n and every memory enable. From the far strip leaf (440 ps of clock at SS) through the hold buffers that
the SRAM enables need at FF, the path reaches the gain memory's enable 149.6 ps late. The mend for the next layout is
to take the gate from port_open instead, which rises only on a clk_half edge (the port_open_phase assertion proves
it) and falls only while the divided clocks are stopped, so its paths into the divided domains have two clk_smp
cycles, as its path to clk_half_out already has.

The slew misses come from the same placement hook: port_open's asynchronous set now sits in the east margin far
from its driver, and coef_last stays beside block control but is still hung on the coefficient trunk's leaf about
370 um away, because the tree hook takes every ``u_coef_port.*`` register onto that trunk. The same leaf sets the
worst skew within clk_half.

===================================  ==============================================================================
Own check (same finish)              Result
===================================  ==============================================================================
``scripts/handoff/coef_nets.tcl``    FAIL: 70 of 71 coefficient nets stay in the south strip; coef_addr[4] rises to
                                     y = 11.97 um, 1.1 um above it, in the east margin where the port stands (5
                                     cells, 81.7 um). clk_half_out stays in the strip.
``scripts/timing/path_report.tcl``   FAIL: 1, the same setup miss (-149.6 ps, 36 of 1,369 clk_smp to clk_half
                                     endpoints). Coefficient port setup +553.3 ps at SS (coef_data[11]) and hold
                                     +96.6 ps at FF (coef_data[50]); coef_valid +626.7 / +81.4 ps. Release 1.0 read
                                     +156.3 / +26.3 ps.
``scripts/timing/run_flat.sh``       flat timing func/slow FAIL (-149.6 ps, clk_half), shift/fast FAIL (-9.2 ps),
                                     func/fast and shift/slow PASS
``scripts/timing/reset_lead.tcl``    FAIL at SS: a fall is surely taken on an edge only up to -1.0 ps after it
                                     (specified 0), and on the next edge from 186.9 ps; only smp_run_n reads the first
                                     retiming register, which has 658.1 ps to settle at SS (on the routed database
                                     before the ECO round)
``scripts/timing/domain_skew.tcl``   clk_half 184.2 ps at SS and 160.6 ps at FF, tclk 342.7 and 251.9 ps, FAIL;
                                     pclk 44.3 and 43.1 ps, PASS
``scripts/check_floorplan.tcl``      PASS
``scripts/check_targets.tcl``        PASS, 8.0% SLVT over the design, 5.1% in the top
===================================  ==============================================================================

The reset sweep with SDF at SS and FF (``make own-reset-slow own-reset-fast``, about 75 minutes each) was started on
this finish and had not ended when the session stopped; it has no result.

Second build of the 1.1 top (810b956)
-------------------------------------

The second build carries the mend of the setup miss and of the two slew misses:

- divided_open, a clk_smp copy of port_open in its own always block, gates rst_half_n, rst_qtr_n and so every
  memory enable, in place of slow_n. It rises only with a clk_half edge and falls only once the divided clocks are
  stopped (assertions divided_open_phase and divided_open_stop), and the constraints give its paths into clk_half
  and clk_qtr two clk_smp cycles of setup with hold at the coincident edge. The tree stage's two-corner hold cut
  moves from slow_n to divided_open. The placer put it beside the reset synchronizer north of the lane row, on the
  same far clock leaf.
- coef_last stays on the builder's clk_half tree beside block control instead of the coefficient trunk
  (``elorn_cal_cts.tcl``), and port_open's unused set pin gets a tie cell beside it (``elorn_cal_resize.tcl``).

``make cal-final NUM_CORES=8``, lane views from ``e83c83b``'s lane (unchanged):

==============================  ================================================================================
Stage (810b956)                 Result
==============================  ================================================================================
4_cts                           47,578 cells, 5.2% SLVT, utilization 59.9%
5_1_grt                         no overflow, 50,428 cells; ``cal-slack`` at SS: clk_smp +9.9 ps, clk_half
                                +134.3 ps, clk_qtr +153.1 ps, clk_half_out +429.8 ps
5_route                         0 violations after the 43rd iteration, 73 minutes
ECO round 1                     186 hold chains (330 buffers), 34 slew nets, 2 clock nets; 0 violations
ECO round 2                     54 hold chains (54 buffers), 4 slew nets; 0 violations
6_final                         50,851 cells, 4.9% SLVT, utilization 60.2%
==============================  ================================================================================

Two things went wrong on the way. The detailed route stayed at two shorts from the 7th to the 42nd iteration,
both on net7591, a repeater's net from north of the lane row down the channel between lanes 6 and 7 into the
south strip. Its M3 at y = 12.24 um lay inside the channel's M3 obstruction, which starts at the lanes' lower edge
(y = 11.88 um), once at x = 494.8 um and once at 501.2 um. The 43rd iteration found another way. Ending the
obstruction a row or two above the lanes' edge would leave the via stacks at the channel mouths room; it was not
changed in this build.

The first ECO round then stopped in its flat find sessions: ``ECO FLAT FIND FAIL: 1 unannotated and 0 partially
annotated drivers``. The placement hook had given port_open's set pin a new tie cell and left the floorplan's tie
cell for that pin (u_clocks.port_open$_DFF_PP0__21) without a load, so its net had no wire and the SPEF no entry.
The finish now removes tie cells without a load and fills their sites (``elorn_cal_final.tcl``, 810b956), and the
build went on from the routed database: ``final: tie cell u_clocks.port_open$_DFF_PP0__21 removed, it had no
load``. Moving the floorplan's own tie cell in the hook would avoid the orphan altogether, but it changes the
placement stage, so it waits for the next layout.

The readers part of ``reset_lead.tcl`` was seen to fail on a bad input: a copy of this top's netlist and SPEF (after
ECO round 1), outside the repository, with one extra flop whose D sits on the first retiming register's output net,
both touched nets annotated in the SPEF, gives ``RESET WINDOW FAIL: the first retiming register reaches 2
endpoints: {u_clocks.smp_run_n$_DFF_PP0_/D} extra_reader/D`` and exit status 1, while the unmodified copy passes
that part.

Sign-off of the second build
----------------------------

``signoff run signoff/elorn_cal.toml -j 6 --record --out build/signoff/elorn_cal`` on the finish after both ECO
rounds, with the views of that finish committed (``1a50793``): SIGNOFF FAIL, 28 checks passed, ``slack`` failed and
``electrical`` open. Timing meets at SS, TT and FF in
both modes. In that run ``slack`` failed only because the rows of the first build's setup and hold misses were still
in ``signoff/pending`` (``nothing fails under the pending row ...: remove the row``); with the rows removed,
``signoff run --only slack -j 2 --out build/signoff/elorn_cal_slack`` passes, setup +45.3 ps and hold +7.0 ps over
both modes. The one miss of the design is slew::

    fail slew/func/SS: 3 pins over; worst u_mux_pclk_select_buffer8843/A 0.6347 ns (at most 0.32),
         eco2_repeater_315688/A 0.3967 ns (at most 0.32)

u_mux_pclk_select_buffer8843 feeds the pclk clock mux's select at the north-west corner (3.5, 206.7 um). Its net,
net8659, is the scan_mode select net, which both ECO rounds found over the limit (496.2 and 513.7 ps); each time the
slew step put one repeater near its farthest load, and the second left a BUFx12f at (287.6, 163.5) um driving both
the clock-entry muxes in the south strip and the pclk mux 285 um west. eco2_repeater_3 and eco1_repeater_21 are
repeaters that the rounds put at the south end of two nets that come down over lane 7 on M7 from BUFx16f drivers
just north of the lane row (x = 534.7 and 540.6 um), so the 130 um crossing still reaches them with 371 to 397 ps of
slew. The next layout needs the pclk branch on a repeater of its own and those crossings taken down the east margin
with a repeater there.

===================================  ==============================================================================
Own check (second build)             Result
===================================  ==============================================================================
``scripts/timing/run_flat.sh``       flat timing PASS in both modes at SS and FF: func at SS +88.5 ps setup
                                     (clk_smp), at FF +13.4 ps hold (clk_qtr)
``lane_clocks.tcl``                  PASS: clk_smp 99.9 ps at SS and 93.7 ps at FF, clk_qtr 68.9 and 67.4 ps
``domain_skew.tcl``                  FAIL: clk_half 122.5 ps at SS (98.5 ps at FF), tclk 299.3 and 197.2 ps; pclk
                                     34.3 and 30.2 ps pass. The SRAM clock pins arrive latest in both.
``reset_lead.tcl``                   PASS: window 0.3 to 190.0 ps at SS and 25.5 to 145.9 ps at FF; only smp_run_n
                                     reads the first retiming register, 639.9 ps to settle at SS, 803.0 ps at FF
``scripts/timing/path_report.tcl``   PASS, 5 multicycles; divided_open into clk_half +660.1 ps setup at SS over two
                                     cycles and +20.9 ps hold at FF; coefficient port +470.5 ps setup at SS and
                                     +85.5 ps hold at FF
``scripts/reset/run.sh --sdf``       PASS, 246 of 246 at SS (20 pulses of 30 ps ignored, 100 ps and longer caught)
                                     and 246 of 246 at FF (every pulse caught)
``scripts/scan/run.sh``              PASS, 18 chains, 4,948 tclk cycles
``scripts/xcheck/run.sh``            PASS on the routed top netlist
``scripts/handoff/coef_nets.tcl``    FAIL: 71 of 73 in the strip; coef_data[16] and [36] keep every cell in the
                                     strip, but their wires rise to y = 41.0 and 53.2 um in the east margin
``scripts/check_floorplan.tcl``      PASS, utilization 60.2%
``scripts/check_targets.tcl``        PASS, 8.0% SLVT over the design, 4.9% in the top
===================================  ==============================================================================

The path report first failed on this top (``PATH REPORT FAIL: 2``): it looked for the assertions of a multicycle's
reason in ``rtl/``, the frozen sources, where divided_open_stop does not exist, and it took one label per reason. It
now reads the release sources and checks every label (``91fe9f2``); a copy of the constraints that names
divided_open_halt fails.

Third build of the 1.1 top (d58823c)
------------------------------------

The third build carries the mend of design review F18 (answers to pclk kept through the functional reset, ``be7f52a``)
and three changes of the ECO on the routed top:

- A slew repeater takes only the loads nearer to the farthest load than to the driver, and goes to the free point
  (path middle, north band, south strip or an end margin of the lane row) with the shortest longer leg, where that
  takes 20 um or more off the path (``83c3b61``, ``e322153``).
- A last step moves register clock pins that lie more than 25 um from their leaf buffer, on the leaves that the last
  round found over the clock slew limit, to a nearer leaf or behind a clock buffer of their own
  (``elorn_cal_eco_sinks.tcl``, ``c2531dd``, routed as the rounds are since ``d58823c``).

``make cal-final NUM_CORES=8``, lane views from ``e83c83b``'s lane (unchanged). Synthesis to the detailed route ran
once; the ECO rounds ran twice from the routed database, as told below.

==============================  ================================================================================
Stage (d58823c)                 Result
==============================  ================================================================================
4_cts                           45,466 cells, 4.9% SLVT, utilization 59.8%; flow report clk_smp +7.6 ps setup
5_1_grt                         no overflow, 49,392 cells; flow report clk_half +6.3 ps, clk_smp +35.2 ps setup
5_route                         49,751 cells, 0 violations after the fifth pass, 41 minutes
ECO round 1                     54 hold chains, 43 slew nets, 5 clock nets, 4 lane clock pins trimmed; 0
                                violations, 34 minutes
ECO round 2                     151 hold chains, 2 slew nets, 3 clock nets; 0 violations, 41 minutes
Clock sinks                     2 clock pins to nearer leaves, 1 clock buffer for 2 pins; data nets routed
                                again, 0 violations, 40 minutes
6_final                         50,429 cells, 4.5% SLVT, utilization 60.1%
==============================  ================================================================================

The first ECO round, with the rule of ``83c3b61`` (a repeater only where it takes a quarter off the path), left
eight slew nets with no point: seven crossings from BUFx16f drivers in the south strip to loads in the north band
35 to 41 um to the side, routed with about 130 um of M7 and up to 78 um of M2 (net8821 at 415.2 ps), and one 130 um
M3 crossing down the east margin (net12181, 388.7 ps) whose margin point cut the longer leg to 102.5 of 135.5 um,
just short of a quarter. The rule now takes any point that saves 20 um, which puts the repeater at the end of such a
crossing so that the band or strip leg is driven apart. That round's database was set aside, and both rounds ran
again from the routed database with the new rule (``e322153``). Every slew net of the first round then got a
repeater or a larger driver, and the second round found two nets over 90% of the limit: one got a slew cell, and
the other is the memory clock net that the first round's clock step made, which the slew step leaves to the clock
checks.

Both rounds also found three register clock leaves over the kit's 60 ps of clock slew at TT, which the clock step
leaves alone because they hold no memory pin: clknet_leaf_15_pclk_tree at 142.1 ps, whose u_apb.win_wdata_lo[14]
and [28] stood 48 um east of the leaf buffer with no other pclk leaf near, and two clk_half leaves at 80.8 and
60.2 ps with one register each 55 to 60 um away. Repair after the tree had moved those registers. The clock sink
step was added for them and ran after the second round, as ``cal-eco`` now runs it. Its first run routed only
around the standing wires, which did not converge (3,401 violations after the first pass, 3,321 after the second)
and was stopped; the step now routes every data net again from new guides, as the rounds do::

    eco sinks: u_solver.p_init\[11\]$_DFFE_PP_/CLK from clknet_leaf_27_clk_half (60.1 um) to clknet_leaf_8_clk_half (5.2 um)
    eco sinks: u_solver.u_exec.back_data\[0\]\[259\]$_DFF_P_/CLK from clknet_leaf_7_clk_half (54.9 um) to clknet_leaf_190_clk_half (8.9 um)
    eco sinks: 2 pins of clknet_leaf_15_pclk_tree behind eco_sinks_clock_115468 at 363.3 182.7 um

Sign-off of the third build
---------------------------

``signoff run signoff/elorn_cal.toml -j 8 --record --out build/signoff/elorn_cal`` on the finish of ``d58823c``, with
its views committed (``00c74f9``): SIGNOFF FAIL, 28 checks pass, ``slack`` and ``electrical`` fail, among the passes ``drc``,
``lvs``, ``gatesim`` (24 of 24), ``rtl``, ``equiv``, ``mutants``, ``crossings``, ``clocks``, ``ir`` and ``rebuilt``. The slew misses of the second build are gone, and ``electrical`` failed
only on the pending row that named them (``nothing fails under the pending row elorn_cal:electrical:slew/*: remove
the row``), which is now removed. ``clocks`` passes with every register clock pin within 60 ps at TT. The one miss
of the design is hold at FF::

    fail hold/func/FF: -0.021335 ns (at least 0), u_clocks.divided_open$_DFF_PP0_/QN to
         u_solver.g_p[3].u_p.u_macro/ce_in; 32 of 12484 endpoints miss, by 0.201 ns in all
    fail hold/shift/FF: -0.047681 ns (at least 0), u_apb.win_mem[2]$_SDFFE_PN0P_/QN to
         u_solver.g_p[2].u_p.u_macro/ce_in; 72 of 12513 endpoints miss, by 0.8292 ns in all

Every missing endpoint is a P macro input. Their clock pins hang on the net that the first ECO round's clock step
made for four P-macro clock pins of one leaf: one BUFx16f (eco1_clock_114790) beside the west-most pin, whose 115 fF
net reaches the far pins with 130 ps of wire delay and 0.29 to 0.30 ns of slew::

     4  114.9616    0.0172    0.0321    0.3734 ^ eco1_clock_114790/Y (BUFx16f_ASAP7_75t_SL)
                    0.3015    0.1339    0.5074 ^ u_solver.g_p[3].u_p.u_macro/clk (fakeram_256x64)

The second round found that net over 90% of the slew limit and left it, since its slew step does not take clock
nets, and it put hold buffers on these paths against the first round's wires (four on the worst, eco2_hold_1 to 4).
The second round's route and the clock sink step's route of every data net followed with no hold check after them.
The mend is a clock buffer per macro pair beside its pins in the clock step, and a last find-and-repair round after
the last route; neither fitted this session, which would have needed another two hours of ECO, finish and sign-off.

=========================================  ========================================================================
Own check (third build)                    Result
=========================================  ========================================================================
``scripts/timing/run_flat.sh``             flat timing FAIL: hold at FF -21.3 ps (func) and -47.7 ps (shift) at the P
                                           macro inputs; setup at SS +52.7 ps (func) and +90.4 ps (shift)
``lane_clocks.tcl``                        FAIL: clk_smp 106.4 ps at SS (93.4 ps at FF), clk_qtr 74.0 and 71.8 ps;
                                           insertion at the lane registers at most 488.4 ps at SS
``domain_skew.tcl``                        FAIL: clk_half 242.4 ps at SS (208.9 ps at FF) and tclk 353.4 ps at SS, with
                                           the P macro 3 clock pin latest; pclk 57.2 and 47.4 ps pass
``reset_lead.tcl``                         PASS: window 0.3 to 190.0 ps at SS and 16.9 to 137.0 ps at FF; the first
                                           retiming register has 639.9 ps to settle at SS
``scripts/timing/path_report.tcl``         FAIL on the same hold misses (PATH REPORT FAIL: 2); coefficient port
                                           +554.5 ps setup at SS, +93.7 ps hold at FF
``scripts/reset/run.sh --sdf``             PASS, 246 of 246 at SS and 246 of 246 at FF; the 20 pulses
                                           of 30 ps are ignored at both corners
``scripts/scan/run.sh``                    PASS, 18 chains, 4,951 tclk cycles
``scripts/xcheck/run.sh``                  FAIL on the routed netlist: STATUS bits 2 to 0 unknown at the first read
                                           with READY high after reset, and pready and pslverr unknown during the
                                           window access after shift mode; the RTL run passes both
``scripts/handoff/coef_nets.tcl``          FAIL: 71 of 73 in the strip; coef_data[6] and [45] keep every cell in the
                                           strip, but their wires rise to y = 45.6 and 50.2 um in the east margin
``scripts/check_floorplan.tcl``            PASS, utilization 60.1%
``scripts/check_targets.tcl``              PASS, 4.5% SLVT in the top
=========================================  ========================================================================

The four-state failures of the routed netlist are new with the F18 mend. The reset case was traced with probes on
the snapshot handshake in a copy of the check's bench, outside the repository. Each value is a flop's QN, so 0 means
the signal is high; times are in ps, with rst_n released at 40 ns. The columns are handshake_clear, the READY
synchronizer's output, snap_toggle, snap_busy and snap_word[96] on clk_half, then snap_ack, the snapshot toggle's
synchronizer and snapshot[96] on pclk::

    PROBE 86000 clear 0 ready_q 1 toggle x busy 1 word96 x | ack x tsync x snap96 1
    PROBE 90000 clear 0 ready_q 1 toggle 1 busy 1 word96 1 | ack x tsync x snap96 1
    PROBE 110000 clear 1 ready_q 1 toggle 0 busy 0 word96 1 | ack x tsync 1 snap96 1
    PROBE 114000 clear 1 ready_q 1 toggle x busy x word96 x | ack x tsync 1 snap96 1
    PROBE 118000 clear 1 ready_q 1 toggle x busy x word96 x | ack 1 tsync 1 snap96 1

handshake_clear shuts 16 clk_smp cycles before func_alive rises, which is time for the cleared toggle to reach pclk
but not for the APB side's acknowledge to follow it and come back. The first snapshot therefore compares its toggle
with an acknowledge that does not answer it. In the gate models that makes snap_busy, snap_toggle and snap_word
unknown; in silicon a stale acknowledge equal to the new toggle ends the first handshake at once, and the next
snapshot changes snap_word while the APB side may be taking the first. This is a fault of the mend: the first
snapshot must wait for the acknowledge of the cleared toggle, or the clear must come early enough for the round trip.
The RTL bench, two-state, and the RTL four-state run, whose unknown comparison keeps snap_busy, do not show it. The
shift-mode unknowns of the same check were not traced (``signoff/pending`` xcheck-elorn_cal-netlist).

ECO stage trials on the 1.0 rebuild (first 1.1 sources)
-------------------------------------------------------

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

Still to do
-----------

- Hold at FF at the P macro inputs of the third build: a clock buffer per macro pair beside its pins in the ECO's
  clock step, and a last find-and-repair round after the last route of the data nets.
- The first snapshot after a restart, which must wait for the acknowledge of the cleared snapshot toggle (a fault of
  the F18 mend that the four-state check of the routed netlist found), and the shift-mode unknowns of that check.
- Skew within clk_half, tclk and, on the third build, clk_smp at SS (106.4 ps), with the SRAM clock pins latest.
- The coefficient nets that the ECO rounds' routes take up the east margin, and the channel mouths' M3 obstruction.
- The hold buffer between the reset synchronizer and the first retiming register, which the tree's repair adds, is
  most of what leaves the reset window only 0.3 ps inside its bound at SS.
- A weakness found by reasoning: with pclk stopped through a whole rst_n pulse and the 68 clk_smp cycles after it,
  the APB side never sees READY low and does not send the configuration again.
- The mode cases with SDF, ``make signoff`` from a clean clone and ``--release`` at both levels.

rst_n pulse width and release
-----------------------------

The reset sweep with SDF on the 1.0 top found two gaps in *Elorn-CAL interface*. With SS delays every 30 ps rst_n
pulse was lost in the input path and the clocks ran on, while 100 ps and longer pulses were caught, and the
specification promised that a pulse of any width is caught. A rise less than 0.3 ns after an edge could also start
the count one edge early, where the specification allowed only later.

The specification now asks for 0.3 ns of low at the pin (Stop at reset). Such a pulse is always caught, and a
shorter one is either caught, and then judged as any other, or ignored, and then clk_half, clk_qtr and
clk_half_out must keep every regular edge. The Liberty view of the synchronizer's flop asks for 35 to 80 ps of low
on its clear at SS, depending on the slew, and the input path and the AND with scan_mode narrow the pulse on the way.
The release paragraph (Clocks and reset release) now allows the earlier start for a rise less than 0.3 ns after an
edge, as the fall paragraph already did for the stop.

The reset bench (``tb/elorn_cal_reset_tb.sv`` in the patch) passes a short pulse as ignored only if every edge of
the three divided clocks is the regular one over the whole window, and restarts the block before a burst case that
follows an ignored or failed one, since no new zero-set burst would come for a whole pass. It was tried on copies
of the RTL outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - RTL copy
     - Clocks part (241 cases)
     - Pulses of 30 / 100 / 300 / 700 ps
   * - 1.1 sources
     - 241 pass, 0 ignored
     - caught / caught / caught / caught
   * - rst_n through a 0.2 ns inertial delay, with the synchronizer's clock
       lagged as much
     - 241 pass, 40 ignored
     - ignored / ignored / caught / caught
   * - The same with 0.5 ns
     - 221 pass, 20 fail
     - ignored / ignored / fail / caught
   * - 0.2 ns, and a lost pulse also drops a clk_half pulse, holds the
       counter for one edge, or inverts clk_half for 0.3 ns (three copies)
     - 201 pass, 40 fail
     - fail / fail / caught / caught

The burst part (9 cases) passes on the first two copies (2 short pulses ignored on the second) and fails on the
others. The first copy's case lines are the same as before the change.

The 626 hold buffers are the price of taking the detour's delay out of the data path. Taking clk_half_out from an
earlier point of the clk_half tree would buy the same hold without them, but the forwarded clock's buffer sits at
the pin behind about 90 um of wire from its trunk buffer, so an earlier tap gains little without a driver of its own;
that is the alternative to try next.

Sixth rebuild: coefficient trunk, far feed, SLVT delay units, ECO repeaters and lane trim
=========================================================================================

The fifth rebuild's top missed sign-off on port skew (clk_half 100.45 ps, clk_smp 51.5 ps) and on 44 slew pins,
and the clock targets at the lane registers missed at both corners. Before changing the flow we read the routed
database's clock leaves and slew nets (sessions in their own build folders, 2 threads):

* The coefficient registers hung on the builder's clk_half tree behind a repeater down the east margin. Their six
  leaves arrived at 566 to 603 ps at SS against a mean of 465 ps over clk_half, and two of them sat one repeater
  deeper than the other four (``net8873`` and ``net8874``).
* The far strip leaf (the clock block's start-up registers about 140 um north of the strip) hung on a trunk net.
  Its 140 um wire slowed the two leaves beside it, which arrived at 474 and 486 ps against 449 to 467 ps for the
  other fourteen, and port_open itself arrived at 520.6 ps.
* The balancing delay units were RVT, which gains more from SS to FF than the SLVT trees they balance. The block
  control registers on clk_qtr came at 406 ps at SS against the lanes' 447 ps, and at FF at 210 ps against 333 ps.
* 26 of the 44 slew pins were the loads of one net, ``net6870``, 108 loads behind a BUFx6f in the solver. The
  others were the far ends of 130 to 170 um paths between BUFx16f repeaters, with long runs of M2 and M3 up the east
  margin and along the north band (``net8148``: 77 um of M2 and 90 um of M3). The ECO had left all of them, since
  their drivers were as strong as its slew cell.

We also ran the ECO of ``a6ccacd`` (clock wires kept) on the fifth rebuild's routed database before its ECO, in a
build folder of its own. The west lanes' clk_smp still came about 30 ps after the east lanes' and their clk_qtr
about 25 ps before, so the reroute of the clock nets was not the cause: clk_smp against clk_qtr read 105.3 to
110.9 ps in lanes 0 to 3 (band -33 to -39 ps) and 55.9 to 58.6 ps in lanes 4 to 7 (band +17 to +19 ps).

Fixes
-----

* ``8f70c81``, tree hook. The coefficient registers (143 of them, the port registers and their skid buffers) leave
  the builder like the strip registers and get a trunk of their own: four BUFx12f along the south strip from the
  clk_half mux, which sits at the south edge, to the coefficient corner, and six leaf buffers for groups of about 24
  registers. The balance then delays the trunk until the registers meet the mean of the other clk_half registers.
  The far strip leaf gets a feed of its own from the strip trunk's root with its own delay, balanced to the mean of
  the strip registers, so its wire no longer loads a trunk net. The delay units are SLVT.
* ``8f70c81``, ECO. A slew net behind a weaker driver still gets the slew cell beside its driver. A buffer driver
  of more than eight loads becomes a BUFx16f of its flavour. Any other slew net gets a BUFx12f repeater halfway
  along the path to its farthest load, or, where the midpoint falls in the lane row, at the corner of the path just
  outside the row, where the crossing ends (``9739d16``).
* ``9739d16``, ECO. The slow find session measures each lane's band (clk_qtr against clk_smp, between the middles
  of the lane's own insertion windows) and sizes a chain of BUFx4 SLVT buffers at the clk_qtr pin of every lane
  whose clk_qtr leads by more than 12 ps. Only clk_qtr is delayed, because the tap data into the lanes' clk_smp
  registers had 21 ps of hold at FF, against 42 to 55 ps for the clk_qtr inputs (bank_sel, bank_swap, rst_qtr_n).
* ``b49ea89`` and ``d2afd94``, ECO. A second ECO round on the fifth rebuild's database (below) overflowed its
  incremental global route, and the full global route after it stopped in its extra iterations with a vector range
  check in the router. The trim buffers' nets now leave the trunk rule that insert_buffer copies to them, and a
  stop of that route is caught, warned (FLW-0968) and the detailed route runs on the incremental route's guides.
* ``7301808``, global-route hold step. The coefficient leaf nets leave the trunk rule. With it, the first detailed
  route of this rebuild kept 8 to 29 M2 and M3 spacing violations among the packed coefficient registers through
  22 iterations, and it was stopped after 78 minutes.

What ran
--------

The lane was not rebuilt: its database and views are the fifth rebuild's, which repeated the fourth exactly, and
``signoff run signoff/elorn_lane.toml --release`` passed on them again (below). The top was rebuilt from its
placement in the project's build folder with ``make -f flow/flow.mk cal-cts`` (6 threads) and ``cal-final`` (8
threads), which ran the tree, the shift-mode hold step, global route, its hold step, detailed route, one ECO round and
the finish.

========================  =====================================================================================
Step                      Result
========================  =====================================================================================
Top, tree (8f70c81)       Lane registers 469.1 to 470.2 ps (clk_smp) and 472.8 to 473.7 ps (clk_qtr), tap
                          registers 461.9 to 476.0 ps (mean 467.4), block control registers on clk_qtr 468.3 to
                          468.7 ps, at SS on placement parasitics. Delay units: 4 on the strip trunk, 8 on the far
                          feed, 3 on the coefficient trunk, 4 on block control, 4 on the lanes' clk_smp trunk.
                          143 coefficient registers on 6 leaves behind 4 trunk buffers.
Top, global route         18 minutes, no overflow. clk_smp +40.4 / +25.0 ps, clk_half +169.5 / +24.0 ps (the
                          flow's two-corner report).
Detailed route, first     Stopped after 78 minutes at iteration 22 with 8 to 29 M2 and M3 spacing violations on
                          the coefficient leaf nets, which carried the trunk rule. Fixed in ``7301808``, and the
                          route stage ran again from global route.
Top, detailed route       43 minutes, 0 violations after 8 iterations. clk_smp +39.9 / +25.0 ps, clk_half +154.6 /
                          +14.9 ps. Before the ECO, ``lane_clocks.tcl`` passed at SS (skew within clk_smp 87.4 ps,
                          clk_qtr 79.6 ps, bands -13.3 to +5.6 ps) and at FF (82.9 and 68.5 ps).
ECO round 1               0 hold chains, 38 slew nets (13 buffered beside a weaker driver, 25 repeaters), 2 memory
                          clock leaves, 1 trim buffer at the clk_qtr pins of lanes 2 and 3 (bands -13.3 and -13.7
                          ps). The full global route after the incremental one ran through. Detailed route
                          1,897 s, 0 violations.
Finish                    49,471 cells, 5.0% SLVT, utilization 60.1%.
========================  =====================================================================================

Sign-off
--------

``signoff run signoff/elorn_cal.toml -j 8 --record --out build/signoff/elorn_cal_record`` took 34 minutes and ended
SIGNOFF FAIL with 26 checks passed. ``rebuilt`` failed because the run started while ``make views`` was still writing
the new views (they were committed in ``c31668a``), and ``clocks`` failed only on the two pending rows of port skew,
under which nothing fails now. The whole run with ``--release`` on the commit that removes them is in
*Release 1.0*. The figures it recorded are in ``runs/signoff.csv``::

    slack fail hold/shift/FF -0.002599 ns (at least 0), pwdata[0] to u_apb.win_addr[0]$_SDFFE_PN0P_/D; 1 of 12499 endpoints miss
    clocks pass port_skew/func/SS/clk_half 0.023393 ns (at most 0.1), u_coef_port.coef_data[8]$_SDFF_PN0_/CLK at 0.4312, mean 0.4078
    clocks pass port_skew/func/SS/clk_smp 0.018194 ns (at most 0.05), u_taps.tap_residual_q[84]$_SDFF_NN0_/CLK at 0.441, mean 0.4228
    electrical fail slew/func/SS 1 pins over; worst eco1_repeater_2514431/A 0.4438 ns (at most 0.32)

=============================  =======================  =======================
Figure                         Fifth rebuild            Sixth rebuild
=============================  =======================  =======================
Setup, func at SS              +76.6 ps                 +77.0 ps
Setup, shift at SS             +129.9 ps                +133.7 ps
Hold, func at FF               +7.2 ps                  +13.3 ps
Hold, shift at FF              +7.2 ps                  -2.6 ps (pwdata[0])
Port skew clk_smp at SS        51.5 ps (limit 50)       18.2 ps
Port skew clk_half at SS       100.45 ps (limit 100)    23.4 ps
Slew pins over 0.32 ns at SS   44, worst 0.378 ns       1, 0.444 ns
Static IR drop VDD / VSS       0.73% / 1.24%            0.68% / 0.99%
Cell area of the top           6,632.1 um2              6,615.0 um2
Power on the workload (TT)     151.32 mW                150.73 mW
=============================  =======================  =======================

The one slew pin is the input of the repeater that the ECO put on ``net8683``, the buffered scan_mode net along the
north edge. The flow had routed the net on M6 (340 um). The incremental global route took the new segment from the
BUFx16f driver to the repeater, 180 um along the top row, on M2, and the net had 251.6 um of M2 after the ECO. The
same happened to the same net in the second ECO round on the fifth rebuild's database. The hold miss is an input path
in shift mode that the find sessions before the ECO saw at 10 ps or more, and the ECO's route of every data net moved
it. A second ECO round would buffer it; it did not run in this session.

Second ECO round
----------------

The first round's route of every data net had moved the shift-mode input path and left the repeater's 180 um of M2,
so ``e903dce`` sets two rounds. We ran the second round in the project's build folder with the commands of
``cal-eco`` (the find sessions on 3 threads each, the ECO on 8) and then ``make -f flow/flow.mk cal-final`` and
``make views``. Its findings were one hold chain and two slew nets::

    eco: round 2, 1 hold chains, 2 slew nets, 0 clock nets, 0 lane clock pins to trim
    eco: slew net eco1_repeater_25_net14430 (443.8 ps, 180.8 um to its farthest load), eco2_repeater_1 at 274.7 206.7 um
    eco: slew net net8547 (290.8 ps, 155.5 um to its farthest load), eco2_repeater_2 at 564.7 122.2 um
    eco: 1 hold buffers on 1 pins
    eco: round 2, detailed route 2307 s, 0 violations
    eco: slew net eco1_repeater_25_net14430 now M2 70.9, M3 0.8, M4 0.0, M5 0.0, M6 0.0, M7 0.0

We first tried a detailed route that kept the wires of every untouched net, since only 6 nets had changed. It
did not converge. The router still walked the whole die, found 3,175 violations after its first pass (2,109 of
them M2 spacing) and was at 3,098 after the second and third, so we stopped it after about 28 minutes and routed every data
net again as in the first round. That route reached 0 violations in 2,307 s.

``signoff run signoff/elorn_cal.toml -j 6 --record --out build/signoff/elorn_cal_record7`` then met every slack and
slew item at SS, TT and FF in both modes. It ended SIGNOFF FAIL with 27 passed, failing only on the two pending rows
under which nothing failed any more and on ``rebuilt``, because ``make views`` was still writing the views when the
run started. Both rows and the scan row went in ``ec97596``, with the new views::

    slack pass hold/shift/FF 0.004506 ns (at least 0), pwdata[23] to u_apb.win_wdata_hi[23]$_SDFFE_PN0P_/D
    slack pass hold/func/FF 0.013553 ns (at least 0), u_solver.u_exec.back_data[0][182]$_DFF_P_/QN to u_solver.u_exec.back_data[0][268]$_DFF_P_/D
    slack pass setup/func/SS 0.076515 ns (at least 0), u_clocks.u_sync_rst.rst_n$_DFF_PN0_/QN to u_clocks.half_divided$_DFF_PP0_/D
    electrical pass slew/func/SS 0 pins over; worst g_lane[4].u_lane/bank_sel[1] 0.09022 ns (at most 0.1)
    clocks pass port_skew/func/SS/clk_smp 0.0182 ns (at most 0.05)
    clocks pass port_skew/func/SS/clk_half 0.022543 ns (at most 0.1)

==============================  ========================  ========================
Figure                          After the first round     After the second round
==============================  ========================  ========================
Setup, func at SS               +77.0 ps                  +76.5 ps
Setup, shift at SS              +133.7 ps                 +133.1 ps
Hold, func at SS / FF           +19.1 / +13.3 ps          +19.4 / +13.6 ps
Hold, shift at SS / FF          +12.7 / -2.6 ps           +19.4 / +4.5 ps
Slew pins over 0.32 ns at SS    1, 0.444 ns               0
Port skew clk_smp / clk_half    18.2 / 23.4 ps            18.2 / 22.5 ps
Static IR drop VDD / VSS        0.68% / 0.99%             0.68% / 0.99%
Cells, SLVT share               49,471, 5.0%              49,474, 5.0%
Power on the workload (TT)      150.73 mW                 150.73 mW
==============================  ========================  ========================

The route of every data net moved the APB inputs again: the worst shift-mode hold at FF is now pwdata[23] into
u_apb.win_wdata_hi[23] at +4.5 ps, an endpoint that the find sessions had seen at 10 ps or more. It is met, but a
third round would move it once more, since each round routes every data net. The repeater halved the M2 run of the
scan_mode net to 70.9 um.

Clock targets at the lane registers
-----------------------------------

``make own-checks`` ran ``scripts/timing/run_flat.sh`` on the finished top after the second round (``ec97596``) with
the routed lanes, and ``lane_clocks.tcl`` passed at both corners (``runs/elorn_rebuild_6_lane_clocks_slow.txt`` and
``_fast.txt``). The table gives the latest late arrival of each clock per lane and clk_smp against clk_qtr in both
directions, in ps, with 5% early and late derates. The common-path credit is that of the clk_smp mux output, 6.5 ps
at SS and 3.8 ps at FF. Within each domain the skew is 95.1 ps (clk_smp) and 85.9 ps (clk_qtr, credit 21.8 ps at the
clk_qtr mux) at SS, and 78.8 and 72.2 ps (credit 12.2 ps) at FF, against 100 ps. After the first round the same
figures were within 0.4 ps of these.

====  ========  ========  =======  =======  ========  ========  =======  =======
Lane  SS smp    SS qtr    SS       SS       FF smp    FF qtr    FF       FF
      late max  late max  qtr-smp  smp-qtr  late max  late max  qtr-smp  smp-qtr
====  ========  ========  =======  =======  ========  ========  =======  =======
0     466.8     461.1     70.8     79.3     317.3     310.5     45.4     63.0
1     468.5     461.2     69.3     81.0     318.9     310.5     44.0     64.6
2     469.7     480.5     87.5     64.3     319.2     319.6     52.7     56.3
3     468.6     480.7     88.7     63.1     318.2     319.7     53.7     55.1
4     468.3     485.5     93.7     59.6     318.4     331.9     65.8     45.5
5     469.6     486.3     93.3     60.2     319.5     332.6     65.5     46.1
6     477.5     488.7     88.5     66.1     325.6     333.8     61.2     51.1
7     479.6     487.1     85.1     69.5     327.5     332.3     57.9     54.3
====  ========  ========  =======  =======  ========  ========  =======  =======

The insertion limits are 600 ps (clk_smp) and 715 ps (clk_qtr). The trim moved lanes 2 and 3 from a band of -13 ps
to +10 and +11 ps. The first round's route moved the east lanes' clk_qtr about 10 ps later than before it, although
their clock wires were kept, so the bands there grew from +5 to +16 ps.

A second ECO round on the fifth rebuild
---------------------------------------

To try the new ECO rules before this rebuild reached its ECO, they ran as a second round on the fifth rebuild's
database after a first round with the clock wires kept (build folder of its own, 6 threads). The trim put two
buffers on each west lane's clk_qtr pin and took clk_smp against clk_qtr there from 105.3 to 110.9 ps down to 62.7 to
79.5 ps. The repeaters took the slew pins from 44 to 1 (the same net8683), and port skew on clk_smp passed there too
(48.8 ps), while clk_half stayed at 100.56 ps without the coefficient trunk. Its first ECO session stopped in the
full global route, which is how ``d2afd94`` came about; with the warning in place the detailed route ran on the
incremental guides to 0 violations in 2,639 s.

Own checks
----------

``make -k own-checks`` on the finished top after the first round (``9d4112d``) and after the second (``ec97596``):

==========================  ========================================  ========================================
Check                       After the first round                     After the second round
==========================  ========================================  ========================================
Scan, lane                  PASS, 2 chains                            PASS, 2 chains
Scan, top                   FAIL on chain 17 (pattern after 936 of    PASS, 18 chains in 4,947 tclk cycles,
                            938 cycles), zero-delay flop models       flop models with 100 ps output delay
Four-state, lane netlist    FAIL, gate-model pessimism                FAIL, gate-model pessimism
Four-state, top netlist     PASS                                      PASS
Flat timing                 PASS in both modes at SS and FF           PASS in both modes at SS and FF
Lane clocks                 PASS at SS and FF                         PASS at SS and FF (table above)
Path report                 PASS on both levels                       PASS on both levels
Floorplan                   PASS on both levels                       PASS on both levels
Targets                     PASS                                      PASS
Crossings                   PASS, worst selected-edge hold at FF      PASS, +991.4 ps and +2082.9 ps
                            +991.5 ps (hand-off), +2083.4 ps
                            (read-out)
==========================  ========================================  ========================================

Chain 17 runs from strip registers into the clock block's start-up registers. A probe of its shift showed
``u_clocks.phase[0]`` into ``start_count[4]`` and ``phase[1]`` into ``slow_n`` taking the new bit at the same edge
in the zero-delay simulation, since the capture leaf sits seven cells deeper and the scan wire has no buffer. With
100 ps of output delay on every flop model (``7ca8407``) the chain passes, and sign-off's shift-mode timing meets
hold on every register-to-register path.

What was not run
----------------

``make signoff`` did not run end to end from a clean checkout on this rebuild: the lane's database is the fifth
rebuild's, and the top was rebuilt from its committed placement inputs by stage. The mode-change bench ran on this
top's routed netlist after the second round (zero delay, ``build/mode7``): ten cases passed, and zeros_reset_low and
the three SDF cases (ones and reset_across at SS, ones at FF) had not ended when the machine was shut down, which also
took the build folder.

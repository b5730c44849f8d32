Fifth rebuild: tap registers, channel layers in every routing session, the ECO's route
=====================================================================================

The project machine was replaced again and the build folder was empty, so both levels were built from committed
files. The lane came out identical to the fourth rebuild: the same stage figures (clk_smp +54.4 / +16.2 ps, clk_qtr
+172.4 / +14.7 ps) and views that equal the committed ones byte for byte. The top went in with three changes of
``77c53f3``:

* The strip registers (taps and fan-out) are balanced to the lanes' latest clk_smp registers instead of the middle
  of the lanes' window, because a tap register set the skew within clk_smp at 106.1 ps on the fourth rebuild.
* The centre channel loses its M5 capacity like the other six, so every crossing of the lane row is meant to run on
  M7.
* The ECO's detailed route keeps the trunks' wide spacing on M4 to M7 only.

What ran
--------

========================  =====================================================================================
Step                      Result
========================  =====================================================================================
Lane, synthesis to        30 minutes on 8 threads, identical to the fourth rebuild. ``signoff run
finish                    signoff/elorn_lane.toml -j 4 --out build/signoff/elorn_lane`` (no ``--record``):
                          **SIGNOFF PASS**, 29 passed.
Top, tree                 Lane registers 464.2 to 465.3 ps (clk_smp) and 468.1 to 469.1 ps (clk_qtr), tap
                          registers 454.3 to 478.3 ps (mean 461.4, was 440.7 to 464.7), at SS on placement
                          parasitics. The strip trunk took five delay units, one more than before.
Top, global route         18 minutes, no overflow. clk_smp +47.7 / +25.0 ps, clk_half +70.3 / +23.6 ps.
                          ``scripts/channel_nets.tcl`` on its guides: 158 nets cross the lane row, all on M7.
Top, detailed route       42 minutes, 0 violations, 20.8 GB. clk_smp +47.1 / +24.4 ps, clk_half +58.9 / +10.6
                          ps, clk_half_out -31.7 ps in the flow's two-corner session, +155.2 ps at SS alone
                          (``make -f flow/flow.mk cal-slack SLACK_STAGE=6_final``).
ECO round 1               41 hold chains, 46 slew nets (21 buffered, 25 left: 9 with 90 to 104 um of M3, 16
                          behind drivers as strong as the slew cell), 3 memory clock leaves. The incremental
                          detailed route of the 130 touched nets stopped at 202 violations through 64 passes,
                          and again after the wires of the 90 nets that the report named were destroyed
                          (FLW-0959 after 3,039 s).
========================  =====================================================================================

The shift-mode hold step at global route routes the whole top again in a session of its own, and a routing region
adjustment lives only in its session. So that step put the crossings back on M5: before it, ``net8886`` ran up
channel 6 on M7; after it, the same net had 127 um of M5 in the channel and read 0.369 ns of slew at its far end
at SS. The same held on the fourth rebuild, whose crossing table was also taken before that step.

The 202 violations of the ECO were shorts, 66 of them on M6 and 48 on M2, between the rerouted slew nets or the
moved memory clock leaves and their neighbours in the north band, where the incremental global route had been
allowed to overflow::

    violation type: Short
        srcs: net:_10025_ net:_12795_
        bbox = (259.2810, 176.0640) - (259.3710, 176.0960) on Layer M6

Fixes
-----

* ``07d1b93``: ``flow/scripts/elorn_cal_channels.tcl`` sets the channels' M5 adjustment, and the global-route hook,
  the shift-mode hold step and the ECO source it. Checked at global route on a copy of the tree database (build
  folder of its own, 4 threads): after the hold step all 157 crossings stay on M7.
* ``a1819b0``: the ECO destroys every signal wire and routes the whole top again from the guides. On the database
  above this took 1,972 s and ended with 0 violations; the global route that the script calls after the incremental
  one printed nothing, so the untouched nets kept the flow's guides.
* ``0240055``: that round then stopped on a parse error in the layer report of the slew nets, after its route and
  before writing the database. The report now follows ``write_db`` and is written without nested substitutions.

The top that was signed
-----------------------

The fixes went into a second build of the top in a build folder of its own, from the tree database above (its
stages up to ``4_cts`` are the same files): global route, the shift-mode hold step and detailed route at
``07d1b93``, the ECO at ``a1819b0`` with the report fix of ``0240055``, all on 8 threads.

=====================  ========================================================================================
Step                   Result
=====================  ========================================================================================
Global route and       18 minutes, no overflow. Shift-mode hold at FF -20.4 ps (164 endpoints) before the step,
hold step              +8.7 ps after. ``channel_nets.tcl`` on the guides after the step: 157 crossings, all on M7.
Detailed route         47 minutes, 0 violations, 20.6 GB. clk_smp +45.6 / +25.0 ps, clk_half +77.1 / +10.9 ps
                       in the flow's two-corner session.
ECO round 1            2 hold chains, 49 slew nets over 90% of the limit at SS (worst 0.440 ns), 3 memory clock
                       leaves. Wires of 50,193 nets destroyed, detailed route 1,863 s, 0 violations.
ECO round 2            Its find sessions asked for 9 hold chains at endpoints at +7.2 to +9.8 ps at FF (target
                       10 ps) and 31 slew buffers. It was stopped during its route, because a round now routes
                       the whole top again; ``ccc8a7b`` makes one round the flow's default.
Finish                 49,385 cells, 5.0% SLVT.
=====================  ========================================================================================

The crossings now keep M7 through every routing session, but the slew misses did not fall. The worst nets are the
coefficient port's, between a repair buffer in the south strip and one at lane 7's north edge::

    net8925 | M2=13 M3=8 M4=77 M5=7 M6=8 M7=134 | L:wire8228/A(459,139) D:wire8926/Y(494,10)
    net8234 | M2=3 M3=102 M4=89 M5=0 M6=0 M7=0  | L:wire8234/A(480,139) D:wire8235/Y(566,54)

A BUFx16f drives about 130 um of M7 plus 70 to 100 um of M4 and M6 to reach the channel, and the second kind runs
100 um of M3 down the east margin. The layer is no longer the limit, the length is: the next step is fewer and
shorter crossings, with the coefficient port's logic east of lane 7, where repeaters fit.

Clock targets at the lane registers
-----------------------------------

``scripts/timing/lane_clocks.tcl`` at SS with 5% OCV, on the first build's top before its ECO (same tree, flow
route) and on the signed top after its ECO round:

===============================  ==========================  ==========================
Figure                           Before the ECO              After the ECO round
===============================  ==========================  ==========================
clk_smp insertion (late max)     453.6 to 466.0 ps           467.3 to 498.1 ps
clk_qtr insertion (late max)     445.5 to 469.9 ps           448.0 to 487.6 ps
Skew within clk_smp              106.6 ps                    132.2 ps
Skew within clk_qtr              81.6 ps                     96.6 ps
clk_smp against clk_qtr          at most 92.3 ps             110.5 to 112.8 ps (lanes 0-3)
===============================  ==========================  ==========================

The tap registers moved from 351.7 to 363.4 ps early on the same kind of top, and the skew within clk_smp is now
set by port_open (475.5 ps late before the ECO, 517.7 ps after), one of the clock block's start-up registers on
the far strip leaf north of the lanes. The ECO's reroute of every net, clock nets among them, made the west lanes'
clk_smp about 32 ps later. ``a6ccacd`` keeps the clock wires in that reroute; it has not run yet. At FF after the
ECO the skew within clk_smp is 100.2 ps and within clk_qtr 111.8 ps (u_clocks.rst_qtr_n early at 210.0 ps).

The script's output is in ``elorn_rebuild_5_lane_clocks_slow.txt`` and ``elorn_rebuild_5_lane_clocks_fast.txt``
(after the ECO) and ``elorn_rebuild_5_lane_clocks_slow_before_eco.txt``.

Sign-off of the top
-------------------

``signoff run signoff/elorn_cal.toml -j 10 --record --out build/signoff/elorn_cal_record``, 29 minutes, on the
finished top after its ECO round, from a checkout of ``0240055`` with that top's files::

    FAIL  clocks       14 of 17 items passed, 434 s
        fail port_skew/func/SS/clk_half: 0.10045 ns (at most 0.1), u_coef_port.coef_data[10]$_SDFF_PN0_/CLK at 0.5659, mean 0.4654; 10 of 71 port registers over
        fail port_skew/func/SS/clk_smp: 0.051473 ns (at most 0.05), u_clocks.port_open$_DFF_PP0_/CLK at 0.4858, mean 0.4343; 1 of 193 port registers over
    OPEN  electrical   7 of 13 items passed, 148 s
        fail slew/func/SS: 44 pins over; worst wire8234/A 0.378 ns (at most 0.32), wire8228/A 0.3764 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 150 s
    PASS  drc          3 of 3 items passed, 1712 s
    SIGNOFF FAIL elorn_cal (not signed off): 26 passed; failed: clocks, rebuilt, levels; open: electrical

Setup is +76.6 ps at SS and hold +7.2 ps at FF, IR drop 0.73% on VDD and 1.24% on VSS, and the pending row of the
clock slew no longer applies (clock pins now meet 60 ps), so it was removed. ``rebuilt`` and ``levels`` ran before
the new top views had been copied into that checkout and before the lane's run was linked into it; ``signoff run
--only rebuilt,levels --out build/signoff/elorn_cal_rebuilt`` then passed both. The recorded power figure (32.5 mW,
157.4 on the third rebuild) was taken while the lane's run was missing from that checkout, so the lanes are not in
it: ``signoff run --only power,ir --out build/signoff/elorn_cal_power`` with the lane's run in place gave 151.32 mW
and the same IR drop. The run was made with ``--record``, and no later whole
run compared against it.

Own checks on the same top: flat timing passes in both modes at SS and FF, scan 18 of 18 chains (4,947 tclk
cycles, chain 17 now 939 flops since scan_mode clears three), the four-state check, the path report and the SLVT
share (8.0%) pass, and the floorplan check failed on the three flops that scan_mode clears until ``a6ccacd`` listed
them with the reset synchronizers. The mode bench on the routed netlist without delays passed its cases ones and
reset_across (48,520 and 48,499 checks, no stray edge, about 32 minutes each), where the ones case had shown the
stray clk_half edge before the RTL fix. The crossing table and the other nine mode cases were not run.

Not run
-------

* ``make signoff`` from a clean checkout: the top was finished by ``cal-final`` up to its second ECO round, which
  was stopped, and the last fix (clock wires kept in the ECO's reroute) has not run.
* A whole top run without ``--record``, the SDF mode cases, and ``scripts/handoff/crossings.sh``.

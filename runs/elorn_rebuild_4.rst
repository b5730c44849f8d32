Fourth rebuild: both levels from an empty build folder
=======================================================

The project machine was replaced, and the build folder with every earlier database was lost. Both levels were
built again from committed files, which brought the lane's trees designed together (``elorn_lane_tree.rst``) and the
top's design repair ahead of its shift-mode balance (``elorn_cal_shift_estimate.rst``) into a routed top for the
first time. Three changes went in ahead of the top's synthesis:

* Scan exit (``rtl/elorn_clocks.sv``, ``rtl/elorn_coef_port.sv``). scan_mode clears the two divider registers and
  port_open, so they are off the chains, the clock muxes switch back to dividers that hold 0, and coef_valid is low
  from the rise of scan_mode. The reason is the directed mode-change bench, which failed 6 of 11 cases on the RTL
  before the change and passes 11 of 11 after it. The top bench (16 of 16), mutants (30 of 30 and 20 of 20, one
  more drawn mutant equivalent) and coverage pass (``signoff run --only lock,design,bench,mutants,coverage``).
* The tree hook puts the cleared dividers, now flops with a clear, in SLVT like the scan flops they replace.
* Global route takes the M5 capacity out of six channels, all but the centre one, so the nets that cross the lane
  row run on M7 (13 ohm/um against 19 on M5), in the channels or over the lanes, whose abstracts leave M7 free.

What ran
--------

Lane and top at 8 threads, the lane at ``a65bc0c`` (its views committed in ``c2f359d``)::

    make lane-final NUM_CORES=8
    make lane-views ELORN_VIEW_SOURCE=6_final NUM_CORES=8
    make cal-route NUM_CORES=8
    make cal-final NUM_CORES=8

=====================  ==========================================================================================
Stage                  Figures
=====================  ==========================================================================================
Lane, synthesis to     30 minutes 33. 31,128 cells, 4,416.1 um2, utilization 59.6%. clk_smp +54.4 / +16.2 ps,
finish                 clk_qtr +172.4 / +14.7 ps (setup at SS / hold at FF). The trees at ``4_cts`` equal those of
                       ``elorn_lane_tree.rst``: insertion 161.2 to 195.3 ps for clk_smp and 161.2 to 196.3 ps for
                       clk_qtr at SS with the derates, clk_smp against clk_qtr 34.2 and 35.1 ps.
Lane sign-off          ``build/signoff/elorn_lane_record`` (``--record``, 13 minutes on 4 jobs) and
                       ``build/signoff/elorn_lane`` (no ``--record``, 13 minutes): both **SIGNOFF PASS**, 29 checks.
Top, tree              45,475 cells. After the balance, at the placement's parasitics and SS: lane registers
                       464.2 to 465.3 ps (clk_smp) and 468.1 to 469.1 ps (clk_qtr), tap registers 440.7 to 464.7
                       ps. The strip trunk needed four delay units, the clk_smp lane trunk one.
Shift-mode step        FF -106.2 ps (578 endpoints) before, +18.9 ps after; SS +49.2 ps.
Global route           22 minutes, no overflow after nine extra iterations. clk_smp +9.6 / +25.0 ps, clk_half
                       +75.8 / +24.4 ps, clk_half_out +5.5 ps. Shift-mode hold at FF +3.4 ps before its own step
                       (15.5 ps under the tree step's +18.9, where the third rebuild moved by 77 ps), +10.2 after.
Crossing nets          ``scripts/channel_nets.tcl`` on the global route's guides: 152 nets run 40 um or more up
                       a channel, 127 of them on M7 (channels 2, 3, 5, 6, 7: 5, 4, 12, 51, 55) and the 25 of the
                       centre channel on M5. On the third rebuild all 179 ran on M5.
Detailed route         0 violations, 38 minutes on 8 threads, 20.5 GB peak. clk_smp +9.6 / +25.0 ps, clk_half
                       +82.1 / +10.2 ps, clk_half_out -6.0 ps in the flow's two-corner session.
Finish (before ECO)    49,086 cells, 5.0% SLVT, utilization 60.1%.
ECO round 1            The find sessions asked for far less than on the third rebuild: 3 hold chains (5 buffers),
                       15 slew nets over 0.32 ns, 4 memory clock pins. The flat sessions found no path into or
                       out of a lane under 10 ps. Its detailed route of the 42 touched nets did not converge: 655
                       violations after the first pass, then 1,906 and 1,603, and the round stopped with FLW-0959
                       after 1,893 s. 601 of the 655 are M2 spacing between ``strip_leaf_*`` trunk nets, which
                       carry the wide-spacing rule, and the rails and tap registers beside them.
=====================  ==========================================================================================

The ECO left ``5_route`` as it was, so the finished top of its first round (``6_final``, before any edit) is the
database that the sign-off run below and the lane clock figures were taken on. ``make cal-final`` fails on this
commit, and ``make signoff`` with it.

Clock targets at the lane registers
-----------------------------------

``scripts/timing/lane_clocks.tcl`` on that top with the routed lanes, one corner per session, 5% early and late
derates (``elorn_lane_clocks_slow.txt`` and ``elorn_lane_clocks_fast.txt`` hold the script's output). Insertion is
the late maximum from the clk_smp pin. Skew within a domain is the latest late arrival less the earliest early one,
less the common-path credit of the tree that all sinks share (5.5 ps for clk_smp and 20.7 ps for clk_qtr at SS).
clk_smp against clk_qtr is taken per lane in both directions with the credit up to ``u_clocks.u_mux_smp.mux/Y``
(5.5 ps at SS, 3.3 ps at FF).

======  =========  =========  ==============  ==============  =========  =========  ==============  ==============
Lane    smp SS     qtr SS     qtr-smp SS      smp-qtr SS      smp FF     qtr FF     qtr-smp FF      smp-qtr FF
======  =========  =========  ==============  ==============  =========  =========  ==============  ==============
0       461.5      454.0      64.9            80.6                                  50.6            54.2
1       461.0      454.3      65.5            79.9                                  51.1            53.6
2       463.3      449.0      58.3            86.4                                  43.6            60.3
3       462.9      448.6      58.3            86.3                                  43.6            60.2
4       454.6      472.4      89.2            57.9                                  73.6            32.5
5       455.0      473.5      88.8            58.3                                  73.3            32.8
6       456.5      474.5      89.3            58.4            298.1      324.1      74.0            32.6
7       456.5      473.0      88.0            59.4            297.9      322.6      72.7            33.6
======  =========  =========  ==============  ==============  =========  =========  ==============  ==============

The FF insertion of lanes 0 to 5 is in ``elorn_lane_clocks_fast.txt``. Every figure in the table is within its
limit (600 ps for clk_smp, 715 ps for clk_qtr, 100 ps between them). The skew within clk_qtr is 82.7 ps at SS and
79.9 ps at FF, and within clk_smp 90.5 ps at FF. At SS the skew within clk_smp is 106.1 ps, over the limit of 100:
its latest sink is a lane 2 input register (463.3 ps late) and its earliest the tap register
``u_taps.residual[94]`` (351.7 ps early). The tap registers still sit ahead of the lane registers, now by about 100 ps
with the derates where they were 150 ps ahead. On the third rebuild the same script read 154.9 ps within clk_smp,
133.2 to 144.1 ps between the clocks and 603.3 to 619.0 ps of clk_smp insertion.

The clk_qtr mean sits 15.2 ps ahead of clk_smp in lanes 0 to 3 and 15.5 to 16.9 ps behind it in lanes 4 to 7,
because the clk_smp lane trunk's single delay unit (2.6 ps left over in the hook) is shared while the two trunks
differ by lane side.

Sign-off of the top
-------------------

The results of ``signoff run signoff/elorn_cal.toml -j 5 --out build/signoff/elorn_cal_pre_eco`` on that database
follow in the README's status. The hand-off views were not written for it, so ``rebuilt`` could not run.

What was not run
----------------

* The ECO's second round, and the finish after it.
* ``make views`` on the new top, so the committed top views are still those of the third rebuild.
* ``scripts/timing/run_flat.sh`` beyond its two lane-clock sessions, the crossing table, and the top's scan,
  four-state, path-report, floorplan and SLVT checks on this top.
* The mode-change bench on the routed netlist of this top, with or without SDF (``mode_sdf.rst`` estimates 45 to
  60 minutes a case).

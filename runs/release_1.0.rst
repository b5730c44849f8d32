Release 1.0
===========

Release 1.0 is made from commit ``3545541``: the lane of the fifth rebuild and the top of the sixth rebuild after its
second ECO round (*Sixth rebuild: coefficient trunk, far feed, SLVT delay units, ECO repeaters and lane trim*). Its
build inputs are those of ``ec97596``, where the same top was first signed off on the earlier project machine, and
it changes only the order of the ``make signoff`` steps. The machine was replaced before this release, with an
empty build folder, so every database, view and run below was built from a clean clone of ``3545541`` by
``make signoff NUM_CORES=8 SIGNOFF_CORES=4``, with the two release runs started by hand in the same clone once their
databases were written. The release bars allow nothing open, so a row of ``signoff/pending`` does not soften a
failing check here.

Verdicts
--------

==========================  ==============================================  ====================  ===========
Run                         Command and run folder                          Verdict               Duration
==========================  ==============================================  ====================  ===========
Full rebuild                ``make signoff NUM_CORES=8 SIGNOFF_CORES=4``    exit 2, from the one  16,005 s
                                                                            own check below       (4 h 27 min)
elorn_lane, in the rebuild  ``signoff run signoff/elorn_lane.toml -j 4``,   **SIGNOFF PASS**,     about 14 min
                            ``build/signoff/elorn_lane``                    29 passed
elorn_cal, in the rebuild   ``signoff run signoff/elorn_cal.toml -j 4``,    **SIGNOFF PASS**,     about 65 min
                            ``build/signoff/elorn_cal``                     31 passed
elorn_lane, release         ``signoff run signoff/elorn_lane.toml           **SIGNOFF PASS**,     1,017 s
                            --release -j 3``,                               29 passed
                            ``build/signoff/elorn_lane_release``
elorn_cal, release          ``signoff run signoff/elorn_cal.toml            **SIGNOFF PASS**,     4,894 s
                            --release -j 3``,                               31 passed
                            ``build/signoff/elorn_cal_release``
==========================  ==============================================  ====================  ===========

The top's run in the rebuild compares its figures with ``runs/signoff.csv`` (``record``, 19 of 19 items) and finds
the committed views equal to the rebuilt ones (``rebuilt``, 9 of 9). Its longest check is ``rtl``, the equivalence
of the RTL with the routed netlist (3,841 s). Its figures are those that the earlier machine recorded for
``ec97596``: setup +76.5 ps (func) and +133.1 ps (shift) at SS, hold +13.6 ps (func) and +4.5 ps (shift, pwdata[23]
into u_apb.win_wdata_hi[23]) at FF, 150.73 mW, 6,615.6 um2 of the top's own cells. The lane's are setup +54.4 ps and
hold +15.9 ps, static IR drop 0.376% (VDD) and 0.374% (VSS).

The steps of the rebuild, from the log of ``make signoff``:

============================================  =========================  ========
Step                                          Clock time                 Minutes
============================================  =========================  ========
Lane, synthesis to finish                     09:46 to 10:16             30
Lane views, lane sign-off run started         10:16 to 10:17             1
Top, synthesis to detailed route              10:17 to 11:45             88
Two ECO rounds and the finish                 11:45 to 13:03             78
Top views, both modes, three corners          13:03 to 13:08             5 
Top sign-off run and own checks side by side  13:08 to 14:13             65
============================================  =========================  ========

The release runs and six mode-change cases ran beside the last two hours, so those steps are slower than alone.

Own checks
----------

The own checks in ``make signoff`` passed every script except the routed lane netlist's four-state check
(bank_data unknown from gate-model pessimism, as on every rebuild, listed in ``signoff/pending``). The lane's two and
the top's 18 scan chains shift (top 562 s, with the flop models' 100 ps output delay), flat timing and the clock
targets at the lane registers pass at SS and FF with the same lane clock figures as ``elorn_rebuild_6.rst``, the
path reports pass on both levels (``elorn_lane_path_report.txt``, ``elorn_cal_path_report.txt``) and the crossing
table passes (``crossings.rst``): worst hold at FF at the edges each multicycle selects +991.4 ps on the hand-off and
+2082.9 ps on the read-out.

Mode changes
------------

``scripts/mode/run.sh`` on the finished top's routed netlist with the routed lane netlist, zero delay, from the
databases of this build (``MODE_OUT=build/mode`` and ``build/mode2``):

==================  =======  ===========  ======  ========
Case                Pattern  rst_n        Result  Seconds
==================  =======  ===========  ======  ========
ones                ones     high         PASS    1,844
reset_across        ones     across       PASS    1,827
reset_before        ones     before       PASS    1,850
reset_low           ones     low          PASS    1,873
reset_after         ones     after        PASS    1,739
zeros               zeros    high         PASS    1,694
zeros_reset_before  zeros    before       PASS    1,701
zeros_reset_across  zeros    across       PASS    1,855
zeros_reset_after   zeros    after        PASS    1,701
zeros_reset_low     zeros    low          PASS    1,806
==================  =======  ===========  ======  ========

The first six ran three at a time in ``build/mode`` and the other four four at a time in ``build/mode2``. The case
alternate (scan_in toggling every cycle, about two hours without SDF) was not run on this build. On the earlier
machine every case except zeros_reset_low, which had not ended, passed on the netlist of ``ec97596``, whose build folder was lost with that machine.

Each case runs func, then 4,800 tclk cycles of shift with its pattern, then func again with rst_n as the case plans
it, and checks clk_half_out, clk_half and clk_qtr for runt or extra edges, that they rise on one clk_smp edge after
the fall of scan_mode, and that coef_valid gives no word outside a burst. The SDF cases (``--sdf slow`` and
``--sdf fast``) did not run on this build: one case shifts through all eight annotated lanes and takes hours (an
attempt on the earlier machine was still shifting after 81 minutes), which did not fit before the release was
landed. The short rst_n pulses in a coefficient burst and in an APB window access are runs of the top bench
(``test=review``), which sign-off's ``gatesim`` passes on the routed netlists.

Views
-----

============================  ======================================  ==========================================
View                          Where                                   Made by
============================  ======================================  ==========================================
Top LEF, Liberty (func and    ``views/elorn_cal`` (committed) and     ``make views``; ``rebuilt`` compares the
shift at SS, TT, FF), SDC     ``build/views/elorn_cal``               committed ones with the built ones
Top GDS, netlist, SPEF        ``build/views/elorn_cal`` (built only)  ``make views``
Lane LEF, Liberty (SS, TT,    ``views/elorn_lane`` (committed) and    ``make views``
FF)                           ``build/views/elorn_lane``
Lane GDS                      ``build/views/elorn_lane``, built only  ``make views``
============================  ======================================  ==========================================

Earlier release runs
--------------------

The first release runs, on ``9d4112d`` after one ECO round, ended SIGNOFF PASS for the lane and SIGNOFF FAIL for the
top with 28 passed, on a shift-mode hold path at FF (-2.6 ps) and one slew pin (0.444 ns at SS). The second ECO
round removed both (``elorn_rebuild_6.rst``). On ``ec97596`` the lane's release run passed (29 checks), and the
top's passed every check through ``gatesim`` before the earlier machine was shut down in its last checks, which
also took its build folder.

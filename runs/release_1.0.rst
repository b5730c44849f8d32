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

``scripts/mode/run.sh`` ran on the finished top's routed netlist with the routed lane netlist, from the databases of
this build, without delays and with the SDF of SS and of FF (``--sdf slow`` and ``--sdf fast``). Each case runs func,
then 4,800 tclk cycles of shift with its pattern, then func again with rst_n as the case plans it, and checks
clk_half_out, clk_half and clk_qtr for runt or extra edges, that they rise on one clk_smp edge after the restart,
that they stay low while rst_n holds them, and that coef_valid gives no word outside a burst. Seconds are those of
each case, with up to eleven cases side by side on the 15 cores.

====================  =========  =======  ==============  ==============  ==============
Case                  Pattern    rst_n    Zero delay      SDF at SS       SDF at FF
====================  =========  =======  ==============  ==============  ==============
ones                  ones       high     PASS 1,844      PASS 5,397      PASS 5,995
zeros                 zeros      high     PASS 1,694      PASS 5,342      PASS 5,765
alternate             alternate  high     PASS 7,621      not run         not run
reset_before          ones       before   PASS 1,850      PASS 5,299      PASS 7,920
reset_across          ones       across   PASS 1,827      PASS 5,612      PASS 5,963
reset_after           ones       after    PASS 1,739      **FAIL** 5,450  **FAIL** 7,749
reset_low             ones       low      PASS 1,873      PASS 5,464      PASS 7,595
zeros_reset_before    zeros      before   PASS 1,701      PASS 7,222      not run
zeros_reset_across    zeros      across   PASS 1,855      PASS 7,307      PASS 7,691
zeros_reset_after     zeros      after    PASS 1,701      **FAIL** 7,410  **FAIL** 8,001
zeros_reset_low       zeros      low      PASS 1,806      PASS 7,444      not run
====================  =========  =======  ==============  ==============  ==============

The zero-delay cases ran in ``build/mode``, ``build/mode2`` and ``build/mode3`` (alternate). With SDF, sta wrote one
SDF for each corner from both netlists and their SPEF (about 140 s), and every case found every SDF entry placed
(no ``SDF WARNING``; 298,394 cells, the seven memories without delays). The cases ran in ``build/mode_sdf`` to
``build/mode_sdf5``. At SS the divided clocks lag their clk_smp edge at the pins by 0.470 ns (clk_half_out), 0.133
ns (clk_half) and 0.136 ns (clk_qtr), and at FF by 0.296, 0.070 and 0.072 ns. Cases marked not run did not fit in
the session: an SDF case takes 1.5 to 2 hours, and alternate, which toggles every chain on every tclk edge, was
about four times slower than the others without SDF.

Every SDF case that ran passes except reset_after and zeros_reset_after, at both corners, where rst_n falls 0.81 ns
after a clk_smp edge, one edge after the fall of scan_mode. reset_after at SS:

.. code-block:: text

   MODE reset_after: scan_mode falls at 49001.000 ns after clk_smp edge 975, edge 0 due on clk_smp edge 978
   MODE FAIL reset_after at 49008.933 ns: clk_half rose on clk_smp edge 978 while held in reset since edge 977
   MODE FAIL reset_after at 49008.936 ns: clk_qtr rose on clk_smp edge 978 while held in reset since edge 977
   MODE FAIL reset_after at 49009.270 ns: clk_half_out rose on clk_smp edge 978 while held in reset since edge 977
   MODE reset_after: clk_half and clk_qtr rise together on clk_smp edge 983, the third after the release

At FF the same three clocks rose on edge 978 (clk_half at 49008.870 ns) and stopped from edge 979, and
zeros_reset_after gives the same lines as reset_after at each corner.

The interface specification has the divided clocks stop from the first clk_smp edge after rst_n falls. Here the
fall comes 0.19 ns before edge 978, and the clocks rose there once, with a full-width pulse, and stopped from edge
979. ``scripts/timing/reset_lead.tcl`` times the fall from the rst_n pin through the reset synchronizer's clear to
the D pins of the two divider registers, with 5% derates and the clk_smp setup uncertainty, against the clk_smp
edge that they take about 30 ps after the pin:

.. code-block:: text

   reset lead slow half_divided: 757.6 ps (slack 242.4 ps with rst_n on the edge)
   reset lead slow qtr_divided: 731.0 ps (slack 269.0 ps with rst_n on the edge)
   reset lead fast half_divided: 472.0 ps (slack 528.0 ps with rst_n on the edge)
   reset lead fast qtr_divided: 448.5 ps (slack 551.5 ps with rst_n on the edge)

So a fall needs about 0.76 ns at SS (0.47 ns at FF) ahead of an edge for that edge to stop the dividers. The path
runs from the north-edge pin through the synchronizer in the south strip and back to the dividers at the clk_smp
mux (``runs/elorn_cal_reset_lead.txt``). A fall that reaches the dividers inside their setup and hold window
can also leave a divider register metastable, which Icarus does not show. The RTL is frozen for this release, so the
two cases stand as a miss in ``signoff/pending`` (design review F12) with two fixes to choose from: the specification
states the lead, or the dividers' reset is asserted synchronously a fixed number of edges after the fall, which also
closes the window. The cases whose rst_n changes while clk_smp is stopped (before, across, low) pass wherever
they ran. The short rst_n pulses in a coefficient burst and in an APB window access are runs of the top bench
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

Runs
====

Each row is one flow run that decided something, with the commit whose files it ran and the stage it reached. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold figures at
the fast corner. Before the tree, clocks are ideal at the planned insertion. Area is the standard-cell area without
taps and macros. Overflow and DRC counts come from routing.

===========  ==========  ===========  =================  ========  ==========  =========  ======  ==========
Level        Commit      Stage        Setup WNS (clock)  TNS       Hold WNS    Overflow   DRC     Area (um2)
===========  ==========  ===========  =================  ========  ==========  =========  ======  ==========
elorn_lane   8a440a7 \*   synthesis    ``k_count.rst``    n/a       n/a         n/a        n/a     4,340 (K=5)
elorn_lane   cc587c5     3_place      +63.6 (clk_smp)    0         -6.1        n/a        n/a     4,215.8
elorn_lane   783cf75 \*   4_cts        +9.8 (clk_smp)     0         +19.7       n/a        n/a     4,581.3
elorn_lane   783cf75 \*   5_route      +1.3 (clk_smp)     0         +19.3       0          0       7,438.8 \*\*
elorn_cal    c20675c     3_place      +209.8 (clk_smp)   0         -77.9       n/a        n/a     72,028.6 \*\*\*
elorn_lane   006122b +   4_cts        +22.5 (clk_smp)    0         +19.7       n/a        n/a     4,537.4
elorn_lane   006122b +   5_1_grt      +5.9 (clk_smp)     0         +20.0       0          n/a     4,568.6
elorn_lane   006122b +   6_final      +33.4 (clk_smp)    0         +10.3       0          0       4,568.6
elorn_lane   006122b +   sign-off     +32.0 (clk_smp)    0         +12.7       0          0       4,568.6
elorn_lane   f4fa48a     6_final      +33.4 (clk_smp)    0         +10.3       0          0       4,568.6
elorn_cal    8d65828 +   4_cts        +12.8 (clk_smp)    0         -51.4       n/a        n/a     72,645 \*\*\*
elorn_cal    8d65828 +   5_1_grt      stopped, RSZ-3006  n/a       n/a         3,245      n/a     n/a
elorn_cal    c48b548     3_place      +201.3 (clk_smp)   0         -77.7       0 (probe)  n/a     72,084.0 \*\*\*
elorn_cal    cf644de +   4_cts        -9.2 (clk_smp)     -16.4     +20.0       n/a        n/a     72,577.8 \*\*\*
elorn_cal    cf644de +   5_1_grt      -36.9 (clk_smp) ^  -73.3     -165.5 ^    0          n/a     72,779.6 \*\*\*
elorn_cal    cf644de +   5_route      +21.7 (clk_smp) ^  0         -100.4 ^    0          0       72,779.6 \*\*\*
elorn_cal    720db13 +   sign-off     met                0         -158.8      0          0       6,368.3
elorn_cal    60dc673 +   4_cts        +2.4 (clk_smp)     0         +20.0       n/a        n/a     clock tree only
elorn_cal    7169649     3_place      +152.1 (clk_smp)   0         -77.7       n/a        n/a     72,285.9 \*\*\*
elorn_cal    7169649     4_cts        -6.9 (clk_smp)     -10.6     +20.0 ~     n/a        n/a     72,759.4 \*\*\*
elorn_cal    7169649     5_1_grt      +20.3 (clk_smp)    0         +7.5        0          n/a     72,819.2 \*\*\*
elorn_cal    7169649     5_route      +78.0 (clk_smp) ^  0         -41.4 ^     0          0       72,819.2 \*\*\*
elorn_cal    fcb1b2d     sign-off     met                0         -84.1       0          0       n/a ~~
elorn_lane   d383c28     6_final      +33.4 (clk_smp)    0         +10.3       0          0       4,568.6
elorn_lane   d383c28     sign-off     +32.0 (clk_smp)    0         +12.7       0          0       4,568.6
elorn_cal    4522ad6     3_place      +222.2 (clk_smp)   0         -77.6       n/a        n/a     72,329.4 \*\*\*
elorn_cal    4522ad6     4_cts        +11.3 (clk_smp)    0         +20.0       n/a        n/a     72,755.6 \*\*\*
elorn_cal    4522ad6     5_1_grt      +4.6 (clk_smp) ^^  0         +23.4       0          n/a     73,077.1 \*\*\*
elorn_cal    4522ad6     5_route      +4.1 (clk_smp) ^^  0         +12.8       0          0       73,118.3 \*\*\*
elorn_cal    4522ad6     sign-off     met                0         -7.2        0          0       6,706.9
elorn_cal    0694a27     sign-off     +103.3 (clk_smp)   0         +10.1       0          0       6,712.8
elorn_cal    8d72615     5_1_grt      +21.7 (clk_smp)    0         +24.0       0          n/a     73,057.6 \*\*\*
elorn_cal    8d72615     5_route      +22.4 (clk_smp)    0         +10.0       0          0       73,103.4 \*\*\*
elorn_cal    bba8922     6_final      +111.0 (clk_smp)   0         +0.7        0          0       73,178.9 \*\*\*
elorn_cal    bba8922     sign-off     +111.0 (clk_smp)   0         -33.5       0          0       6,767.6
elorn_lane   eff9deb     4_cts        +53.4 (clk_smp)    0         +19.8       n/a        n/a     4,407.0
elorn_lane   eff9deb     5_1_grt      +31.3 (clk_smp)    0         +20.0       0          n/a     4,416.1
elorn_lane   a65bc0c     6_final      +54.4 (clk_smp)    0         +14.7       0          0       4,416.1
elorn_lane   a65bc0c     sign-off     +54.4 (clk_smp)    0         +15.9       0          0       4,416.1
elorn_cal    77c53f3     4_cts        +44.0 (clk_smp)    0         +20.0       n/a        n/a     72,820.9 \*\*\*
elorn_cal    77c53f3     5_1_grt      +47.7 (clk_smp)    0         +23.6       0          n/a     73,011.7 \*\*\*
elorn_cal    77c53f3     5_route      +47.1 (clk_smp)    0         +10.6       0          0       73,014.0 \*\*\*
elorn_cal    77c53f3     ECO          stopped, FLW-0959  n/a       n/a         n/a        202     n/a
elorn_cal    07d1b93     5_1_grt      +45.6 (clk_smp)    0         +10.9       0          n/a     73,039.4 \*\*\*
elorn_cal    07d1b93     5_route      +45.6 (clk_smp)    0         +10.9       0          0       73,039.4 \*\*\*
elorn_cal    0240055     sign-off     +76.6 (clk_smp)    0         +7.2        0          0       6,632.1
elorn_cal    8f70c81     4_cts        +38.6 (clk_smp)    0         +20.0       n/a        n/a     72,716.6 \*\*\*
elorn_cal    8f70c81     5_1_grt      +40.4 (clk_smp)    0         +25.0       0          n/a     73,013.4 \*\*\*
elorn_cal    8f70c81     5_route      stopped, iter 22   n/a       n/a         0          8       n/a
elorn_cal    7301808     5_route      +39.9 (clk_smp)    0         +14.9       0          0       73,017.3 \*\*\*
elorn_cal    7301808     6_final      +77.0 (clk_smp)    0         -6.2 ^^^    0          0       73,026.4 \*\*\*
elorn_cal    9d4112d     sign-off     +77.0 (clk_smp)    0         -2.6        0          0       6,615.0
elorn_cal    e903dce     6_final      +76.5 (clk_smp)    0         -3.9 ^^^    0          0       73,027.0 \*\*\*
elorn_cal    ec97596     sign-off     +76.5 (clk_smp)    0         +4.5        0          0       6,615.6
elorn_lane   3545541     sign-off     +54.4 (clk_smp)    0         +15.9       0          0       4,416.1
elorn_cal    3545541     sign-off     +76.5 (clk_smp)    0         +4.5        0          0       6,615.6
elorn_lane   e83c83b     sign-off     +54.4 (clk_smp)    0         +15.9       0          0       4,416.1
elorn_cal    3630525     4_cts        +12.9 (clk_smp)    0         +19.7       n/a        n/a     72,667.6 \*\*\*
elorn_cal    3630525     5_1_grt      +21.7 (clk_smp) ^  0         +41.5 ^     0          n/a     73,032.8 \*\*\*
elorn_cal    3630525     5_route      +17.7 (clk_smp)    0         +10.8       0          0       73,038.4 \*\*\*
elorn_cal    3630525     sign-off     -149.6 (clk_half)  -894.8    -9.2        0          n/a     n/a
elorn_lane   be8e62c     sign-off     +54.4 (clk_smp)    0         +15.9       0          0       4,416.1
elorn_cal    810b956     4_cts        +14.0 (clk_half)   0         +20.0       n/a        n/a     72,817.5 \*\*\*
elorn_cal    810b956     5_1_grt      +9.9 (clk_smp) ^   0         +25.0 ^     0          n/a     73,059.3 \*\*\*
elorn_cal    810b956     5_route      n/a                n/a       n/a         0          0       73,059.3 \*\*\*
elorn_cal    810b956     sign-off     +45.3 (tclk)       0         +7.0        0          0       6,684.4
elorn_cal    d58823c     4_cts        +7.6 (clk_smp)     0         +20.0       n/a        n/a     72,639.9 \*\*\*
elorn_cal    d58823c     5_1_grt      +6.3 (clk_half)    0         +24.6       0          n/a     72,966.6 \*\*\*
elorn_cal    d58823c     5_route      n/a                n/a       n/a         0          0       72,992.8 \*\*\*
elorn_cal    d58823c     sign-off     +52.7 (clk_half)   0         -47.7       0          0       6,637.6
elorn_cal    19ed661     4_cts        +4.5 (clk_half)    0         +19.5       n/a        n/a     72,690.6 \*\*\*
elorn_cal    19ed661     5_1_grt      -0.6 (clk_half)    -0.6      +10.1       0          n/a     73,005.4 \*\*\*
elorn_cal    19ed661     5_route      n/a                n/a       n/a         0          0       73,005.4 \*\*\*
elorn_cal    19ed661     sign-off     +45.7 (clk_half)   0         +5.3        0          0       6,610
elorn_cal    c1b25bc     sign-off     +44.6 (clk_half)   0         +5.0        0          0       6,610
elorn_lane   e83c83b     sign-off     +54.4 (clk_smp)    0         +15.9       0          0       4,416.1
elorn_cal    6252deb +   4_cts        +0.1 (clk_half)    0         +19.6       n/a        n/a     72,659.0 \*\*\*
elorn_cal    6252deb +   5_1_grt      +0.5 (clk_half)    0         +9.1        0          n/a     72,992.1 \*\*\*
elorn_cal    6252deb +   5_route      -2.2 (clk_half)    -2.2      +10.0       0          1       72,994.7 \*\*\*
elorn_cal    6252deb +   sign-off     +8.1 (clk_half)    0         +10.9       0          0       6,594.9
===========  ==========  ===========  =================  ========  ==========  =========  ======  ==========

``*`` lane RTL of that commit with the working tree's flow files of the time (``placement.rst``). ``**`` with fill
and decap cells. ``***`` top cells with the lanes and SRAMs. ``+`` run from the working tree whose files were then
committed unchanged as that commit (``elorn_lane_route.rst``, ``elorn_cal_route.rst``). The ``f4fa48a`` row is a
rebuild of the lane from a clean clone, which repeated the routed lane exactly. Setup in ps at SS, hold in ps at FF,
from the flow's stage reports, the sign-off rows from ``signoff run``. The top's hold figure after the tree is the
shift mode's, left for the hold ECO; its functional hold was +15.5 ps. ``^`` one mode and one corner per session with
the SDC's derates (``make -f flow/flow.mk cal-slack``), hold in shift mode at FF; ``5_route`` extracted. The probe
overflow of ``3_place`` is a global route of the placed database without repair (``elorn_cal_route.rst``). The top's
sign-off row is the routed top of ``cf644de`` finished with the hook of ``720db13``; its area is the top's own
standard cells. The ``7169649`` rows are the rebuild of ``elorn_cal_rebuild.rst`` from synthesis, and its sign-off
row is that database finished again with the hook of ``fcb1b2d``. ``~`` after the shift-mode hold step, in shift mode
at the placement's parasitics: +51.5 ps at SS and +11.6 ps at FF. ``~~`` the machine stopped while that sign-off
run's ``drc`` was still running, so it has no verdict, and its report and the area figure were lost with the
database; the figures in the row are those the run had printed. The ``d383c28`` lane rows and the ``4522ad6`` top
rows are the rebuild of ``elorn_cal_rebuild_2.rst`` on a new machine; the top's stage files there are those of
``4522ad6``. Its stage hold figures are the functional mode's; the shift-mode steps after the tree and after global
route are in that record. ``^^`` clk_half_out, the forwarded clock, read -13.9 and -34.9 ps in these two-corner
sessions, which mix the corners' latencies on it; sign-off, one corner at a time, met it. The ``0694a27`` row is the
``4522ad6`` top after the two ECO rounds of ``elorn_cal_eco.rst``, judged by ``signoff run``. The ``^`` figures at
``5_route`` were read without wire parasitics, because the script extracted without reading the result back as a
SPEF (found and fixed with the ECO). The ``8d72615`` and ``bba8922`` rows are the third rebuild of
``elorn_cal_rebuild_3.rst`` from the tree database of ``4522ad6``, with the ECO rounds in ``6_final``; their stage
hold figures come from the flow's report with both corners in one session, and the sign-off hold figure is shift
mode at FF at five memory input pins. The ``eff9deb`` lane rows are the tree step and global route of
``elorn_lane_tree.rst``, on the placed lane of ``1d1961e``. The ``a65bc0c`` lane rows are the lane of the fourth and
fifth rebuilds, which repeated it exactly. The ``77c53f3``, ``07d1b93`` and ``0240055`` top rows are the fifth rebuild
(``elorn_rebuild_5.rst``): the first build from synthesis, then a second from its tree database with the channel
adjustment in every routing session and the ECO that routes the whole top again; its ECO row is the first build's
incremental route. The ``0240055`` sign-off row is ``build/signoff/elorn_cal_record`` of that rebuild. The
``8f70c81`` to ``9d4112d`` top rows are the sixth rebuild (``elorn_rebuild_6.rst``) from the fifth's placement: the
tree, the global route and the stopped detailed route ran with the flow of ``8f70c81``, and the route stage again,
with the same global-route figures, and the ECO with that of ``7301808``, which the sign-off commit ``9d4112d``
leaves unchanged. The ``e903dce`` row is the same top after the second ECO round, and the ``ec97596`` row its
sign-off (``build/signoff/elorn_cal_record7``). The ``3545541`` rows are the sign-off runs of ``make signoff`` on a clean clone of that commit,
which has the build inputs of ``ec97596`` and rebuilt both levels from synthesis on the replacement machine
(``release_1.0.rst``). The ``e83c83b`` and ``3630525`` rows are release 1.1: the lane rebuilt from its unchanged files,
and the top built from the 1.1 sources with the flow of ``3630525``, judged after its first ECO round
(``release_1.1.rst``); its 5_1_grt figures are ``cal-slack`` at SS, one corner per session, and its sign-off row
is ``build/signoff/elorn_cal``, whose ``drc`` and later checks had not ended when the figures were taken. ``^^^`` clk_qtr in the flow's two-corner report; sign-off, one corner
at a time, read the functional hold at FF at +13.3 ps and the shift mode's at -2.6 ps (pwdata[0]) after the first
round, and +13.6 ps and +4.5 ps (pwdata[23]) after the second, which are the sign-off rows' figures.
The ``be8e62c`` and ``810b956`` rows are the second build of release 1.1: the lane's sign-off run again on the
unchanged lane, and the top built with the flow of ``810b956`` and both ECO rounds (``release_1.1.rst``, Second
build). Its 4_cts figures are the flow's stage report, its 5_1_grt figures ``cal-slack`` at SS, and its 5_route row
gives only the route's counts, since the flow's two-corner report mixes the corners there. The sign-off row is
``build/signoff/elorn_cal``, with the slack figures of ``--only slack`` after the old rows left
``signoff/pending``.
The ``d58823c`` rows are the third build of release 1.1 (``release_1.1.rst``, Third build): synthesis to the
detailed route ran once with the files of ``be7f52a``, which ``d58823c`` leaves unchanged up to the route, and both
ECO rounds and the clock sink step ran from the routed database with the scripts of ``d58823c``. Its 4_cts and 5_1_grt
figures are the flow's two-corner stage reports, and its 5_route row gives only the route's counts. The sign-off row
is ``build/signoff/elorn_cal``.
The ``19ed661`` rows are the fourth build (``release_1.1.rst``, Fourth build): synthesis to the detailed route with
the files of ``358c11c``, which ``19ed661`` leaves unchanged up to the route, and both ECO rounds with the scripts
of ``19ed661``. The sign-off row is that build's finish after the second round, before the crossing step, in
``build/signoff/elorn_cal`` (SIGNOFF FAIL on gatesim, electrical and two stale pending rows); the ``c1b25bc``
row is the same build after the crossing step, signed off with the mended bench (SIGNOFF FAIL on one slew pin).
The ``e83c83b`` lane row and the ``6252deb`` rows are the fifth build (``release_1.1.rst``, Fifth build), made on a
new machine from the committed files: the lane rebuilt identically with ``make lane-final NUM_CORES=8``, and the
top from the sources of ``44e8f65`` with ``make cal-route`` and ``make cal-final`` on 12 threads. The stage rows are
the flow's own two-corner reports (the 5_route DRC count is the router's, one M2 spacing marker that the first ECO
round routed away); the sign-off row is ``build/signoff/elorn_cal`` on the finish after both rounds and the
crossing step.

Records
-------

=================================  ==============================================================================
Record                             What it decided
=================================  ==============================================================================
``k_count.rst``                    K = 5, from the first lane synthesis at K = 5, 6 and 7
``placement.rst``                  the placed figures of both levels and what limits their worst paths
``assertions.rst``                 each multicycle assertion seen to fail on a faulty copy of the RTL
``mutants.rst``                    the mutant draws of both benches and why each survivor stays
``coverage.rst``                   the top bench's new runs that took its coverage over 90%
``elorn_lane_route.rst``           the routed lane, its clock insertion for the top, and its sign-off
``elorn_cal_route.rst``            the top's clock tree, the 27 um north band, the routed top and its first sign-off
``elorn_cal_clock_tree.rst``       balanced trunks to the lanes and the strip, measured after the tree only
``own_checks.rst``                 the project's own checks on the routed lane and the routed top
``coef_port_shift.rst``            scan_mode holds coef_valid low, after the routed netlist's shift run failed
``elorn_cal_rebuild.rst``          the top rebuilt from synthesis with the fixes of the first sign-off, and its sign-off
``elorn_cal_rebuild_2.rst``        both levels rebuilt on a new machine, shift-mode hold repaired on global-route parasitics
``elorn_cal_eco.rst``              the top's ECO: hold, clock slew and trunk coupling repaired, long channel nets left
``elorn_lane_tree.rst``            the lane's clk_smp and clk_qtr trees designed together, judged from its pins
``elorn_cal_shift_estimate.rst``   the 77 ps move of the shift-mode hold estimate traced to the tclk feed
``elorn_cal_rebuild_3.rst``        M3 blocked in the channels, trunk spacing in routing, flat hold findings in the ECO
``elorn_rebuild_4.rst``            both levels rebuilt on a new machine, scan exit fixed in the RTL, ECO route stopped
``elorn_rebuild_5.rst``            channel adjustment in every routing session, the ECO routing the whole top again
``elorn_rebuild_6.rst``            coefficient trunk, far feed and SLVT delay units in the tree; repeaters and lane trim in the ECO; a second ECO round
``release_1.0.rst``                the release runs of both levels
``release_1.1.rst``                release 1.1: the mends, the rebuild of the top from the 1.1 sources and its sign-off
``crossings.rst``                  the lane hand-off and read-out at the selected and the coincident edges (generated)
``mode_sdf.rst``                   SDF annotation proved on the lane, its run time, and the mode cases worth running with it
``signoff.csv``                    the sign-off figures that ``record`` compares each run with
=================================  ==============================================================================

``elorn_cal_place.png`` and ``elorn_lane_place.png`` are the placed top (27 um band) and lane, ``elorn_cal_cts.png``
the top of the first run after its clock tree, and ``elorn_cal_final.png`` and ``elorn_lane_final.png`` the routed top
and lane, drawn by ``scripts/layout_picture.sh``.

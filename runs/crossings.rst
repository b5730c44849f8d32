Crossings at the lanes
======================

This record is written by ``scripts/handoff/crossings.sh``. It times the routed top flat, with the lane
netlist and its SPEF in every lane instance, in the functional mode, one corner per sta session. The
hand-off runs from clk_smp into each lane's clk_qtr registers, and the read-out from those registers to
clk_half in the top's bank reader. Each crossing is timed at the edges that the multicycle paths of the
constraints select, and again at the coincident edges, in sessions that leave every multicycle path out.
Only the selected edges are judged: every lane must have paths in both crossings, and every path must
meet setup and hold at SS and FF. The coincident figures show what the multicycle, and the assertion
behind it, protect against.

Result: **PASS**.

Inputs
------

================  ===========================================================================================
Input             Source
================  ===========================================================================================
Top netlist       ``build/elorn_cal/results/asap7/elorn_cal/base/6_final.v``
Top parasitics    ``build/elorn_cal/results/asap7/elorn_cal/base/6_final.spef``
Lane netlist      ``build/elorn_lane/results/asap7/elorn_lane/base/6_final.v``
Lane parasitics   ``build/elorn_lane/results/asap7/elorn_lane/base/6_final.spef``, read in each lane instance
Top constraints   ``constraints/elorn_cal_func.sdc``
Lane constraints  ``constraints/elorn_lane_func.sdc``, its multicycle paths given in each lane instance
Checkout          3545541
================  ===========================================================================================

Edges
-----

Times in ps, as OpenSTA reports the launch and capture edges of each lane's worst path, with the
relation in parentheses. A multicycle path may move a reported edge by whole periods of the clock it
counts in, so the relation is the figure to read.

========  =====  ==============================================  ==============================================
Crossing  Check  Selected edges                                  Coincident edges
========  =====  ==============================================  ==============================================
Hand-off  setup  clk_smp rise 3000 to clk_qtr rise 5000 (+2000)  clk_smp rise 3000 to clk_qtr rise 4000 (+1000)
Hand-off  hold   clk_smp rise 0 to clk_qtr rise -1000 (-1000)    clk_smp rise 0 to clk_qtr rise 0 (+0)
Read-out  setup  clk_qtr rise 0 to clk_half rise 2000 (+2000)    clk_qtr rise 0 to clk_half rise 2000 (+2000)
Read-out  hold   clk_qtr rise 0 to clk_half rise -2000 (-2000)   clk_qtr rise 0 to clk_half rise 0 (+0)
========  =====  ==============================================  ==============================================

Multicycle paths
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 38 14

   * - Crossing
     - Constraint
     - Command
     - Reason, as written in the constraints
     - Assertion
   * - Hand-off
     - ``constraints/elorn_lane_func.sdc``, lines 58, 59
     - ``set_multicycle_path -setup 2 -start -from $handoff -to [get_clocks clk_qtr]`` and ``set_multicycle_path -hold 2 -start -from $handoff -to [get_clocks clk_qtr]``
     - The hand-off registers and their valid bit load only on the clk_smp edge two cycles before a clk_qtr edge (handoff_load, checked by the RTL's handoff_phase assertion) and then hold for four cycles. So the banks get two clk_smp cycles of setup. Hold is checked against the clk_smp edge one cycle after the clk_qtr edge, which is one cycle before the next load and leaves that cycle as margin, instead of at the coincident edges (Static Timing Analysis for Nanometer Designs, 9.4, fast-to-slow transfer).
     - handoff_phase, ``rtl/elorn_lane.sv`` line 198
   * - Read-out
     - ``constraints/elorn_cal_func.sdc``, line 120
     - ``set_multicycle_path -hold 1 -end -through [get_pins {g_lane*.u_lane/bank_data*}] -to [get_clocks clk_half]``
     - The bank reader takes bank_data only on the clk_half edge midway between clk_qtr edges (its enable is half_mid, checked by the half_mid_phase assertion in elorn_clocks). Setup keeps that edge, 2 ns after launch. Hold moves back to the midway edge before the launch, because the coincident clk_half edge never captures (Static Timing Analysis for Nanometer Designs, 9.4).
     - half_mid_phase, ``rtl/elorn_clocks.sv`` line 210

The selected sessions left out the copy of the hand-off multicycle in ``scripts/timing/flat_load.tcl`` lines 157, 158, since the lane's own SDC gives it.

The coincident sessions left out every multicycle path, at ``constraints/elorn_cal_func.sdc`` lines 97, 98, 120; ``scripts/timing/flat_load.tcl`` lines 157, 158.

Hand-off, clk_smp to clk_qtr
----------------------------

Slack in ps at the selected edges, judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     891        +756.0    +1042.7  +1251.6   +1011.9
1     891        +754.4    +1044.2  +1250.1   +1013.2
2     891        +771.0    +1026.0  +1258.4   +1004.6
3     891        +772.2    +1024.8  +1259.5   +1003.5
4     891        +775.7    +1019.8  +1269.2   +991.4
5     891        +775.1    +1020.2  +1268.6   +991.8
6     891        +769.2    +1025.0  +1263.5   +996.1
7     891        +765.8    +1028.4  +1260.3   +999.3
====  =========  ========  =======  ========  =======

Slack in ps at the coincident edges, not judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     891        -244.0    +42.7    +251.6    +11.8
1     891        -245.6    +44.2    +250.1    +13.2
2     891        -229.0    +26.0    +258.4    +4.6
3     891        -227.8    +24.8    +259.5    +3.5
4     891        -224.3    +19.8    +269.2    -8.6
5     891        -224.9    +20.2    +268.6    -8.2
6     891        -230.8    +25.0    +263.5    -3.9
7     891        -234.2    +28.4    +260.3    -0.7
====  =========  ========  =======  ========  =======

Read-out, clk_qtr to clk_half
-----------------------------

Slack in ps at the selected edges, judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     48         +1131.7   +2388.7  +1499.1   +2189.5
1     48         +1161.5   +2348.4  +1511.7   +2164.9
2     48         +1233.0   +2293.7  +1570.9   +2128.5
3     48         +1287.7   +2271.2  +1599.5   +2123.1
4     48         +1304.9   +2183.0  +1615.0   +2082.9
5     48         +1379.7   +2206.3  +1644.1   +2091.4
6     48         +1285.7   +2261.9  +1587.5   +2125.3
7     48         +1225.1   +2372.4  +1540.7   +2174.7
====  =========  ========  =======  ========  =======

Slack in ps at the coincident edges, not judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     48         +1131.7   +388.7   +1499.1   +189.5
1     48         +1161.5   +348.4   +1511.7   +164.9
2     48         +1233.0   +293.7   +1570.9   +128.5
3     48         +1287.7   +271.2   +1599.5   +123.0
4     48         +1304.9   +183.0   +1615.0   +82.9
5     48         +1379.7   +206.3   +1644.1   +91.4
6     48         +1285.7   +261.9   +1587.5   +125.3
7     48         +1225.1   +372.4   +1540.7   +174.7
====  =========  ========  =======  ========  =======

Worst paths
-----------

The worst path of each crossing, edges and check over both corners and all lanes.

.. list-table::
   :header-rows: 1
   :widths: 9 9 6 6 5 7 29 29

   * - Crossing
     - Edges
     - Check
     - Corner
     - Lane
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - Hand-off
     - selected
     - setup
     - SS
     - 1
     - +754.4
     - ``g_lane[1].u_lane/u_partial_sums.handoff[88]$_DFF_P_/QN``
     - ``g_lane[1].u_lane/u_banks.g_bank[3].accumulate[44]$_DFF_P_/D``
   * - Hand-off
     - selected
     - hold
     - FF
     - 4
     - +991.4
     - ``g_lane[4].u_lane/u_partial_sums.handoff[365]$_DFF_P_/QN``
     - ``g_lane[4].u_lane/u_banks.g_bank[14].accumulate[1]$_DFF_P_/D``
   * - Hand-off
     - coincident
     - setup
     - SS
     - 1
     - -245.6
     - ``g_lane[1].u_lane/u_partial_sums.handoff[88]$_DFF_P_/QN``
     - ``g_lane[1].u_lane/u_banks.g_bank[3].accumulate[44]$_DFF_P_/D``
   * - Hand-off
     - coincident
     - hold
     - FF
     - 4
     - -8.6
     - ``g_lane[4].u_lane/u_partial_sums.handoff[365]$_DFF_P_/QN``
     - ``g_lane[4].u_lane/u_banks.g_bank[14].accumulate[1]$_DFF_P_/D``
   * - Read-out
     - selected
     - setup
     - SS
     - 0
     - +1131.7
     - ``g_lane[0].u_lane/u_banks.bank_data[9]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[9]$_DFFE_PP_/D``
   * - Read-out
     - selected
     - hold
     - FF
     - 4
     - +2082.9
     - ``g_lane[4].u_lane/u_banks.bank_data[36]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[36]$_DFFE_PP_/D``
   * - Read-out
     - coincident
     - setup
     - SS
     - 0
     - +1131.7
     - ``g_lane[0].u_lane/u_banks.bank_data[9]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[9]$_DFFE_PP_/D``
   * - Read-out
     - coincident
     - hold
     - FF
     - 4
     - +82.9
     - ``g_lane[4].u_lane/u_banks.bank_data[36]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[36]$_DFFE_PP_/D``

Seen to fail on a bad input
---------------------------

This section is kept as written when the tables above are made again. We ran the generator once on a copy of the
lane constraints without the hand-off's hold multicycle (``set_multicycle_path -hold 2 -start -from $handoff ...``,
line 59, removed), on the finished top before the rebuild (the ECO of 0694a27) and the routed lane of d383c28, with
the session script of 322b3f7::

    ELORN_LANE_SDC=COPY ELORN_CROSSINGS_DIR=SCRATCH ELORN_CROSSINGS_RST=SCRATCH/crossings.rst \
      scripts/handoff/crossings.sh

With the setup multicycle alone, OpenSTA checks the hand-off's hold against the clk_qtr edge one clk_smp cycle after
the launch (relation +1000 ps), which no path can meet. Every lane failed at both corners, and the command exited
with 1::

    CROSSINGS FAIL: SCRATCH/crossings.rst
      SS selected: lane 0 handoff hold slack -951.56 ps
      ...
      SS selected: lane 6 handoff hold slack -964.16 ps
      ...
      FF selected: lane 6 handoff hold slack -1020.01 ps
      FF selected: lane 7 handoff hold slack -1008.02 ps

===============================  =========================  =========================
Worst hand-off hold, selected    Lane SDC as committed      Copy without the hold line
===============================  =========================  =========================
SS                               +1035.8 ps (lane 6)        -964.2 ps (lane 6)
FF                               +980.0 ps (lane 6)         -1020.0 ps (lane 6)
Verdict                          PASS                       FAIL, 16 lines
===============================  =========================  =========================

Each session took 3 to 4 minutes on 2 threads and about 4 GB, so a whole run takes about 16 minutes. The first
tables of this record, on the same database, name a70ca94 as their checkout. The branch moved there from 322b3f7
while their sessions ran, and the commits in between change no constraint, script or RTL file. The generator now
takes the checkout before its sessions.

Not checked: a lane with no path in a crossing, which the generator fails as "has no ... path", was not produced
on purpose, and the check that a coincident session times hold at coincident edges has not been seen to fail.

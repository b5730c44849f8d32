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
Checkout          1dc96dc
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
     - ``constraints/elorn_cal_func.sdc``, line 129
     - ``set_multicycle_path -hold 1 -end -through [get_pins {g_lane*.u_lane/bank_data*}] -to [get_clocks clk_half]``
     - The bank reader takes bank_data only on the clk_half edge midway between clk_qtr edges (its enable is half_mid, checked by the half_mid_phase assertion in elorn_clocks). Setup keeps that edge, 2 ns after launch. Hold moves back to the midway edge before the launch, because the coincident clk_half edge never captures (Static Timing Analysis for Nanometer Designs, 9.4).
     - half_mid_phase, ``rtl/elorn_clocks.sv`` line 210

The selected sessions left out the copy of the hand-off multicycle in ``scripts/timing/flat_load.tcl`` lines 158, 159, since the lane's own SDC gives it.

The coincident sessions left out every multicycle path, at ``constraints/elorn_cal_func.sdc`` lines 97, 98, 106, 107, 129; ``scripts/timing/flat_load.tcl`` lines 158, 159.

Hand-off, clk_smp to clk_qtr
----------------------------

Slack in ps at the selected edges, judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     891        +762.9    +1032.2  +1253.6   +1007.6
1     891        +763.6    +1031.6  +1254.1   +1007.2
2     891        +765.2    +1029.9  +1254.6   +1006.5
3     891        +765.1    +1030.0  +1254.5   +1006.6
4     891        +758.4    +1037.3  +1255.6   +1005.0
5     891        +759.6    +1035.9  +1256.5   +1003.9
6     891        +756.0    +1039.1  +1253.9   +1006.5
7     891        +751.9    +1043.3  +1250.0   +1010.3
====  =========  ========  =======  ========  =======

Slack in ps at the coincident edges, not judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     891        -237.1    +32.2    +253.6    +7.7
1     891        -236.3    +31.6    +254.1    +7.2
2     891        -234.8    +29.9    +254.6    +6.5
3     891        -234.9    +30.0    +254.5    +6.6
4     891        -241.6    +37.3    +255.6    +5.0
5     891        -240.4    +35.9    +256.5    +3.9
6     891        -244.0    +39.1    +253.9    +6.5
7     891        -248.1    +43.3    +250.0    +10.3
====  =========  ========  =======  ========  =======

Read-out, clk_qtr to clk_half
-----------------------------

Slack in ps at the selected edges, judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     48         +1164.6   +2390.0  +1505.3   +2197.2
1     48         +1179.6   +2332.8  +1511.1   +2168.7
2     48         +1305.9   +2279.3  +1594.6   +2129.4
3     48         +1355.0   +2228.4  +1621.0   +2103.7
4     48         +1349.1   +2170.2  +1631.5   +2076.2
5     48         +1379.3   +2184.4  +1643.8   +2081.2
6     48         +1330.0   +2248.6  +1613.6   +2124.4
7     48         +1275.7   +2334.0  +1570.2   +2157.7
====  =========  ========  =======  ========  =======

Slack in ps at the coincident edges, not judged.

====  =========  ========  =======  ========  =======
Lane  Endpoints  SS setup  SS hold  FF setup  FF hold
====  =========  ========  =======  ========  =======
0     48         +1164.6   +390.0   +1505.3   +197.2
1     48         +1179.6   +332.8   +1511.1   +168.7
2     48         +1305.9   +279.3   +1594.6   +129.4
3     48         +1355.0   +228.4   +1621.0   +103.7
4     48         +1349.1   +170.2   +1631.5   +76.2
5     48         +1379.3   +184.4   +1643.8   +81.2
6     48         +1330.0   +248.6   +1613.6   +124.5
7     48         +1275.7   +334.0   +1570.2   +157.7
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
     - 7
     - +751.9
     - ``g_lane[7].u_lane/u_partial_sums.handoff[88]$_DFF_P_/QN``
     - ``g_lane[7].u_lane/u_banks.g_bank[3].accumulate[44]$_DFF_P_/D``
   * - Hand-off
     - selected
     - hold
     - FF
     - 5
     - +1003.9
     - ``g_lane[5].u_lane/u_partial_sums.handoff[365]$_DFF_P_/QN``
     - ``g_lane[5].u_lane/u_banks.g_bank[14].accumulate[1]$_DFF_P_/D``
   * - Hand-off
     - coincident
     - setup
     - SS
     - 7
     - -248.1
     - ``g_lane[7].u_lane/u_partial_sums.handoff[88]$_DFF_P_/QN``
     - ``g_lane[7].u_lane/u_banks.g_bank[3].accumulate[44]$_DFF_P_/D``
   * - Hand-off
     - coincident
     - hold
     - FF
     - 5
     - +3.9
     - ``g_lane[5].u_lane/u_partial_sums.handoff[365]$_DFF_P_/QN``
     - ``g_lane[5].u_lane/u_banks.g_bank[14].accumulate[1]$_DFF_P_/D``
   * - Read-out
     - selected
     - setup
     - SS
     - 0
     - +1164.6
     - ``g_lane[0].u_lane/u_banks.bank_data[14]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[14]$_DFFE_PP_/D``
   * - Read-out
     - selected
     - hold
     - FF
     - 4
     - +2076.2
     - ``g_lane[4].u_lane/u_banks.bank_data[20]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[20]$_DFFE_PP_/D``
   * - Read-out
     - coincident
     - setup
     - SS
     - 0
     - +1164.6
     - ``g_lane[0].u_lane/u_banks.bank_data[14]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[14]$_DFFE_PP_/D``
   * - Read-out
     - coincident
     - hold
     - FF
     - 4
     - +76.2
     - ``g_lane[4].u_lane/u_banks.bank_data[20]$_SDFF_PN0_/QN``
     - ``u_solver.u_bank_reader.capture_value[20]$_DFFE_PP_/D``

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

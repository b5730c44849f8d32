Top clock trees to the lane registers
=====================================

This run rebuilt the top's clock trees on the placement of the 27 um north band (``c48b548``) and measured them with
``scripts/timing/lane_clocks.tcl``, the routed lane's netlist and SPEF in every lane instance, SS with 5% OCV. The
top's parasitics are estimated from placement with clock wires taken as M5, as in ``own_checks.rst``. Only the
clock tree step ran, on the placed top of the committed flow::

    make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/elorn_cal/config.mk WORK_HOME=build/elorn_cal NUM_CORES=3 \
      ELORN_LANE_VIEWS=build/lane-views-final DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*' do-cts

The stage report is ``report_stage.tcl`` as ``flow/flow.mk`` runs it. The baseline is the same placement after the
committed hooks.

Where the old tree lost its time
--------------------------------

The builder put all eight lane pins of a clock on one H-tree that stopped after its first level, so one BUFx24
drove four lanes over a 215 um net. The pins arrived 296 to 363 ps after the clk_smp pin, and the outer lanes
were the late ones. The strip registers (taps, fan-out and lane control, 423 sinks) sat behind 15 delay buffers
that the builder added to match the lanes' Liberty insertion, then behind a one-level tree whose leaves spanned
80 to 192 um. The taps arrived at 623 to 713 ps.

Three effects of the timer then widened every skew figure:

* OpenSTA merges the slew of every arc into an output. The select inputs of the four clock muxes come from
  scan_mode, which case analysis holds and so no step ever buffered (1.75 ns of slew at SS), and mux_smp's tclk
  input had 350 ps. The mux outputs therefore carried 95 to 160 ps of slew in late analysis and 28 to 42 ps in early
  analysis, and every later stage was slower in late analysis only. At the block control registers this alone
  made 42 ps between early and late with the derates off.
* ``BUFx4_ASAP7_75t_R`` passes a falling edge 6 ps later than a rising one. Over a delay chain of nine, the taps
  (falling edge) came 50 ps after the fan-out registers on the same leaves.
* A chain of small inverters passes both edges alike but is 17% faster in early than in late analysis (32 stages
  of INVx2 took 303 ps early and 396 ps late), while buffers stay within the derate.

The fix
-------

``elorn_cal_cts.tcl`` now detaches the lane clock pins and every register on clk_smp before the builder, and puts
two buffers on each mux select and one on each mux test input, right beside the mux. ``elorn_cal_post_cts.tcl``
builds a binary trunk of BUFx12f_ASAP7_75t_SL for each lane clock along the south strip: the root at the middle of
the lane row, branch points at the middles of four and of two lanes, and wires of equal length on both sides of
each. A third trunk of the same shape drives 16 strip leaves, a quarter lane to either side of each lane's pins,
and each register joins the nearest leaf. BUFx12f is used because at 20 to 50 fF it is faster than BUFx24
(21.5 against 24 ps at 23 fF). The trunk buffers are legalized once and then held.

The delays are built from units of an inverter, buffers, an inverter and the same buffers again, so that both edges
cross every buffer once rising and once falling. Units of about 100 ps (BUFx4_ASAP7_75t_R) come first, then 60 ps
(BUFx2_ASAP7_75t_SL), then pairs of INVx2_ASAP7_75t_SL. The units sit beside the driver of their net, so that a mux
never drives a long wire north. The block control and solver trees are delayed first, then the clk_smp lane trunk
until the middles of the two lanes' windows (pin plus the Liberty minimum and maximum insertion) agree, and last
the strip trunk until its registers' mean meets the middle of the lane clk_smp window. The block control registers
are balanced to the lanes' latest clk_qtr registers (pin plus the Liberty maximum) instead, because at the middle
they were the earliest clk_qtr sinks at both corners.

Seven clock tree runs led here, and four of their choices failed. Trunks of BUFx24 reached the lane pins 18 ps
later than BUFx12f. Delays of inverter pairs gave the early and late spread described above. With the delay cells
beside their loads, u_mux_qtr drove the wire north to the block control tree itself and the clk_qtr pins came
61 ps later (349 against 288 ps). Adding a 100 ps unit whenever the gap exceeded half a unit overshot the lane
balance by 29 ps.

Results
-------

================================================  =======  ==================  ==================
lane_clocks.tcl, SS, 5% OCV (ps)                  Limit    Committed hooks     This run
================================================  =======  ==================  ==================
clk_smp insertion at lane registers, late max     600      636.9 to 741.1      598.7 to 600.2
clk_qtr insertion at lane registers, late max     715      619.4 to 729.5      594.2 to 595.5
skew within clk_smp                               100      221.1               140.8
skew within clk_qtr                               100      211.3               91.7
clk_smp against clk_qtr in a lane                 100      114.5 to 150.1      102.2 to 108.3
misses                                                     28                  18
================================================  =======  ==================  ==================

At FF the new tree misses only the skew within clk_smp (107.9 ps, set by the same strip register). The skew within
clk_qtr is 95.0 ps and clk_smp against clk_qtr is 67.7 to 74.4 ps. The baseline was not timed at FF.

At the flow's own report (``elorn_4_cts.txt``, two corners in one session, setup at SS and hold at FF):

=============  =================  ==================
Clock          Committed hooks    This run
=============  =================  ==================
clk_smp        -9.2 / +20.0       +2.4 / +20.0
clk_half       +17.6 / +20.0      +17.6 / +20.0
clk_qtr        +380.5 / +20.8     +340.3 / +22.4
pclk           +754.2 / +20.3     +754.2 / +20.3
hold buffers   3,453              1,972
cells          46,071             44,563
=============  =================  ==================

clk_half_out shows -102.0 and -61.9 ps of setup there, which is the two-corner artifact of ``elorn_cal_route.rst``.
The clk_smp figure is the crossing from the reset synchronizer on the tree into the dividers at the root.

What is left
------------

The eight lanes now agree within 1.5 ps, and the remaining misses are the spread inside a lane and the derates. In
one lane, late maximum less early minimum is 112.9 ps on clk_smp and 109.4 ps on clk_qtr, of which the derates on
the top's 268 to 288 ps account for about 28 ps. clk_smp insertion misses 600 ps by 0.2 ps in lane 0.

Within clk_smp, the earliest sink is a fan-out register on the east strip leaf (457.5 ps early) and the latest is
``u_clocks.port_open`` (604.1 ps late). The new placement puts port_open 141 um north of the strip, and it hangs on
strip leaf 7 through 134 um of wire. Registers off the strip need a branch of their own. The strip cannot simply
move later, because the reset synchronizer on it feeds the dividers at the root, and that crossing has only 2.4 ps.

Global routing and everything after it were not run on this tree. The scan_mode net still has 1.75 ns of slew at
its other loads, which the electrical checks may report.

Lane clock trees designed together
==================================

The routed top misses the clock targets at the lane registers (``scripts/timing/lane_clocks.tcl``, SS with 5% OCV).
Seen from the top's clk_smp pin, every lane's clk_smp registers ran from 485 ps (early minimum) to 609 ps (late
maximum) and its clk_qtr registers from 461 to 585 ps, and the two directions of clk_smp against clk_qtr added to
about 210 ps, so no shift of one tree could bring both under 100 ps. This run rebuilt the lane's clk_smp and clk_qtr
trees as one design and judged them on the lane alone, from its own clock pins.

Only the lane's tree step and global routing ran, on the lane's placed database of ``1d1961e`` (stages up to
``3_place``, copied unchanged), in a build folder of its own and on 4 threads:

.. code-block:: sh

   make -f flow/flow.mk lane-cts NUM_CORES=4
   make -f flow/flow.mk lane-tree-report TREE_STAGE=4_cts NUM_CORES=4
   make -f flow/flow.mk lane-grt NUM_CORES=4
   make -f flow/flow.mk lane-tree-report TREE_STAGE=5_1_grt NUM_CORES=4

The stock tree was first built again from the same placement with the flow files of ``1d1961e``. Its ``4_cts``
database was the committed build's bit for bit, and its stage report and global route gave the same figures.

The tree report
---------------

``flow/scripts/elorn_lane_tree_report.tcl`` (``make -f flow/flow.mk lane-tree-report``) reads a lane stage with the
lane's SDC written without port drivers, as the timing views are, so both clock pins switch at time zero with an
ideal edge. The clocks are propagated and the parasitics estimated from placement, or from global routing at
``5_1_grt``. For each clock it gives the early minimum, the means and the late maximum over all registers, at SS
with the SDC's derates and at FF, and the spread from early minimum to late maximum. Between the clocks it gives the
latest clk_smp register against the earliest clk_qtr register and the reverse. Inside the lane the two trees share
nothing, so no common path is credited. It also lists each branch (behind a clock gate, or free) with its depth and
cells, the extreme registers with their leaf cells, and the leaves furthest from their clock's mean. The target
fails when a clock spreads over more than 50 ps or either direction exceeds 60 ps at SS.

It stops with an error on a database that it can't judge. On the placed database it reported::

   LANE TREE ERROR: clock net sample_clk drives 1777 register clock pins, so no clock tree was built

and on a trial whose tree left the free registers unbuffered (below)::

   LANE TREE ERROR: clock net delaynet_0_clk_smp drives 90 register clock pins, so no clock tree was built

What set the spread
-------------------

The stock tree reached the registers 311.6 ps (clk_smp) and 290.8 ps (clk_qtr) after the pins, late mean at SS.
The builder used RVT BUFx24 only, at 30 to 78 ps a stage. A gated clk_smp register sat seven cells from its pin, and
the free clk_smp registers nine, since the builder matched the ICGx1 gates (28 to 37 ps each) with six delay
buffers. At one register the late arrival was 15 to 18% above the early one (266.2 against 314.2 ps at
``partial_sum[503]``), more than the derates alone give, because early analysis also takes the smaller pin
capacitances of the kit's ranges (13.3 against 14.5 fF on the clk_smp pin net). So about 45 ps of each clock's 70 ps
came from the insertion itself, and the rest from differences between leaves and branches. The builder balances
each clock on its own, and the clk_qtr mean sat 20.8 ps ahead of clk_smp, which made one direction 90.7 ps and the
other 50.1 ps.

The trees
---------

The changes are all in the lane's tree section of ``flow/elorn_lane/config.mk`` and its two hooks. The builder now
takes SLVT BUFx16f and BUFx12f. Before it runs, ``elorn_lane_cts.tcl`` finds every cell on a clock pin's net that
is not a register, which are the four clock gates, and makes each an ICGx8DC in SLVT. Leaf clusters hold 30 sinks
within 25 um. After the builder, ``elorn_lane_post_cts.tcl`` gives each clock pin one BUFx16f root beside it, so
that both pins carry the same small load and any driver delays both trees alike. It then trims every leaf of both
clocks to one insertion. Each leaf is timed with every candidate cell (BUFx6f to BUFx24 in SLVT, LVT and RVT), the
target is the earliest arrival that the latest leaf can reach, and each leaf takes the cell that comes closest
while it keeps the slew at its registers within 35 ps at SS. Three rounds let the parents settle under their new
loads. The flow's own repair then follows as before.

Before the trim the leaves of the two clocks spanned 188.1 to 211.1 ps (mean late arrival of each leaf's
registers, with the SDC's pin drivers), and after it 205.6 to 210.6 ps.

The steps were first tried on the same placement with a scratch script that ran the tree step alone, with detailed
placement but without the timing repair. With the stock settings it gave the flow's figures exactly. The last three
rows are flow runs. The mean is clk_smp's late mean, and "smp first" is the latest clk_smp register against the
earliest clk_qtr register ("qtr first" the reverse).

=============================================  ========  ==========  ==========  =========  =========
Tree step at 4_cts, SS (ps)                    smp mean  smp spread  qtr spread  smp first  qtr first
=============================================  ========  ==========  ==========  =========  =========
stock (RVT BUFx24, ICGx1, 20 sinks in 20 um)   311.6     69.4        71.5        90.7       50.1
SLVT buffer list (the builder took BUFx24)     225.7     50.7        52.8        64.4       39.1
SLVT BUFx16f and BUFx12f, ICGx4 gates          177.3     43.2        44.4        53.9       33.7
leaves of 30 sinks in 25 um                    172.9     39.1        41.0        48.1       32.0
root buffer at each pin                        194.5     41.5        43.3        50.3       34.5
leaves trimmed to one insertion (``8649db1``)  197.2     34.7        35.5        36.0       34.3
ICGx8DC gates (``d4372b7``)                    192.7     34.7        35.4        35.4       34.6
trim slew limit 35 ps, was 45 (``64cc439``)    192.7     34.2        35.1        34.2       35.1
=============================================  ========  ==========  ==========  =========  =========

Several tries were dropped. Leaves of 12 sinks in 15 um (41.3 and 41.0 ps), automatic clusters (44.8 and 47.9 ps)
and leaves of 40 sinks in 30 um with the trim (41.7 and 36.1 ps, the leaves ending 12 ps apart) spread more. With a
slew limit of 30 ps the trim could not slow every early leaf, and clk_qtr spread over 49.7 ps. ``-balance_levels``
and the order of the buffer list built the same tree. Moving the gates before the tree, to the pins or to the
middle of their registers, changed nothing, since the builder places each gate at the centre of its branch itself.
A root buffer put at the pins before the builder made it skip the root's net, and the free registers stayed on one
net (the second error above), so the roots go in afterwards. A first trim measured without estimating the
parasitics again after each swap left clk_smp spread over 51.3 ps.

Results
-------

The final flow files are those of ``eff9deb``, whose run gave the same reports as ``64cc439``.

===============================================  ===========  =========  =============  ===========
Lane alone, from its pins (ps)                   stock 4_cts  new 4_cts  stock 5_1_grt  new 5_1_grt
===============================================  ===========  =========  =============  ===========
clk_smp early min, SS                            253.6        161.2      261.8          165.5
clk_smp late mean, SS                            311.6        192.7      320.2          199.9
clk_smp late max, SS                             323.0        195.3      337.9          205.3
clk_qtr early min, SS                            232.3        161.2      239.5          164.8
clk_qtr late mean, SS                            290.8        192.5      302.1          199.5
clk_qtr late max, SS                             303.7        196.3      320.0          207.8
spread clk_smp, SS (aim 50)                      69.4         34.2       76.1           39.8
spread clk_qtr, SS (aim 50)                      71.5         35.1       80.5           42.9
clk_smp late against clk_qtr early, SS (aim 60)  90.7         34.2       98.4           40.4
clk_qtr late against clk_smp early, SS (aim 60)  50.1         35.1       58.2           42.3
late mean clk_qtr less clk_smp, SS               -20.8        -0.2       -18.1          -0.4
spread clk_smp, FF                               45.9         26.3       52.6           31.4
spread clk_qtr, FF                               48.7         29.5       57.9           38.4
clk_smp late against clk_qtr early, FF           55.5         28.2       63.1           34.2
clk_qtr late against clk_smp early, FF           39.1         27.7       47.3           35.6
worst slew at clk_smp registers, SS late         27.1         34.0       32.2           41.5
worst slew at clk_qtr registers, SS late         26.1         35.0       30.7           54.2
===============================================  ===========  =========  =============  ===========

The stage reports (``report_stage.tcl``, two corners in one session, setup at SS and hold at FF):

=============================  ===========  =========  =============  ===========
Stage report                   stock 4_cts  new 4_cts  stock 5_1_grt  new 5_1_grt
=============================  ===========  =========  =============  ===========
setup WNS clk_smp (ps)         +22.5        +53.4      +5.9           +31.3
setup WNS clk_qtr (ps)         +184.6       +166.5     +183.2         +165.4
hold WNS clk_smp (ps)          +19.7        +20.0      +20.0          +20.1
hold WNS clk_qtr (ps)          +19.8        +19.8      +19.9          +20.0
cells                          32,150       31,006     32,575         31,128
cell area (um2)                4,537.4      4,407.0    4,568.6        4,416.1
SLVT share                     8.0%         8.6%       7.8%           8.6%
hold buffers of the tree step  2,207        1,129      n/a            n/a
global route overflow          n/a          n/a        not read       0
=============================  ===========  =========  =============  ===========

The tighter clocks need half the hold buffers, which is most of the 1,144 cells fewer.

Timing views written from the new ``5_1_grt`` (``make -f flow/flow.mk lane-views ELORN_VIEW_SOURCE=5_1_grt``, into
the build folder only) give the top these pins:

===============================  =====================  =====================
Lane view at SS                  stock (5_1_grt)        new (5_1_grt)
===============================  =====================  =====================
clk_smp pin capacitance          14.66 fF               2.57 fF
clk_qtr pin capacitance          17.81 fF               2.62 fF
clk_smp clock tree path min/max  275.6 / 321.8 ps       174.2 / 195.5 ps
clk_qtr clock tree path min/max  252.1 / 304.8 ps       173.5 / 197.9 ps
===============================  =====================  =====================

At FF the new view gives 118.8 to 137.4 ps on clk_smp and 115.8 to 141.4 ps on clk_qtr.

What limits it
--------------

Most of what is left is the insertion itself. At 193 ps the late arrival at one register is still about 28 ps above
the early one, against 5 ps between the trimmed leaves and a few ps between the registers of one leaf. The depth is
set by the builder. A gated clk_smp register sits eight cells from its pin (the root, the builder's two buffers to
the gates at the middle of the lane, the gate, two branch levels, a third that feeds the leaves, and the leaf), a
free one ten, and clk_qtr registers seven and eight. A tree of our own with the gates at the root and two levels
below them could save one or two stages of 15 to 27 ps each. We have not tried it.

Global routing adds about 5 ps to each spread and raises the worst leaf slew. Its guides for the leaf nets lie
almost all on M1 to M3 (M4 and M5 hold 173 of 13,826 guide boxes), although the platform sets M4 as the lowest clock
layer, while the tree stage estimates every clock wire as M5. So the trim balances leaves on wires faster than the
routed ones. The worst case is ``clkbuf_leaf_21_u_banks.held_clk`` (BUFx24 in LVT, 30 registers over 12 um), which
sets both the clk_qtr late maximum and the 54.2 ps slew at ``5_1_grt``. A trim on global-route parasitics was not
tried.

What was not run
----------------

* Detailed routing, extraction and ``signoff run`` on the new lane, so neither the routed insertion nor the clock
  slew that sign-off judges at TT, nor equivalence with the new gate cells, has been seen.
* Shift mode. The stage reports time the functional SDC only.
* The lane's own checks (scan chains, four-state run, floorplan, SLVT share beyond the stage report).
* The top. The views above were written into the build folder and read by nothing. How the lower and tighter lane
  insertion changes the top's trunks, the tap registers and ``scripts/timing/lane_clocks.tcl`` is unknown.

For the top
-----------

The top's next build needs lane views written from the new lane. Its clock pins now load the trunks with about
2.6 fF each, where they had 14.7 and 17.8 fF, and the lane adds about 195 ps of its own behind the pins at SS
instead of 305 to 322. Both pins' windows now have the same middle within 1 ps, so the top's balance across the
divider has no offset of the lane's to make up. The comment in the top's ``config.mk`` that the lanes add about
290 ps, and the specification's sentence that clock buffers are RVT, no longer hold for the lane.

Placement of both levels at K = 5
=================================

Both levels were taken through detailed placement from a clean clone, with ``make lane-place``, then
``make -f flow/flow.mk lane-views ELORN_VIEW_SOURCE=3_place`` and ``make cal-place`` on 8 threads. The figures are
the flow's stage reports (``build/LEVEL/reports/asap7/LEVEL/base/elorn*_3_place.txt``): setup at SS with 5% OCV and
the specification's uncertainty, hold at FF, placement parasitics, clocks ideal at the planned insertion.

Lane
----

Commit ``cc587c5``. An earlier run of the same lane sources in the working tree gave the same figures.

==============================  ==============================================================
Item                            Figure
==============================  ==============================================================
synthesized cells               31,170 (4,184 scan flops, 4 clock gates), 4,320 um2
placed cells                    29,528, 4,215.8 um2 of cells and 40.1 um2 of taps
core                            60.48 x 123.66 um, short side south, utilization 56.9%
threshold voltages              RVT 25,824, LVT 1,163, SLVT 2,541 (8.6% SLVT)
clk_smp setup / hold            +63.6 ps / -6.1 ps, TNS 0 / -6.1 ps
clk_qtr setup / hold            +180.7 ps / +18.8 ps
==============================  ==============================================================

Before the tree the worst clk_smp path is the first multiplier stage: a term register drives many Booth recoders,
and about 260 ps go before the carry-save tree starts. The single hold miss of 6 ps at placement is left to the
repair after the tree.

A trial run of the lane went further, from the lane RTL of commit ``783cf75`` with the flow files as they stood in
the working tree before commit ``8614f0b`` (so it is not reproduced from one commit). It is recorded because it shows
that the floorplan routes:

==============  ============  ============  ============  ============  =======================
Stage           clk_smp       clk_smp       clk_qtr       clk_qtr       other
                setup (SS)    hold (FF)     setup (SS)    hold (FF)
==============  ============  ============  ============  ============  =======================
4_cts           +9.8 ps       +19.7 ps      +168.0 ps     +19.8 ps      4,581 um2, 2,103 hold
                                                                        buffers, 7.9% SLVT
5_route         +1.3 ps       +19.3 ps      +156.9 ps     +20.0 ps      global route overflow
                                                                        0, router violations 0
==============  ============  ============  ============  ============  =======================

The tree of that run had 94 ps of skew on clk_smp and 130 ps on clk_qtr, where the specification allows 100 ps; the
gated branches of clk_qtr are not balanced against the free ones yet. The route figures are the flow's own report
after detailed routing, not a sign-off run, and no GDS was written.

Top
---

Commit ``c20675c``, with the lane's views written from the lane's ``3_place`` above (no clock-tree path, since the
lane has no tree yet). The lanes are hardened blocks in a row along the south edge, and the seven SRAMs stand along
the north edge (picture ``elorn_cal_place.png``).

==============================  ==============================================================
Item                            Figure
==============================  ==============================================================
synthesized cells               43,585 standard cells (lanes and SRAMs as macros)
placed cells                    41,743; 72,028.6 um2 of cells and macros, 142.4 um2 of taps
outline                         die 594.0 x 191.7 um, core 591.84 x 189.54 um, channels 8.64 um
utilization                     64.3% of the core (cells, taps and macros)
threshold voltages              RVT 36,759, LVT 3,033, SLVT 1,936 (4.6% SLVT)
==============================  ==============================================================

=============  ================  ==========  ===========================================================
Clock          Setup WNS (SS)    TNS         Hold WNS (FF)
=============  ================  ==========  ===========================================================
clk_smp        +209.8 ps         0           -77.9 ps, TNS -14,765 ps, on the tap bits
clk_half       +441.2 ps         0           +4.8 ps
clk_qtr        +667.1 ps         0           +33.1 ps
clk_half_out   +507.8 ps         0           -30.7 ps, TNS -413 ps, on the 71 coefficient ports
pclk           +805.6 ps         0           +21.1 ps
=============  ================  ==========  ===========================================================

Both hold misses are the delay that the specification's budgets assign to the repair after the tree: about 80 ps of
input delay on every tap bit, and about 90 ps more data than clock delay to the coefficient pins. The worst setup
paths are a rising-to-falling half cycle in the taps (``u_clocks.rst_smp_n`` to ``u_taps.rst_fall_n``, which carries
the 80 ps duty-cycle and uncertainty term), the P-memory address arithmetic in front of the SRAM pins on clk_half
(about 30 gates of index arithmetic and the interleave over five macros; a register there would remove it), and about
400 ps of wire from ``port_open`` to the east coefficient pins.

An earlier run of the same files before commit ``c20675c`` showed -595.9 ps of hold on clk_smp at
``u_clocks.group_start``. Synthesis merges the divider register behind clk_half with the group-phase counter bit, since
both have the same next state, so the gate that defines the generated clock also feeds the group_start decode as
data. The placement-stage constraints now give the divider clocks the planned latency too, which removes the false
miss, but the structure itself must change before the tree is built (README, open items).

Before the constraints modelled the planned insertion, the same floorplan read -128.7 ps of setup on the tap bits:
a pin-referenced input captured on the falling edge of an ideal clock at 500 ps, where the tree puts it near 1,075.

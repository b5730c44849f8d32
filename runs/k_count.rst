Basis-term count from the first lane synthesis
=  ===========  ===============  ==========  ===========
K  ASAP7 cells  cell area (um2)  flip-flops  eight lanes
=  ===========  ===============  ==========  ===========
5  31,386       4,340            4,183       251,088
6  43,710       6,121            5,605       349,680
7  57,191       7,890            7,340       457,528
=  ===========  ===============  ==========  ===========

The plan asks for about 24,000 cells per lane (210,000 in all with the top). K = 5 comes nearest, about 31% over the
per-lane figure, so K = 5 is set in ``rtl/elorn_pkg.sv``. The lane is neither padded nor cut to reach the figure.
The K = 6 count comes from the flow's own run in ``build/elorn_lane``; the K = 5 and 7 counts from copies of the
same sources with only K changed.

Basis-term count from the first lane synthesis
=  ===========  ===============  ==========  ===========
K  ASAP7 cells  cell area (um2)  flip-flops  eight lanes
=  ===========  ===============  ==========  ===========
5  31,386       4,340            4,183       251,088
6  43,149       5,960            5,654       345,192
7  57,191       7,890            7,340       457,528
=  ===========  ===============  ==========  ===========

The plan asks for about 24,000 cells per lane (210,000 in all with the top). K = 5 comes nearest, about 31% over the
per-lane figure, so K = 5 is set in ``rtl/elorn_pkg.sv``. The lane is neither padded nor cut to reach the figure.
All three counts come from copies of the same sources and flow settings with only K changed
(``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/elorn_lane/config.mk synth`` in each copy), read from the flow's
``synth_stat.txt``. Flip-flops are the DFFHQN and DFFLQN cells before the scan swap.

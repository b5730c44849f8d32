SDF back-annotation in Icarus
=============================

The mode-change bench is meant to run on the routed top with the delays of one corner, because a runt or stray edge
at the fall of scan_mode depends on the real delays of the clock muxes and the reset synchronizer. We proved the
SDF path on the routed lane first (``scripts/mode/lane_sdf.sh``), since the routed top was not yet built, and timed
it there to judge what a top run costs.

Lane
----

sta writes the lane's SDF from its netlist and SPEF with the SS or FF Liberty files that the flat timing reads.
``plain_names.py`` then renames the escaped instances, because Icarus splits an SDF path at every dot, and turns each
wire into a delayed assignment on its load pin. A probe flop's clock-to-output in the simulation is compared with its
SDF entry, next to the same netlist run without SDF:

.. code-block:: text

   $ scripts/mode/lane_sdf.sh --corner slow build/elorn_lane/results/asap7/elorn_lane/base/6_final.odb
   mode lane_sdf_slow: SDF written in 19 s
   mode lane_sdf_slow: 31120 cells, 0 cells dropped, 1 cells without paths, 61787 paths, 91443 conditional paths dropped, 8854 paths merged from conditions, 4188 timing checks dropped, 37616 wires, 45585 wires under half a picosecond left out, 50 wires into an output port left out, 0 wires into a memory left out
   mode lane_sdf_slow: plain run of 200 cycles in 35 s
     plain: LANE SDF clock insertion 0.0130 ns
     plain: LANE SDF CLK to QN rise 0.0000 to 0.0000 ns (54 edges), fall 0.0000 to 0.0000 ns (55 edges)
   mode lane_sdf_slow: annotated run of 200 cycles in 105 s
     annotated: LANE SDF clock insertion 0.1920 ns
     annotated: LANE SDF CLK to QN rise 0.0800 to 0.0800 ns (54 edges), fall 0.0820 to 0.0820 ns (55 edges)
   mode lane_sdf_slow: 31119 of 31119 cells and 70641 of 70641 paths annotated, 0 SDF warnings
   mode lane_sdf_slow: SDF next_history_0_$_DFF_P_ (IOPATH CLK QN (0.0763519::0.0800487) (0.0775287::0.0817057))
   mode lane_sdf_slow: CLK to QN rise 0.0800 ns and fall 0.0820 ns against the SDF's 0.0800 and 0.0820 ns, 0.0000 0.0000 ns without SDF PASS

At FF the same flop shows 37 and 36 ps against SDF values of 37.2 and 36.2 ps, with a clock insertion of 117 ps, and
again every cell and path is placed. Icarus reports only the entries it cannot place, and only with ``-sdf-warn``,
so both runners now pass that flag and count its warnings. The clock insertion agrees with sta as well: with the
derates removed, sta puts the probe's clock pin 194.1 ps after the clk_smp port through twelve buffers and their
wires, and the simulation shows 192.0 ps, because each delay is rounded to the simulation's 1 ps.

Three limits remain. Icarus does not run the kit's timing checks, so a setup or hold violation shows only as wrong
data, never as a message. A pin pair that has only conditional paths gets one path with the worst of them. The
memory models have no specify block, so memory outputs switch without delay.

Run time
--------

The lane runs below were annotated at SS, with one other simulation running beside each. The same 200-cycle run
took 105 s once and 124 s later, so the figures carry about 20% from the machine's load. The first line shows why
wires under half a picosecond are left out: each one added a net to the lane's scope for nothing.

=====================================================  ======  =======
Lane run                                               Cycles  Seconds
=====================================================  ======  =======
functional, all 83,201 wires as assignments            10      118.6
functional, random inputs                              10      84.8
functional, random inputs                              200     105
functional, random inputs                              1,000   172.5
functional, inputs held at zero                        1,000   88.3
shift at 100 MHz, alternating scan_in                  100     100
shift at 100 MHz, alternating scan_in                  500     182.7
shift at 100 MHz, inputs held at zero                  500     147.3
no SDF, functional, random inputs                      10      8.3
=====================================================  ======  =======

So a lane takes about 8 s to elaborate and 77 s to annotate, then 0.084 s per clk_smp cycle with random data and
almost nothing with its inputs at zero, and 0.21 s per tclk cycle of shift with alternating data. Shifting zeros
still cost 0.12 s per cycle, because the chain links run from QN to SI (``next_history[0]`` QN to ``next_input[0]``
SI, for example): a chain whose flops hold equal values toggles every flop on every edge until the pattern from
scan_in has passed.

The annotation grows faster than the design. Icarus finds each SDF cell by a linear pass over the members of its
scope (``find_scope`` in its ``sys_sdf.c``), so a lane cell annotated from the top also costs a pass over the top's
cells. We measured this on a stand-in of two lane instances below one lane's cells at the top level (93,358 cells),
which was built for this test and not kept. With one ``$sdf_annotate`` call it took 632.5 s, and with one call for
the top and one for each lane 300.9 s, with the same probe figures and no warning. ``run.sh --sdf`` now splits the
SDF that way (``plain_names.py --calls``).

Estimate for the top
--------------------

The routed top was not available, so these figures are scaled from the lane runs (51,629 top cells, or about 1.7
lanes, and eight lanes, at SS):

============================================  ==================================  ==========
Part of one case                              Basis                               Estimate
============================================  ==================================  ==========
elaboration                                   9.6 lanes at 8 s                    1.5 min
annotation, one call per lane                 8 lanes at 77 s, top cells          14 min
annotation, one call (as first written)       plus 5.3 ms per lane cell, scaled   about 50 min
shift of 4,800 tclk cycles, ones or zeros     toggling until the pattern passes   25 to 40 min
shift of 4,800 tclk cycles, alternating       9.6 lanes at 0.21 s per cycle       2.7 h
functional phases, about 1,450 clk_smp        taps at zero                        a few minutes
============================================  ==================================  ==========

A case with a shift of ones or zeros therefore takes about 45 to 60 min, and the alternating case about 3 h, which
is more than the 40 min a case may take. The shift cannot be shortened, because chain 16 holds the coefficient
port's registers and is 4,771 flops long. We propose three cases for the routed top, two at a time:

==============  ======  ================================================================================
Case            Corner  Reason
==============  ======  ================================================================================
ones            slow    showed the stray clk_half edge on the previous routed top without SDF
ones            fast    the same, with the clock muxes' select and clock paths at their other extreme
reset_across    slow    rst_n low across the fall of scan_mode, released 0.81 ns after a clk_smp edge
==============  ======  ================================================================================

On the previous routed top without SDF, every case with a shift of zeros passed and every case with ones that
failed did so in the same way, so the other reset plans add little. The alternating case already ran past its
time-out there without SDF. None of these runs has been made on the top yet.

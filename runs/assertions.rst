Assertions behind the multicycle paths
======================================

Each multicycle path in the constraints rests on an enable whose phase an RTL assertion checks in every bench run. To
show that each assertion can fail, the top bench (``signoff run signoff/elorn_cal.toml --only bench``) was run on copies
of the RTL with one deliberate fault each, outside the repository, on the sources of commit cec0e11.

===========================================  ==========================================  ==============================
Fault in the copy                            Assertion                                   Result
===========================================  ==========================================  ==============================
``SLOW_RELEASE`` 9 changed to 10, so         ``elorn_clocks``: port_open rises only      every run fails,
port_open rises on a clk_smp edge where      with the clk_half register                  ``elorn_clocks.sv:164``
clk_half does not                            (coefficient port multicycle)
half_mid reset to 1, so the read-out         ``elorn_clocks``: half_mid low on every     every run fails,
capture moves to the coincident edges        clk_qtr edge (read-out multicycle)          ``elorn_clocks.sv:158``
bank reader captures on every clk_half edge  none written                                all 14 items pass
===========================================  ==========================================  ==============================

The release 1.1 register divided_open, which gates the top's divided resets and memory enables and has two-cycle
multicycle paths into clk_half and clk_qtr, carries two assertions of its own. The top bench was run in the same way
on two copies of the 1.1 sources (``build/eco/tree``) with one fault each:

===========================================  ==========================================  ==============================
Fault in the copy                            Assertion                                   Result
===========================================  ==========================================  ==============================
divided_open also set when start_count       ``elorn_clocks``: divided_open rises only   all 12 runs fail,
reaches SLOW_RELEASE, so it rises one        with the clk_half register                  ``elorn_clocks.sv:291``
clk_smp edge before a clk_half edge          (divided_open_phase)
divided_open cleared by retime_first_n       ``elorn_clocks``: divided_open falls only   6 of 12 runs fail (registers,
instead of smp_run_n, so it falls one edge   once the divided clocks have stopped        reset_functional, window,
before the stop                              (divided_open_stop)                         review, limits, reset_write),
                                                                                         ``elorn_clocks.sv:293``
===========================================  ==========================================  ==============================

The reset sweep on the RTL (``scripts/reset/run.sh --rtl``) passes all 250 cases on both copies, because the
registered resets still hold the divided domains low on those edges, so in zero-delay simulation only the
assertions see either fault.

The last row is why the bank reader carries no assertion of its own. In zero-delay simulation the value launched by
clk_qtr at a coincident edge is not yet visible to the clk_half register at that edge, so a capture on every edge
holds the same value as a capture on the midway edges only, and no simulation can tell them apart. The read-out
multicycle therefore rests on the bank reader's load enable, which is ``half_mid`` in one line of
``rtl/elorn_bank_reader.sv``, and on the phase of ``half_mid``, which the second row shows is checked.

The lane's hand-off multicycle rests on the ``handoff_phase`` assertion in ``rtl/elorn_lane.sv``, sampled on clk_qtr.
It was seen to stay silent at the right group phase and to fail at each of the three wrong ones in a separate lane
simulation that moved group_start, which is not committed. Icarus ignores concurrent assertions under
``-gsupported-assertions``, so only the Verilator runs check them.

The same assertion fired at time 0 in the top's gate-level runs from the second random register start, before any
reset, in ``u_g_lane[3]``. The lane's reset inputs come from top registers that start at random values, and a
divider register that starts high gives clk_qtr an edge at time 0. The assertion now judges only once
``reset_seen`` is set by a clk_smp reset of the lane, and it takes that flag as sampled before the edge, so the first
judged edge sees the operands as the reset left them. The condition is written without an implication, because
Icarus cannot parse one even where it ignores the assertion. The flag has no loads outside the assertion, so
synthesis removes it. Synthesized from the same checkout path, the lane and the top give netlists identical byte for
byte to those of the routed databases, and from another path only the flop map's file name in the source attributes
differs. The top bench's clk_half_out and coefficient monitors likewise wait until rst_n has held the ports low for a
whole cycle. With both changes the top's ``gatesim`` on the routed top of ``runs/elorn_cal_rebuild_2.rst`` passes
all 22 items (11 runs on the synthesized and the final netlist, each from three random starts and all ones), and
the lane's passes all 10 on the routed lane.

To see that the guarded check still fails, the lane bench (``signoff run signoff/elorn_lane.toml --only
design,bench``) was run on a copy of the RTL in which the hand-off loads one clk_smp cycle early
(``stage_first[LANE_HANDOFF_DEPTH - 1]``). All five runs failed in ``handoff_phase``, the first at 52 ns in
``test=random``, after the reset at the start of the run.

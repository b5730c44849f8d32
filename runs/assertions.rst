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

The last row is why the bank reader carries no assertion of its own. In zero-delay simulation the value launched by
clk_qtr at a coincident edge is not yet visible to the clk_half register at that edge, so a capture on every edge
holds the same value as a capture on the midway edges only, and no simulation can tell them apart. The read-out
multicycle therefore rests on the bank reader's load enable, which is ``half_mid`` in one line of
``rtl/elorn_bank_reader.sv``, and on the phase of ``half_mid``, which the second row shows is checked.

The lane's hand-off multicycle rests on the ``handoff_phase`` assertion in ``rtl/elorn_lane.sv``, sampled on clk_qtr.
It was seen to stay silent at the right group phase and to fail at each of the three wrong ones in a separate lane
simulation that moved group_start, which is not committed. Icarus ignores concurrent assertions under
``-gsupported-assertions``, so only the Verilator runs check them.

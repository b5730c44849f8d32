Release 1.0
===========

Release 1.0 is made from commit ``ec97596``: the lane of the fifth rebuild and the top of the sixth rebuild after
its second ECO round (*Sixth rebuild: coefficient trunk, far feed, SLVT delay units, ECO repeaters and lane trim*).
Both release runs started from a clean clone of that commit beside the project's checkout, so that ``lock`` found
the locked limits, with a ``build`` folder that is a link to the project machine's build folder. That folder holds
the databases, the views and the lane's sign-off run that the top's ``levels`` check reads. The release bars allow
nothing open, so a row of ``signoff/pending`` does not soften a failing check here.

Verdicts
--------

==========  ============================================================  ==================================  ========
Level       Command and run folder                                        Verdict                             Duration
==========  ============================================================  ==================================  ========
elorn_lane  ``signoff run signoff/elorn_lane.toml --release -j 3 --out    **SIGNOFF PASS**, 29 passed         18 min
            build/signoff/elorn_lane_release2``
elorn_cal   ``signoff run signoff/elorn_cal.toml --release -j 6 --out     not finished                        --
            build/signoff/elorn_cal_release2``
==========  ============================================================  ==================================  ========

Both runs shared the machine with a flow run and up to seven simulations, so their durations are longer than a run
alone (the top's ``--record`` run before took 38 minutes beside fewer jobs).

The top's release run passed every check up to and including ``gatesim`` and was in its last checks (mutants, DRC,
RTL, levels, goals and the record) when the machine it ran on was shut down, so it has no verdict. Its build folder
went with the machine.

The first release runs, on ``9d4112d`` after one ECO round, ended SIGNOFF PASS for the lane and SIGNOFF FAIL for the
top with 28 passed, on a shift-mode hold path at FF (-2.6 ps) and one slew pin (0.444 ns at SS). The second ECO
round removed both (``runs/elorn_rebuild_6.rst``).

Own checks
----------

``make -k own-checks`` on the same databases (``ec97596``) passed every script except the routed lane netlist's
four-state check (bank_data unknown from gate-model pessimism, as on every rebuild, listed in ``signoff/pending``).
The top's 18 scan chains shift with the flop models' 100 ps output delay, flat timing and the clock targets at the
lane registers pass at SS and FF, and the crossing table passes (``runs/crossings.rst``).

Mode changes
------------

``scripts/mode/run.sh`` on the finished top's netlist with the routed lane netlist, zero delay (``build/mode7``):
zeros, ones, reset_across, reset_before, reset_after, reset_low, alternate, zeros_reset_before, zeros_reset_across
and zeros_reset_after passed, and zeros_reset_low had not ended when the machine was shut down. The SDF cases (ones
and reset_across at SS, ones at FF) were annotated and still shifting at that time.

Views
-----

============================  ======================================  ==========================================
View                          Where                                   Made by
============================  ======================================  ==========================================
Top LEF, Liberty (func and    ``views/elorn_cal`` (committed) and     ``make views``; ``rebuilt`` compares the
shift at SS, TT, FF), SDC     ``build/views/elorn_cal``               committed ones with the built ones
Top GDS, netlist, SPEF        ``build/views/elorn_cal`` (built only)  ``make views``
Lane LEF, Liberty (SS, TT,    ``views/elorn_lane`` (committed) and    ``make views``
FF)                           ``build/views/elorn_lane``
Lane GDS                      ``build/views/elorn_lane``, built only  ``make views``
============================  ======================================  ==========================================

What the release does not show
------------------------------

``make signoff`` has not yet run end to end from a clean checkout. A clean clone of ``e903dce`` rebuilt the lane
(38 minutes on 8 threads) and the top through detailed routing (1 hour 33 minutes beside other runs) to the same
databases as the project's build folder.

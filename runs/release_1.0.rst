Release 1.0
===========

Release 1.0 is made from commit ``9d4112d``: the lane of the fifth rebuild and the top of the sixth rebuild
(*Sixth rebuild: coefficient trunk, far feed, SLVT delay units, ECO repeaters and lane trim*). Both release runs
started from a clean clone of that commit whose ``build`` folder is a link to the project machine's build folder,
which holds the databases, the views and the lane's sign-off run that the top's ``levels`` check reads. The release
bars allow nothing open, so a row of ``signoff/pending`` does not soften a failing check here.

Verdicts
--------

==========  ============================================================  ==================================  ========
Level       Command and run folder                                        Verdict                             Duration
==========  ============================================================  ==================================  ========
elorn_lane  ``signoff run signoff/elorn_lane.toml --release -j 4 --out    **SIGNOFF PASS**, 28 passed         21 min
            build/signoff/elorn_lane_release``
elorn_cal   ``signoff run signoff/elorn_cal.toml --release -j 8 --out     SIGNOFF FAIL, 28 passed; failed:    45 min
            build/signoff/elorn_cal_release``                             ``slack``, ``electrical``
==========  ============================================================  ==================================  ========

The two runs shared the machine with a flow run, so their durations are longer than a run alone (the top's
``--record`` run before took 34 minutes). Both found no locked copy of the limits to compare with in the clone, so
``lock`` was not applicable there. In the project's own checkout the lane's whole run with ``--release``
(``build/signoff/elorn_lane_release_try``, on ``7301808``, whose lane files are those of ``9d4112d``) passed it with
every other check, 29 passed, and ``levels`` of the top read that run.

The top's release verdict is recorded as it came. Its two failing checks are the misses that stand in
``signoff/pending``, so Release 1.0 is released with them:

* ``slack``: hold in shift mode at FF, -2.6 ps on one of 12,499 endpoints (pwdata[0] into u_apb.win_addr[0]).
* ``electrical``: one slew pin, 0.444 ns at SS against 0.32 ns (the input of the ECO's repeater on the scan_mode net
  along the north edge), at every corner in both modes.

Every other check of the top passed, among them ``clocks`` (port skew 18.2 ps on clk_smp and 23.4 ps on clk_half at
SS), ``drc``, ``lvs``, ``ir``, ``rebuilt`` (9 of 9 views equal to the committed ones) and ``record`` (19 of 19 figures
within 2% of ``runs/signoff.csv``).

Own checks
----------

``make -k own-checks`` on the same databases (``9d4112d``) passed every script except two: the routed lane netlist's
four-state check (bank_data unknown from gate-model pessimism, as on every rebuild) and the top's scan shift, where
chain 17 gives its pattern two cycles early in a zero-delay simulation. Flat timing and the clock targets at the
lane registers pass at SS and FF, and the crossing table passes (``runs/crossings.rst``).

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

``make signoff`` did not run end to end from a clean checkout for this release: the lane database is the fifth
rebuild's, built from committed files on the previous machine, and the top was rebuilt by stage from its committed
inputs. The stage times on 8 threads were 18 minutes of global route, 43 of detailed route and 46 for the ECO round
with its find sessions; the lane took about 30 minutes to GDS on the fifth rebuild. A run of ``make signoff`` pins
``NUM_CORES = 8`` for the flow and ``SIGNOFF_CORES = 8`` for the sign-off runs.

Fifth rebuild: tap registers, channel layers in every routing session, the ECO's route
=====================================================================================

The project machine was replaced again and the build folder was empty, so both levels were built from committed
files. The lane came out identical to the fourth rebuild: the same stage figures (clk_smp +54.4 / +16.2 ps, clk_qtr
+172.4 / +14.7 ps) and views that equal the committed ones byte for byte. The top went in with three changes of
``77c53f3``:

* The strip registers (taps and fan-out) are balanced to the lanes' latest clk_smp registers instead of the middle
  of the lanes' window, because a tap register set the skew within clk_smp at 106.1 ps on the fourth rebuild.
* The centre channel loses its M5 capacity like the other six, so every crossing of the lane row is meant to run on
  M7.
* The ECO's detailed route keeps the trunks' wide spacing on M4 to M7 only.

What ran
--------

========================  =====================================================================================
Step                      Result
========================  =====================================================================================
Lane, synthesis to        30 minutes on 8 threads, identical to the fourth rebuild. ``signoff run
finish                    signoff/elorn_lane.toml -j 4 --out build/signoff/elorn_lane`` (no ``--record``):
                          **SIGNOFF PASS**, 29 passed.
Top, tree                 Lane registers 464.2 to 465.3 ps (clk_smp) and 468.1 to 469.1 ps (clk_qtr), tap
                          registers 454.3 to 478.3 ps (mean 461.4, was 440.7 to 464.7), at SS on placement
                          parasitics. The strip trunk took five delay units, one more than before.
Top, global route         18 minutes, no overflow. clk_smp +47.7 / +25.0 ps, clk_half +70.3 / +23.6 ps.
                          ``scripts/channel_nets.tcl`` on its guides: 158 nets cross the lane row, all on M7.
Top, detailed route       42 minutes, 0 violations, 20.8 GB. clk_smp +47.1 / +24.4 ps, clk_half +58.9 / +10.6
                          ps, clk_half_out -31.7 ps in the flow's two-corner session, +155.2 ps at SS alone
                          (``make -f flow/flow.mk cal-slack SLACK_STAGE=6_final``).
ECO round 1               41 hold chains, 46 slew nets (21 buffered, 25 left: 9 with 90 to 104 um of M3, 16
                          behind drivers as strong as the slew cell), 3 memory clock leaves. The incremental
                          detailed route of the 130 touched nets stopped at 202 violations through 64 passes,
                          and again after the wires of the 90 nets that the report named were destroyed
                          (FLW-0959 after 3,039 s).
========================  =====================================================================================

The shift-mode hold step at global route routes the whole top again in a session of its own, and a routing region
adjustment lives only in its session. So that step put the crossings back on M5: before it, ``net8886`` ran up
channel 6 on M7; after it, the same net had 127 um of M5 in the channel and read 0.369 ns of slew at its far end
at SS. The same held on the fourth rebuild, whose crossing table was also taken before that step.

The 202 violations of the ECO were shorts, 66 of them on M6 and 48 on M2, between the rerouted slew nets or the
moved memory clock leaves and their neighbours in the north band, where the incremental global route had been
allowed to overflow::

    violation type: Short
        srcs: net:_10025_ net:_12795_
        bbox = (259.2810, 176.0640) - (259.3710, 176.0960) on Layer M6

Fixes
-----

* ``07d1b93``: ``flow/scripts/elorn_cal_channels.tcl`` sets the channels' M5 adjustment, and the global-route hook,
  the shift-mode hold step and the ECO source it. Checked at global route on a copy of the tree database (build
  folder of its own, 4 threads): after the hold step all 157 crossings stay on M7.
* ``a1819b0``: the ECO destroys every signal wire and routes the whole top again from the guides. On the database
  above this took 1,972 s and ended with 0 violations; the global route that the script calls after the incremental
  one printed nothing, so the untouched nets kept the flow's guides.
* ``0240055``: that round then stopped on a parse error in the layer report of the slew nets, after its route and
  before writing the database. The report now follows ``write_db`` and is written without nested substitutions.

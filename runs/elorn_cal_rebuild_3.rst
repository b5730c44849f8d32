Third top rebuild: channel nets off M3, trunk spacing in the flow, flat hold in the ECO
=======================================================================================

After the ECO of ``elorn_cal_eco.rst`` the top's whole sign-off was open on 27 slew pins. 24 were the far ends of
nets that run about 130 um up the placement-blocked channels between lanes on M3, where no repeater fits, and three
were nets that the ECO's own BUFx6f made slower. Flat timing also missed hold at FF by 0.19 ps on one path into
lane 5 that the top's timing through the lane views read above the ECO's 10 ps target. This rebuild takes the top
again from its tree database (``4_cts.odb`` of ``elorn_cal_rebuild_2.rst``, unchanged) with three changes to the
route and the ECO, and the lane as it was.

What changed
------------

* Global route (``flow/scripts/elorn_cal_grt.tcl``). M3 is blocked inside the seven channels, from 1 um inside
  the west lane to 1 um inside the east lane and over the height of the lane row, so that every net that crosses
  the lane row runs on M5 or M7 there (19 and 13 ohm/um in the platform's figures against 36 on M3). A first
  trial ended the blockage at the lanes' edges, and seven nets then ran 126 um up a track or two left free along a
  lane's edge.
* Trunk spacing (``flow/scripts/elorn_cal_grt_hold.tcl``). The 46 trunk and strip leaf nets of the tree hook get
  the five-times spacing rule (``elorn_trunk``) that the ECO had added, now before detailed routing. Set before the
  global route, the rule made it drop the rule one net at a time and start its 30 extra iterations again for
  each, so that run was stopped. An incremental route after setting the rule rerouted none of the nets (``GRT-0009
  rerouting 0 nets``), so the rule applies in detailed routing, inside the global route's guides.
* ECO (``flow/scripts/elorn_cal_eco*.tcl``). A flat session per mode at FF (``elorn_cal_eco_flat.tcl``, in the
  stand-alone sta with every lane's routed netlist and SPEF) lists the paths between the top's registers and a
  lane's under the 10 ps target. A path into a lane gets its chain in front of that lane's input pin on the top's
  driver net, and the slow corner's session checks the setup it leaves. On the previous finished top it found the
  -0.19 ps path (2 buffers on ``g_lane[5].u_lane/group_start``) and a +7.03 ps one into lane 2. The slew rule
  buffers a net only behind a driver weaker than its BUFx6f and lists the others (FLW-0964).

Nets that cross the lane row
----------------------------

``scripts/channel_nets.tcl`` reads the global route's guides and follows each net through repeaters to its
logical ends. On this rebuild's global route it found 179 nets with a run of 40 um or more up a channel, 178 on M5
and one on M7, none on M3. By channel (west to east) they are 5, 3, 28, 5, 44 and 94, and none in the first.

=================================================================  =====  ============================================
Logic on the two sides                                             Nets   Why it crosses
=================================================================  =====  ============================================
coefficient port: output registers by the south pins and the       131    the solver's stream logic and the
solver's stream logic north of the lanes                                  coefficient registers read each other (the
                                                                          address registers also feed the solver's
                                                                          compare), and the scan chain steps between
                                                                          them; the nets take channels 6 and 7 rather
                                                                          than the east margin beside lane 7
scan ports on the north edge and the lanes' scan pins on their     23     the plan puts scan_in and scan_out on the
south edges                                                               north edge and the lane's scan pins south
clock block start-up registers north of the lanes and the          17     they were placed next to the APB logic that
divider, muxes and synchronizer at the centre of the strip                reads func_alive, far from the divider
tclk, scan_en, and single scan steps between the strip and the     8      the north-edge test pins, and the chain
north area                                                                order by location
=================================================================  =====  ============================================

Fewer crossings would need the coefficient port's logic kept in the east margin, where repeaters can stand, the
lanes' scan pins on their north edges, and the clock block's start-up registers held in the strip. None of that
is in this rebuild.

What ran
--------

From the tree database of ``elorn_cal_rebuild_2.rst`` with the flow files of ``8d72615`` and the ECO round fix of
``bba8922``, 8 threads, the lane views of ``build/lane-views-final``::

    make -f flow/flow.mk cal-route NUM_CORES=8 ELORN_LANE_VIEWS=/work/main/build/lane-views-final
    make -f flow/flow.mk cal-final NUM_CORES=8 ELORN_LANE_VIEWS=/work/main/build/lane-views-final

=====================  ==========================================================================================
Stage                  Figures
=====================  ==========================================================================================
Global route           21 minutes, no overflow. Repair put 2,030 hold buffers in at a 25 ps margin. The flow's
                       report (both corners in one session): clk_smp +21.7 / +25.1 ps, clk_half +86.4 / +24.0 ps
                       (setup at SS / hold at FF), 50,011 cells, utilization 60.1%.
Shift-mode step        On a global route in its own session: FF -50.1 ps (451 endpoints below zero), SS +23.1 ps
(global route)         before; after it FF -15.9 ps (3 endpoints), SS +61.2 ps. The trunk rule went on 46 nets.
Detailed route         0 violations after 34 iterations (19,021 after the first, then 2,919, 1,806, 106, 19 and a
                       single M3 spacing violation between strip_leaf_14_net and the rails at a tap register for
                       most of the rest), 54 minutes 39 on 8 threads, 21.1 GB peak. clk_smp +22.4 / +25.1 ps,
                       clk_half +89.4 / +10.0 ps.
ECO round 1            423 hold chains (935 buffers), 9 of them in front of lane inputs from the flat sessions
                       (three paths were below zero flat, worst -1.54 ps into lane 3); 17 slew buffers behind weak
                       drivers; 31 slew nets behind drivers as strong as the slew cell and 6 with 60 um or more of
                       M3 listed and left; the memory clock pins of three clk_half leaves moved to buffers of their
                       own. 1,332 nets routed to 0 violations in 33 minutes.
ECO round 2            42 hold chains (45 buffers), 2 from the flat sessions, 3 slew buffers. 82 nets routed to 0
                       violations in 26 minutes.
Finish                 51,644 cells, 4.9% SLVT, utilization 60.2%. The flow's report: clk_smp +111.0 / +19.3 ps,
                       clk_half +127.3 / +8.6 ps.
=====================  ==========================================================================================

Before the ECO the slow corner's find session listed 19 nets over 320 ps. After round 1, 13 remained, all long
nets of about 130 um between the north band and the strip. Ten run that far on M5 behind BUFx6f to BUFx16f
drivers (320.9 to 363.7 ps at their far ends on the finish's parasitics; in the global route's guides five of them
go up channel 7, two up channel 6 and one, scan_en to the solver, up channel 4), and three run 88 to 137 um on M3
down the east margin beside lane 7 (up to 377.9 ps). A trial on round 1's database showed what a stronger driver gives on the M5 nets:
BUFx24 in SLVT in place of BUFx12f took net8534 from 342.3 to 321.9 ps and net8605 from 337.9 to 318.3 ps, so the
wire sets these slews and the ECO can not take them under the limit with a margin.

Sign-off
--------

The hand-off views were written from the finished top (``make views``) and committed under ``views/`` before the
whole run, so that ``rebuilt`` compares them::

    signoff run signoff/elorn_cal.toml -j 10 --record --out build/signoff/elorn_cal_4 -D lane_views=build/lane-views-final

It took 25 minutes and ended::

    SIGNOFF FAIL elorn_cal (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen,
    antenna, faults, record

``levels`` and ``goals`` pass now that the lane's whole run passes (``build/signoff/elorn_lane_5``) and both outlines
sit within their die-area goals. ``slack`` failed on five memory input pins in shift mode at FF::

    fail hold/shift/FF: -0.033495 ns (at least 0), u_apb.win_write$_SDFFE_PN0P_/QN to u_solver.u_work.u_macro/ren_in;
    5 of 12502 endpoints miss, by 0.1001 ns in all

The capture clock of that path ends on ``eco1_clock_315637``, the buffer that the first ECO round put in front of the
memory's clock pin for clock slew, which made that memory's clock later in both modes. The second round's find
session listed all five pins (-34.5 to -12.6 ps on the finish's parasitics, within 3 ps of sign-off), but a trial
buffer in front of each showed no gain, so they got no chain. ``811600f`` makes the find session estimate such
chains from the shortfall; this database does not have it, and the miss stands in ``signoff/pending``.

``electrical`` is open on 16 pins on 13 nets at SS (11 at TT, 6 at FF), worst 0.378 ns at ``wire8055/A``, the nets
described above. Sign-off's figures equal the find session's to 0.1 ps. The other figures:

==========================================  =======================  =======================
Figure                                      ECO of the second top    Third rebuild
==========================================  =======================  =======================
Setup at SS (func)                          +103.3 ps                +111.0 ps
Hold at FF (func)                           +11.0 ps                 +11.4 ps
Hold at FF (shift)                          +10.1 ps                 -33.5 ps (five pins)
Slew pins over 0.32 ns at SS                27, worst 0.433 ns       16, worst 0.378 ns
Clock slew at TT                            45.0 ps                  32.5 ps
IR drop VDD / VSS                           1.28% / 1.71%            1.31% / 1.73%
Cell area of the top's own cells            6,712.8 um2              6,767.6 um2
Power (workload, TT)                        157.33 mW                157.36 mW
Flat hold into the lanes at FF (func)       -0.19 ps                 +9.91 ps
==========================================  =======================  =======================

Own checks
----------

``make -k own-checks`` on this top with the routed lanes: all 18 chains shift (4,947 tclk cycles), the top's
four-state run, both path reports, both floorplan checks, the SLVT share (7.4% of the design) and the crossing table
(``crossings.rst``) pass. The lane netlist's four-state run fails as before on gate-model pessimism. Flat timing
passes in the functional mode at SS and FF and misses in shift mode at FF at the five memory pins (-33.49 ps).
``lane_clocks.tcl`` still misses: clk_smp insertion 603.3 to 619.0 ps, skew within clk_smp 154.9 ps and within
clk_qtr 106.5 ps, clk_smp against clk_qtr 133.2 to 144.1 ps at SS with 5% OCV, and skew within clk_smp 114.9 ps at
FF. The trunk rule did not bring the east lanes back in line: clk_qtr's mean runs 38.2 and 41.5 ps ahead of
clk_smp's in lanes 7 and 6 against 27.9 to 32.6 ps in the others.

With the shift-mode hold miss added to ``signoff/pending``, the same database was judged again without
``--record``, so that ``record`` compares its figures with those just written::

    signoff run signoff/elorn_cal.toml -j 10 --out build/signoff/elorn_cal_5 -D lane_views=build/lane-views-final

    SIGNOFF OPEN elorn_cal (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, antenna,
    faults

What was not done
-----------------

No third ECO round ran for the five memory pins, and the slew nets were left as the wire sets them. The lane is the
one of ``elorn_cal_rebuild_2.rst``; its trees designed together (``elorn_lane_tree.rst``) and the tree hook change
of ``elorn_cal_shift_estimate.rst`` are committed for the next rebuild and were not part of this one.

Runs
====

Each row is one flow run that decided something, with the commit whose files it ran and the stage it reached. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold figures at
the fast corner. Before the tree, clocks are ideal at the planned insertion. Area is the standard-cell area without
taps and macros. Overflow and DRC counts come from routing, which no run has finished yet.

===========  ==========  ===========  =================  ========  ==========  =========  ======  ==========
Level        Commit      Stage        Setup WNS (clock)  TNS       Hold WNS    Overflow   DRC     Area (um2)
===========  ==========  ===========  =================  ========  ==========  =========  ======  ==========
elorn_lane   8a440a7 *   synthesis    K = 5, 6, 7 counts (``k_count.rst``)                          4,340 (K=5)
elorn_lane   cc587c5     3_place      +63.6 (clk_smp)    0         -6.1        n/a        n/a     4,215.8
elorn_lane   783cf75 *   4_cts        +9.8 (clk_smp)     0         +19.7       n/a        n/a     4,581.3
elorn_lane   783cf75 *   5_route      +1.3 (clk_smp)     0         +19.3       0          0       7,438.8 **
elorn_cal    c20675c     3_place      +209.8 (clk_smp)   0         -77.9       n/a        n/a     72,028.6 ***
===========  ==========  ===========  =================  ========  ==========  =========  ======  ==========

``*`` lane RTL of that commit with the working tree's flow files of the time (``placement.rst``). ``**`` with fill
and decap cells. ``***`` top cells with the lanes and SRAMs. Setup in ps at SS, hold in ps at FF, from the flow's stage reports.

Records
-------

=========================  ============================================================================
Record                     What it decided
=========================  ============================================================================
``k_count.rst``            K = 5, from the first lane synthesis at K = 5, 6 and 7
``placement.rst``          the placed figures of both levels and what limits their worst paths
``assertions.rst``         each multicycle assertion seen to fail on a faulty copy of the RTL
``mutants.rst``            the mutant draws of both benches and why each survivor stays
=========================  ============================================================================

``elorn_cal_place.png`` and ``elorn_lane_place.png`` are the placed top and lane, drawn by
``scripts/layout_picture.sh``.

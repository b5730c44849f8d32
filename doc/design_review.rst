Design review
=============

Before design work started, the plan was checked against the requirements
alone by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets of area, pins, timing, clocks and
power. Every finding below was shown with a failing case and led to a change
in the plan, which the specification now carries. A finding is serious when
the design as planned would compute a wrong result, hang or miss a limit, and
minor when it only costs margin or clarity.

Bench runs are named by their plusargs. Flow checks are named by the signoff
check or the project script that reports them. The status column gives the
result of each check as last run on the RTL and flow of this revision, and a
check marked planned has not run yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 22 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - The residual already contains the coefficients in force, so forming
       the update from r alone counts them twice and the estimate settles
       halfway (a 1% gain error on sub-ADC 3 ends at 0.5%). Streaming
       coefficients mid-block also mixed two sets in one block.
     - serious
     - The update uses v = r + R(c_a − c), with c_a the set that was in force
       during the block, kept in the gain memory. A new set is released only
       at a bank swap.
     - Model closed-loop test with known offset, gain, skew and nonlinearity
       per sub-ADC, and ``test=workload``, which compares every burst with
       the model bit for bit and checks convergence within 2^−11.
     - Model test passes. ``test=workload`` passes, with every burst equal
       to the model's and the estimate within 2^−11 from the second burst.
   * - O2
     - At K = 7 the non-symmetric inner matrix I + U_ll R needs 49 values, and
       with the coefficients and the bank the work memory needs 71 words of 64.
     - minor
     - R is factored as L Lᵀ in place and the symmetric T = I + Lᵀ U_ll L
       is inverted as a triangle (60 words at K = 7).
     - Model memory-map check at K = 5, 6 and 7. The bench runs at the chosen K.
     - Model check passes at K = 5, 6 and 7, with T⁻¹ in spare words of
       macro p0.
   * - L1
     - After an odd number of writes, presetn alone clears the pclk toggle and
       the clk_half side takes the change as a new transfer of cleared data.
       A window access during rst_n never completes because clk_half is
       stopped, and it is replayed after release.
     - serious
     - Each domain's reset is synchronized into the other. The far side
       ignores toggles while the near side is in reset and takes the toggle
       as it stands when the reset ends. An access that needs clk_half during
       rst_n ends at once with PSLVERR.
     - ``test=reset_functional`` and ``test=reset_apb``, which assert rst_n
       alone and presetn alone in mid-traffic, after odd and even write
       counts, each followed by an access in the first cycle after release.
     - Both pass.
   * - L2
     - Flops with an asynchronous clear on rst_n are held by scan_mode, so
       their chains shift constants.
     - serious
     - Every register except the two reset synchronizers has a synchronous
       reset. The synchronizers stay off the chains and are held in reset by
       scan_mode, so leaving shift mode restarts both domains together.
     - Scan shift simulation through every chain on both netlists, and
       ``test=shift``, which leaves shift mode and checks that both domains
       restart aligned and the next release is still bit-exact.
     - ``test=shift`` passes. The scan shift simulation (scripts/scan/run.sh)
       passes on the routed lane (two chains of 2,354 and 1,830 flops) and on
       the top after its tree with the routed lanes inside (18 chains), and
       fails on broken netlist copies. The routed top is not yet run.
   * - L3
     - With x_next = 2047 and x_prev = −2048 the derivative rounds to 2048,
       which wraps to −2048 in 12 bits. The square at x = −2048 wraps the
       same way.
     - serious
     - Every term is rounded and then saturated to −2048 to 2047.
     - Lane bench run ``test=fullscale``, full-scale codes on the sample and
       both neighbours, and ``test=cases``, which compares every full-scale
       combination with the model's bank values.
     - Both pass on the lane RTL.
   * - L4
     - A window write issued after an idle status can land after a swap has
       started a pass and collide with the single-port P memory. A
       forgetting-factor write between lane 0's copy and its sweep scales the
       two differently.
     - serious
     - The window is granted in clk_half, and a granted access holds off the
       pass start. An access during a pass ends with PSLVERR. The forgetting
       factor and initial scale are taken at pass start, the block length at
       block start.
     - ``test=window``, with window accesses and a BLOCK_LEN write around the
       end of block 1, landing once early and once late.
     - Passes.
   * - L5
     - With enable low during reset, registers behind the enable clock gate
       never see their synchronous reset, so the first block after enable
       adds unknown sums. With enable low the banks kept adding a frozen
       hand-off value.
     - serious
     - Valid bits, group phase and read-out stay outside the gates with their
       resets. Reset opens the gates, the valid bits clear when enable falls,
       and a bank adds only a valid hand-off value.
     - Lane bench run ``test=enable``, which toggles enable in mid-block and
       through reset and checks that every four-sample sum is taken once, the
       top run ``test=enable``, and the four-state simulation after reset.
     - Both ``test=enable`` runs pass. The four-state simulation
       (scripts/xcheck/run.sh) passes on the RTL of both levels and on the
       top's netlist after its tree. The routed lane netlist shows bank_data
       unknown from gate-model pessimism, traced to registers whose next
       state is constant (listed in signoff/pending).
   * - B1
     - At K = 6 the lane needs about 3,450 µm² of cells (1,820 µm² of them
       scan flops), which is 71% of the planned 46 × 106 µm.
     - serious
     - The lane is about 54 × 110 µm (58%) and the top about 535 × 180 µm.
       The final outline is set from the synthesized area.
     - scripts/check_floorplan.tcl on the placed lane, and signoff
       ``placement``.
     - The first floorplan (K = 6) sized the lane from its synthesized
       6,121 µm² to 71.9 × 146.9 µm at 57.9%, well above the plan, and K
       became 5. At K = 5 the check script passes in CI: 57.8% at the
       floorplan, 56.9% placed, core 60.48 × 123.66 µm.
   * - B2
     - The divider sits about 50 ps from the clock pin, so the two trees
       share little. A divided sink at 650 ps against a clk_smp sink at
       600 ps gives 1.05 × 600 − 0.95 × 550 = 107 ps of skew under 5% OCV.
     - serious
     - Divided clocks reach lane registers within 15 ps of the clk_smp
       figure, with a delay on the clk_smp branch matching the divider and
       its mux. The skew is then 71 ps.
     - Skew and insertion figures at lane registers after clock tree
       synthesis (SS with OCV), signoff ``clocks``, and the flat timing
       script across the hierarchy.
     - Open. On the routed top after its ECO, whose trunk spacing rule
       removed an east/west offset of 20 to 30 ps from coupling, the
       per-lane means put clk_qtr 17 to 34 ps ahead of clk_smp, and flat
       with 5% OCV the two clocks differ by 121 to 137 ps at lane registers
       (scripts/timing/lane_clocks.tcl). The two directions add to about
       210 ps per lane, so the spread inside the lanes must come down.
   * - B3
     - The required insertion delays of 600 and 715 ps differ by 115 ps,
       more than the 100 ps allowed between clk_smp and a divided clock at a
       lane register. This conflict is in the requirements.
     - serious
     - Both insertion figures are read as maxima from the block's clk_smp
       pin, and the skew limits bind (B2). Measured figures go into the
       timing model and the integration notes.
     - Same script as B2.
     - Open. Insertion at lane registers on the routed top after its ECO
       is 594.8 to 609.3 ps on clk_smp and 569.3 to 585.0 ps on clk_qtr
       (late, 5% OCV), so seven lanes miss 600 ps by up to 9.3 ps.
   * - B4
     - The pass estimate (about 53,000 clk_half cycles) was half the figure
       used for the bank width.
     - minor
     - The bound 512 K³ clk_half cycles is used everywhere. The expected
       figure is kept apart from it (about 40,000 at K = 5 from the solver's
       schedule).
     - ``FIGURE pass_cycles`` from ``test=workload``, held to the bound by
       signoff ``goals``.
     - ``test=workload`` measures 39,880 cycles at K = 5 against 64,000.
       signoff ``goals`` runs with the top's whole sign-off, not yet made.
   * - B5
     - M5 and M7 both run vertically in ASAP7, so M7 straps cannot land on an
       SRAM grid of M5 straps alone.
     - minor
     - Each SRAM's grid has M5 straps on its M4 pins and M6 straps above them.
     - ``make -f flow/flow.mk cal-gpl-check`` (unconnected supplies after
       global placement, run in CI), and signoff ``grid``.
     - Signoff ``grid`` passes on the routed lane. The top's grid check
       waits for its routed database.

Further cases
-------------

These cases were found by reading the fixed plan and while writing the
specification. Their fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or timing check
     - Status
   * - 1
     - Blocks are pipelined with passes, so while pass n runs, block n + 1 is
       already taken under a newer set. One stored applied set cannot serve
       both.
     - serious
     - Two applied-coefficient slots in the gain memory. Pass n uses the slot
       of block n.
     - ``test=workload``, whose bit-exact bursts need the right slot in
       every pass
     - Model closed-loop test and ``test=workload`` pass.
   * - 2
     - With idle input every pass divides P by the forgetting factor, so P
       grows until FP32 overflows and the first data after idle gets a huge
       gain.
     - serious
     - A leak term is added to the diagonal of R in every lane, which bounds
       P by P_INIT when LEAK is at least (1 − λ)/P_INIT, with λ the
       forgetting factor.
     - Model test with idle input: 12 passes with all banks zero
     - Passes. P stays at P_INIT with the leak and grows to 2.07 P_INIT
       without it, which the test rejects.
   * - 3
     - After rst_n alone, the correction path keeps its old coefficients
       while the solver restarts from zero, so it fits the wrong residual.
     - serious
     - The all-zero set is sent after every functional reset, and block 1
       starts at the boundary that its last word fixes, as after any
       release.
     - ``test=review`` and ``test=reset_functional``, which check the zero
       set after every reset
     - Both pass.
   * - 4
     - coef_valid is a clk_half register, and clk_half is stopped while
       rst_n is asserted, so its synchronous reset cannot act.
     - serious
     - coef_valid is forced low by a clk_smp-timed signal during reset, and
       the clk_half and clk_qtr resets are held for two clk_qtr edges after
       the divider starts.
     - ``test=review``, with a reset that hits a burst, and the four-state
       simulation
     - ``test=review`` passes, and the four-state simulation passes on the
       RTL.
   * - 5
     - The falling-edge tap capture assumes a 50% clk_smp duty cycle. A duty
       error moves the capture edge and eats the hold or setup margin.
     - serious
     - The clk_smp high time is specified as 45% to 55% of the period. The
       SDC checks hold at the latest and setup at the earliest falling edge.
     - signoff ``slack`` and ``sdc`` in func mode at SS and FF
     - The functional SDC adds 50 ps to setup and hold uncertainty on the
       half-cycle clk_smp paths. At placement, with the planned insertion,
       the tap bits have about 450 ps of setup and miss hold at FF by up to
       78 ps, the input delay that the repair after the tree must add.
       Sign-off timing not yet run.
   * - 6
     - A rst_n pulse shorter than the pclk synchronizer can see, during a
       window access, loses the clk_half request and leaves pready low.
     - serious
     - A clk_smp flag drops on the first clk_smp edge after rst_n falls and
       stays low for 66 clk_smp cycles after release, so the pclk side sees
       any pulse through a two-flop synchronizer and ends the pending access
       with PSLVERR.
     - ``test=review``, with a short rst_n pulse in a window access
     - Passes.
   * - 7
     - The first sweep forms P − U·M·Uᵀ, about 1/R, from two terms near
       P_INIT, so FP32 cancels most of its bits when P_INIT·R is large. With
       P_INIT = 1.0 and blocks of 64 groups, the estimate after two passes is
       off by ten times its own size.
     - serious
     - P_INIT · BLOCK_LEN must not exceed 2^−8, which gives P_INIT ≤ 2^−20 at
       the reset block length.
     - Model test of two passes against the float64 reference, at the
       limit and at P_INIT = 1.0
     - Model test passes. The reset value of P_INIT is 2^−20.

Findings after the first full pass
----------------------------------

These cases came from the sign-off runs and own checks of the first routed
top, and each changed the plan's clock, floorplan or flow sections.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or timing check
     - Status
   * - F1
     - The tap registers' clock reached them at 457 ps against the planned
       575 ps, 152 ps ahead of the latest lane register, and the skew within
       clk_smp counts them (146.6 ps at SS with OCV against 100 ps).
     - serious
     - The tap registers are balanced to within the lane registers' limit,
       and the hold that a later tap clock costs at SS is bought with delay
       on the tap inputs out of the setup room.
     - ``scripts/timing/lane_clocks.tcl`` at SS and FF, sign-off ``slack``
       and port budgets
     - Done on the sixth rebuild. The strip is balanced to the lanes' latest
       clk_smp registers (``77c53f3``), the far leaf has a feed of its own
       (F7) and the delay units are SLVT (F8). After the ECO the skew within
       clk_smp is 95.0 ps at SS (earliest tap register 377.9 ps early) and
       78.6 ps at FF, and tap setup and hold pass in sign-off at SS, TT and
       FF (``runs/elorn_rebuild_6.rst``).
   * - F2
     - Nets between the south strip and the area north of the lanes run
       about 130 um through a placement-blocked channel with no room for a
       repeater. On M3 their far ends read up to 0.433 ns of slew at SS
       against 0.32 ns.
     - serious
     - M3 is blocked inside the channels from global routing on, so the
       crossing nets run on M5 or M7. The nets that cross and their logic
       are listed by ``scripts/channel_nets.tcl``.
     - sign-off ``electrical``
     - Done on the sixth rebuild. The crossings run on M7 (``07d1b93``),
       and the ECO puts a repeater where each slow crossing leaves the row
       (``9739d16``), so no crossing is over the limit. After the second ECO
       round no data pin is over it (F3).
   * - F3
     - The ECO's slew rule put a BUFx6f behind drivers that were already
       buffers as strong, which added a stage and took three nets from 0.29
       ns to 0.35 to 0.40 ns.
     - minor
     - The ECO buffers a slew net beside its driver only behind a driver
       weaker than its slew cell. A buffer driving more than eight loads
       becomes a BUFx16f, and any other slew net gets a repeater halfway to
       its farthest load, or where its path leaves the lane row
       (``8f70c81``, ``9739d16``).
     - sign-off ``electrical`` after the ECO
     - Done on the sixth rebuild. With the repeaters the slew pins went
       from 44 to 1 after the first ECO round. The one left was the input of
       the repeater on the scan_mode net along the north edge (0.444 ns at
       SS), whose new 180 um segment had been routed on M2. The second round
       (``e903dce``) put a repeater halfway along it, and sign-off finds no
       pin over the limit at any corner (``runs/elorn_rebuild_6.rst``).
   * - F4
     - When scan_mode falls while a divider register holds 1, the clock
       muxes switch from a stopped tclk to that register, and clk_half_out,
       clk_half and clk_qtr can give one stray rising edge before the
       restart.
     - serious
     - scan_mode clears the two divider registers and port_open
       (``rtl/elorn_clocks.sv``), so they are off the chains and hold 0 when
       the muxes switch back, and coef_valid is low from the rise of
       scan_mode until the port opens again.
     - Directed mode-change bench, func to shift to func, with and without
       rst_n around the fall of scan_mode, on the RTL and the routed netlist
     - Fixed in the RTL. Before the fix the bench failed 6 of 11 cases on
       the RTL and showed the stray edge on the previous routed top; with
       it, 11 of 11 pass on the RTL. On the fifth rebuild's routed netlist
       the cases ones and reset_across (zero delay) pass with no stray edge
       and no false coef_valid. The other nine cases and the SDF cases have
       not run on a routed netlist (``runs/elorn_rebuild_5.rst``).
   * - F5
     - The shift-mode hold estimate of the same netlist moved by 77 ps
       between the tree stage (+16.8 ps at FF) and global routing (-60.3 ps),
       so the repair before routing was aimed at the wrong figure.
     - serious
     - Traced to the clock side: the estimate took the 540 um tclk feed
       and the memory clock leaves as M5 wire, and global routing's repair
       then rebuilt the tclk feed after the tree hook had balanced the shift
       arrivals on it. The tree hook now runs design repair before that
       balance.
     - Shift-mode hold at FF on the same database with placement
       parasitics, after a global route and routed
     - Done. In the fourth rebuild the shift-mode hold at FF read +18.9 ps
       after the tree step's repair and +3.4 ps on the global route before
       its own repair, a gap of 15.5 ps where it was 77 ps
       (``runs/elorn_rebuild_4.rst``).
   * - F6
     - The coefficient registers hung on the tree builder's clk_half tree,
       which reached them from the solver north of the lanes down the east
       margin behind a repeater, so they came 100 to 138 ps after the mean
       of clk_half at SS (port skew 100.45 ps against 100 ps).
     - serious
     - They leave the builder, and the tree hook gives them a trunk of their
       own along the south strip from the clk_half mux, delayed until their
       mean meets that of the other clk_half registers.
     - sign-off ``clocks`` (port skew at SS, TT and FF)
     - Done on the sixth rebuild: port skew on clk_half 23.4 ps at SS, 20.3
       ps at TT and 19.6 ps at FF (``runs/elorn_rebuild_6.rst``).
   * - F7
     - The far strip leaf (the clock block's start-up registers, 140 um north
       of the strip) hung on a trunk net, so its wire slowed the two leaves
       beside it, and port_open came 51.5 ps after the mean of clk_smp at SS
       (limit 50 ps).
     - serious
     - The far leaves get a feed of their own from the strip trunk's root,
       with their own delay, balanced to the mean of the strip registers.
     - sign-off ``clocks``, ``scripts/timing/lane_clocks.tcl``
     - Done on the sixth rebuild: port skew on clk_smp 18.2 ps at SS, and
       port_open is no longer the latest clk_smp register.
   * - F8
     - The balancing delay units were RVT, which gains more from SS to FF
       than the SLVT trees they balance, so the block control and strip
       registers balanced at SS came 20 to 40 ps early at FF (skew within
       clk_smp 100.2 ps and within clk_qtr 111.8 ps at FF).
     - serious
     - The delay units are SLVT.
     - ``scripts/timing/lane_clocks.tcl`` at FF
     - Done on the sixth rebuild: at FF the skew within clk_smp is 78.6 ps
       and within clk_qtr 72.1 ps.
   * - F9
     - On the routed top the west lanes' clk_qtr came 33 to 39 ps before
       their clk_smp and the east lanes' 17 to 19 ps after it, from the
       routing of the two lane trunks beside each other, and clk_smp against
       clk_qtr read up to 110.9 ps in lanes 0 to 3. The tree stage does not
       see it.
     - serious
     - The ECO measures each lane's band on the routed parasitics and puts
       SLVT buffers at the clk_qtr pin of a lane whose clk_qtr leads by more
       than 12 ps. clk_smp is never delayed, to keep the tap inputs' hold.
     - ``scripts/timing/lane_clocks.tcl`` at SS and FF after the ECO
     - Done on the sixth rebuild. Before its ECO the bands were -13.7 to +6.2
       ps, and the ECO put one buffer at lanes 2 and 3. After it, clk_smp
       against clk_qtr is at most 93.5 ps at SS and 65.7 ps at FF. On the
       fifth rebuild's database a second ECO round took lanes 0 to 3 from
       105.3 to 110.9 ps down to 62.7 to 79.5 ps.
   * - F10
     - The top's scan shift lost two bits in chain 17 in simulation. With
       the kit's delay-free cell models, u_clocks.phase[0] into
       start_count[4] and phase[1] into slow_n took the new bit at every
       edge, since the capturing leaf sits seven cells deeper in the tree
       and no buffer lies in the scan wire.
     - minor
     - The shift simulation gives every flop's output 100 ps of delay in the
       cell models, written at run time (``7ca8407``). The design is
       unchanged. Sign-off's shift-mode timing meets hold on both links.
     - ``scripts/scan/run.sh`` on the routed top, and on lane netlists with
       a cut scan link and a stopped flop clock, which must fail
     - Done. The 18 chains of the top pass after the second ECO round, and
       both bad netlists fail (``runs/own_checks.rst``).
   * - F11
     - Each ECO round routes every data net again, which moves the hold of
       input paths that its find sessions saw at 10 ps or more. On the
       sixth rebuild the first round's route left pwdata[0] into
       u_apb.win_addr[0] at -2.6 ps at FF in shift mode.
     - serious
     - Two ECO rounds (``e903dce``). A detailed route that keeps the
       untouched wires was tried for the second round and stalled at about
       3,100 violations, so the second round routes every data net too.
     - sign-off ``slack`` after the second round
     - Done. Shift-mode hold at FF is +4.5 ps after the second round
       (pwdata[23] into u_apb.win_wdata_hi[23]), the route having moved
       another APB input. A third round would move it again.
   * - F12
     - With SDF at SS and at FF, an rst_n fall 0.19 ns before clk_smp edge
       978 (case reset_after, 0.81 ns after edge 977) did not stop clk_half,
       clk_qtr and clk_half_out on edge 978 as the interface specification
       promised; they rose there once and stopped from edge 979. The fall
       reached the divider registers' synchronous reset through the reset
       synchronizer's clear, 757.6 ps after the pin at SS and 472.0 ps at
       FF, so the dividers sampled a signal that is asynchronous to clk_smp,
       and a fall inside their setup and hold window could leave one of them
       metastable or stop the two dividers on different edges.
     - serious
     - Release 1.1: two clk_smp registers retime the synchronizer's output
       before the divider or any clk_smp control register sees it, and the
       divider finishes a clk_qtr pulse that has just begun, so both divided
       clocks stop on one stated edge with full-width last pulses and restart
       on the fifth clk_smp edge after the rise. The interface specification
       states the stop edge and the 0.3 ns window after an edge.
     - ``scripts/reset/run.sh`` on the RTL and on the routed 1.1 netlist
       with SDF at SS and FF; ``scripts/mode/run.sh`` with SDF;
       ``scripts/timing/reset_lead.tcl`` for the window
     - Open for the mode cases only. The reset sweep passes 250 of 250
       cases on the 1.1 RTL and fails all 250 on the 1.0 RTL. On the
       release 1.1 top (``810b956``) with SDF it passes 246 of 246 at SS and
       at FF (at SS the 30 ps pulses are ignored, as the 0.3 ns minimum
       allows, and 100 ps and longer are caught), and the window is 0.3 to
       190.0 ps at SS. The mode cases with SDF have not run on a 1.1 top
       (``signoff/pending`` mode_change).
   * - F13
     - The coefficient port's own address and valid registers also drove
       block control's last-word compare north of the lane row, and the
       placer left every port inverter there, so on the finished 1.0 top each
       bit ran from its register in the south-east corner up past the lane
       row and back to its pin (coef_addr[4]: eleven buffers and an
       inverter, 807 ps at SS). The port's timing rested on two crossings per
       bit and on wire that the next route could move.
     - serious
     - Release 1.1: block control reads a last-word register of its own,
       loaded with the output registers and placed beside block control.
       The placement hook that moves the port into the east margin also
       moves the output gates beside their registers, and port_open beside
       the valid register.
     - ``scripts/handoff/coef_nets.tcl`` on the finished top (every net from
       register to pin stays in the south strip), sign-off ``slack`` at SS
       and FF
     - Open. On the release 1.1 top (``d58823c``) every cell between a
       port register and its pin lies in the south strip, and 71 of 73
       nets stay there, while the ECO's full routes took coef_data[6] and
       coef_data[45] up to 50.2 um in the east margin beside lane 7. Port
       margins in the path report: setup +554.5 ps at SS, hold +93.7 ps at
       FF.
   * - F14
     - ``scripts/timing/path_report.tcl`` timed the slow and fast corners in
       one session, where clk_half_out takes its latency at one corner for
       both. On the release top it showed -54.3 ps of setup at SS and
       -189.4 ps of hold at FF on the coefficient port, where sign-off, one
       corner per session, reads +156.3 ps and +26.3 ps, and it still said
       PASS because it judged only the structure.
     - serious
     - One corner per session, and a negative slack fails the report.
     - ``scripts/timing/path_report.tcl`` on the finished top, and on a bad
       input that must fail
     - Done on the rebuild's finished 1.0 top: coefficient port +156.3 ps
       setup at SS and +26.3 ps hold at FF, as sign-off reads them, and
       clk_half to clk_qtr hold +75.7 ps at FF (report -3.9 ps before); it
       fails on a tightened budget. On the release 1.1 top (``810b956``)
       it passes with the multicycles' assertions looked up in the release
       sources: coefficient port +470.5 ps setup at SS, +85.5 ps hold at FF.
   * - F15
     - A window write cut by rst_n was replayed at the restart to another
       word: with WIN_ADDR and WIN_WDATA set up again during the reset, the
       word set up then took the new data on clk_half_out edge 0, for rst_n
       falls in a window about 1.5 ns wide, on every memory. The divided
       clocks stop before slow_n falls, so rst_half_n and rst_qtr_n, which
       are clk_half and clk_qtr registers, stayed high through the stop, and
       every divided-clock register acted once more on edge 0 from its state
       before the reset (here block control's window grant).
     - serious
     - The top's rst_half_n and rst_qtr_n are the registered resets ANDed
       with divided_open, a clk_smp copy of port_open, so they are low
       through the stop and act on edge 0, and every memory enable is gated
       by rst_half_n. divided_open changes only on a clk_half edge or while
       the divided clocks are stopped, so its paths into them have two
       clk_smp cycles (multicycle with the divided_open_phase and
       divided_open_stop assertions). The lanes keep the registered clk_qtr
       reset, since their state is rebuilt on the next clk_qtr edge.
     - Bench ``+test=reset_window``, window writes (seven memories, rst_n
       fall swept over two pclk cycles in 0.5 ns steps); ``scripts/reset/run.sh`` checks that no
       memory is enabled on edge 0
     - Done in the sources and the layout. The bench run fails 28 of 280
       cases on the sources before the mend and passes all 280 after it,
       and the sweep's edge-0 check passes 250 of 250 on the RTL. On the
       release 1.1 top (``810b956``) the divided_open paths meet setup by
       660.1 ps at SS over their two cycles and hold by 20.9 ps at FF. On
       the third build (``d58823c``) divided_open misses hold at FF by
       21.3 ps into P macro 3's enable, behind a slow ECO clock net at that
       macro (``signoff/pending`` elorn_cal:slack:hold/func/FF).
   * - F16
     - The divider took its stop from the first reset retiming register,
       which samples the synchronizer's asynchronous fall. The divider
       registers are clocked at the root of the clk_smp tree and that
       register on a leaf about 0.45 ns later, so it had roughly 0.4 ns of
       the 1.0 ns cycle to settle, and an unresolved value could stop the
       two dividers on different edges or give a runt last pulse.
     - serious
     - The stop comes from the second retiming register, and a third marks
       the first edge of the stop so that clk_qtr finishes its high pulse.
       Only the second register reads the first. The stop edges move one
       edge later (*Elorn-CAL interface*, Stop at reset).
     - ``scripts/timing/reset_lead.tcl`` (readers of the first register and
       its settle time at SS and FF); ``scripts/reset/run.sh`` on the RTL and
       with SDF
     - Done. On the release 1.1 top (``810b956``) only smp_run_n reads
       the first register, which has 639.9 ps to settle at SS and 803.0 ps
       at FF, and the window is 0.3 to 190.0 ps at SS and 25.5 to 145.9 ps
       at FF, within the specified 0 to 0.3 ns. A copy with an extra reader
       on the first register's output fails the readers check.
   * - F17
     - Skew within clk_half, pclk and tclk was never measured, although the
       requirements limit skew within every domain to 100 ps: the own script
       covered clk_smp and clk_qtr, and sign-off judges only the registers
       on port paths.
     - serious
     - ``scripts/timing/domain_skew.tcl`` measures skew within clk_half and
       pclk in the functional mode and within tclk in shift mode, at SS and
       FF with 5% OCV, by the method of ``lane_clocks.tcl``.
     - ``scripts/timing/run_flat.sh`` in ``make signoff``
     - Open. On the release 1.1 top (fifth build, flow of ``6252deb``):
       pclk 54.7 ps at SS; clk_half 164.5 ps at SS and 136.9 ps at FF, tclk
       257.5 ps at SS, with a P macro clock pin latest behind its pair
       buffer (``signoff/pending``).
   * - F18
     - A short rst_n pulse cleared the answers to pclk while the APB side
       still took them. The window answer, the snapshot and the
       configuration acknowledge took their reset values on edge 0, while
       READY falls at pclk 2 to 3 pclk cycles after func_alive, so after a
       pulse of a few ns a window read could end without PSLVERR with
       WIN_RDATA cleared, and STATUS and the counters read zero while READY
       was low.
     - serious
     - The answers change only with a transfer, during the APB side's
       reset, or in handshake_clear (40 to 47 clk_smp cycles into the
       restart) while READY, returned from pclk through a synchronizer, is
       low. A snapshot starts only when the last one is acknowledged and
       the returned READY is high, so after a clear the APB side has
       followed the cleared toggle. A configuration word that the reset
       drops is acknowledged only in handshake_clear, and the APB side sends
       the whole configuration again when READY rises.
     - Bench ``+test=reset_window``, window reads (rst_n fall 20 to 60 ns
       after the setup edge in 0.5 ns steps, pulses of 0.3 to 20 ns, every
       memory) and snapshots while READY is low; the four-state check's
       window access after reset and after shift
     - Done in the sources (``358c11c``) and laid out in the release 1.1
       top (fifth build, ``6252deb``), whose sign-off ``crossings`` passes.
       The bench run fails 170 of 567 reads and 14 snapshot reads on the
       sources before the mend and passes all after it. The four-state
       check of the fifth build's routed netlist passes after reset and
       after shift mode, where the third build's first snapshot went
       unknown.
   * - F19
     - A functional reset while pclk was stopped left the functional side
       on the register reset values. The APB side sent the configuration
       again only when it saw READY low, and with pclk stopped from before
       func_alive fell until after it rose it never did, so after an rst_n
       pulse with RUN set no zero set or block followed while CTRL read 3.
     - serious
     - The functional side sets cfg_wanted at its reset and clears it when
       it takes a configuration word. The flag crosses to pclk through a
       synchronizer, and the APB side sends the whole configuration while
       it is high and no word is in flight (F20). A word that arrives
       during the reset is held over and taken when it ends, unless the
       returned READY is already low.
     - Bench ``+test=reset_functional``, pclk stopped from before an rst_n
       pulse (0.3 ns to 2 us) until 150 to 20,000 clk_smp cycles after its
       rise, six cases, checking the registers, the zero set and block
       releases after the restart
     - Done in the sources (``358c11c``, level request in ``44e8f65``) and
       laid out in the fifth build (``6252deb``), whose sign-off
       ``crossings`` passes with the new synchronizer. The six cases fail on the sources before the mend (no
       zero set within 1,183 clk_smp cycles of the restart) and pass after
       it, with the zero set 909 to 911 cycles after the restart.
   * - F20
     - A second rst_n pulse while pclk was stopped on the edge that had
       sent the configuration left the functional side on the register
       reset values. The APB side acted only on a rising edge of cfg_wanted
       at pclk, and the flag was cleared by the take and set again by the
       second reset while pclk was stopped, so pclk saw it high throughout
       and never sent the configuration. With RUN set no zero set followed
       while CTRL read 3.
     - serious
     - The APB side sends the whole configuration while cfg_wanted is high
       at pclk and no word is in flight, so a stop of pclk cannot lose the
       request. When the acknowledge and the cleared flag resolve one pclk
       edge apart the same word goes out twice, and the second copy
       changes nothing.
     - Bench ``+test=reset_functional``, six cases of a first rst_n pulse
       with pclk stopped (or with pclk running and READY seen low), pclk
       stopped on the edge that sends the configuration, a second pulse
       with pclk stopped (0.3 ns to 2 us), and pclk back 150 to 20,000
       clk_smp cycles after its rise, checking registers, counters, the
       zero set and block 2
     - Done in the sources (``44e8f65``) and laid out in the fifth build
       (``6252deb``), whose sign-off ``crossings`` and ``gatesim`` pass. The
       six cases fail on the sources before the mend (no zero set within
       1,183 clk_smp cycles of the restart, CTRL 3, STATUS 0x8) and pass
       after it, with the zero set 909 to 912 cycles after the restart.
   * - F21
     - The first STATUS read with READY high after an rst_n pulse returned
       the snapshot from before the reset (RUN active and the old counters)
       for 2 to 3 pclk cycles, until the first snapshot after the reset
       arrived, although READY high promises a state at most 80 ns old.
     - minor
     - From READY's rise at pclk until the first snapshot after it, the
       APB side reads zeros in place of STATUS bits 0 to 2 and the
       counters, which is the state that the reset leaves (snap_current).
       While READY is low the old snapshot is still shown.
     - Bench ``+test=reset_window``, six rst_n pulses of 0.5 to 40 ns on a
       running pass, STATUS read every two pclk cycles until READY is low
       and then high, the first read with READY high and the three
       counters read right after it
     - Done in the sources (``44e8f65``) and laid out in the fifth build
       (``6252deb``). All six first reads return 0xB and the old counts on
       the sources before the mend, and 0x8 and zero counts after it.

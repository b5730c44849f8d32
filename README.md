# Elorn-CAL

Elorn-CAL is the background estimator of static nonlinearity and interleave mismatch (offset, gain and timing skew) for
one channel of an eight-way interleaved 8 GS/s ADC. Each of its eight lane partitions (`elorn_lane`) takes one sub-ADC's
12-bit sample and the correction path's 12-bit residual every clk_smp cycle, forms K = 5 basis terms and accumulates
their products into 48-bit banks. Once per block the top (`elorn_cal`) folds the eight lanes' sums into a joint
estimate with an FP32 recursive least-squares solver and sends the new coefficients to the correction datapath. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl hooks.

![The routed top: eight lanes (blue) along the south edge with placement-blocked channels (hatched), six 256x64 SRAMs
(orange) and the 64x64 register file (green) in pairs along the north edge with their shared channels (tinted), top
logic as grey density, pins in red](runs/elorn_cal_final.png)

The picture shows the release 1.1 top of its fifth build (sources of `44e8f65`, flow of `6252deb`: both ECO rounds
and the crossing step), drawn by `scripts/layout_picture.sh` from its finished database. The routed lane is in
`runs/elorn_lane_final.png`.

## Status

Release 1.0 (`3545541`) is signed off at both levels. The fifth build of release 1.1 ends **SIGNOFF PASS** at both
levels, but release 1.1 is not signed off: three own checks miss (skew within clk_half and tclk, the reset window
at SS and the coefficient nets), the mode cases with SDF have not run on a 1.1 top, and `make signoff` has not
run whole from a clean clone. The figures of this section
and of the table are those of the fifth build (`runs/release_1.1.rst`, Fifth build), made on the project machine
from the committed files: the lane of `e83c83b` (the 1.0 lane, rebuilt identically, its views byte-equal to the
committed ones) and the top built from the 1.1 sources of `44e8f65` with the flow of `6252deb`, both ECO rounds
and the crossing step included. No earlier 1.1 layout is kept.

- Lane: `signoff run signoff/elorn_lane.toml -j 3` (`build/signoff/elorn_lane`) ends **SIGNOFF PASS** with 29
  checks, setup +54.4 ps and hold +15.9 ps.
- Top: `signoff run signoff/elorn_cal.toml -j 8 --record` (`build/signoff/elorn_cal`) ends SIGNOFF FAIL with 29
  checks passed. `electrical` failed only because the slew rows of the fourth build were still in
  `signoff/pending` ("nothing fails under the pending row"): no pin is over its slew limit, and the worst is
  u_coef_port.u_clock_out.buffer/A at 0.302 ns against 0.32 ns. `slack` passes in both modes (setup +8.1 ps at SS,
  handshake_clear into u_apb_bridge.cfg_p_init[24], hold +10.9 ps at FF), as do `gatesim` (24 of 24), `drc`,
  `lvs`, `equiv`, `rtl`, `crossings`, `clocks`, `ir`, `mutants`, `coverage`, `bench`, `power`, `routing` and
  `rebuilt`. The rows are removed, and the same run without `--record` (`build/signoff/elorn_cal_pass`, `-j 5`)
  ends **SIGNOFF PASS** with 31 checks, `record` (19 figures against `runs/signoff.csv`) among them.
- Own checks on that top: the four-state check of the routed netlist, the scan shift (18 chains), the path
  report, the floorplan, the targets, the crossing table, flat timing in both modes at SS and FF, the clock
  targets at the lane registers and the reset sweep with SDF (246 of 246 at SS and FF) pass. Skew within clk_half
  (164.5 ps at SS) and tclk (257.5 ps), the reset window at SS (a fall less than 2.0 ps before an edge may be taken
  one edge late) and the coefficient net trace (6 ports) fail (Open items).
- Against the fourth build, the slew pin, the flat shift-mode hold miss, the clk_qtr band and most of the reset
  window are gone, and hold is better (+10.9 against +5.0 ps). Setup margin (+8.1 against +44.6 ps), skew within
  clk_half (164.5 against 159.9 ps) and tclk (257.5 against 256.0 ps), clk_smp skew (96.0 against 93.3 ps, within
  the limit), coefficient port hold (+69.8 against +84.5 ps) and the coefficient nets (6 against 2 ports out of the
  strip) are worse.
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `c0fc599` in 1,226 s, on `a790330` in 1,227 s
  and on `8787d5d` in 1,242 s; the later commits change only records and documents.

| Target | Limit | Measured (release 1.1, fifth build) | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +54.4 ps (clk_smp), TNS 0 | lane sign-off `slack` | met |
| Hold at FF, lane | WNS >= 0 | +15.9 ps | lane sign-off `slack` | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | func +8.1 ps (handshake_clear into u_apb_bridge.cfg_p_init[24]), shift +117.8 ps, TNS 0; flat with the routed lanes: func and shift at SS pass | top sign-off `slack`, `run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | +10.9 ps at FF in both modes, +21.5 ps at SS; flat with the routed lanes: func and shift at FF pass | top sign-off `slack`, `run_flat.sh` | met |
| Coefficient port | 0.9 ns / 80 ps | setup +531.6 ps at SS (coef_valid), hold +69.8 ps at FF (coef_data[2]) | `path_report.tcl`, sign-off `slack` | met |
| Insertion delay at lane registers | clk_smp 600 ps, divided 715 ps | at SS at most 484.1 ps (clk_qtr) and 480.0 ps (clk_smp) at any lane register | `lane_clocks.tcl` | met |
| Skew within a domain | 100 ps | clk_smp 96.0 ps at SS and 68.1 ps at FF, clk_qtr 81.7 and 86.3 ps, clk_smp against clk_qtr at most 83.6 ps at a lane register (`lane_clocks.tcl`); clk_half 164.5 and 136.9 ps, pclk 54.7 ps (func), tclk 257.5 ps at SS and 180.3 ps at FF (shift) (`domain_skew.tcl`); all with the routed lanes and 5% OCV | `run_flat.sh` | missed (clk_half, tclk) |
| SLVT share | at most 28% of cells | 4.4% of the top's cells, 7.9% over the block and its lanes | `scripts/check_targets.tcl` | met | 1.1 top (fifth build) PASS (SLVT 4.4% of the top, 7.9% over the block) 
| Lane utilization and outline | 58%, short side south | 59.6% placed, 61.56 x 125.82 um (die 7,745.5 um2) | `scripts/check_floorplan.tcl`, lane sign-off `placement` | met | 1.1 top (fifth build) PASS (utilization 60.1%); lane PASS (59.6%) 
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um, channels 8.62 to 8.66 um, utilization 60.1% | `scripts/check_floorplan.tcl` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane: no net above M6; top: M1 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, shared out as 1% lane and 2% top | lane 0.376% (VDD); top 1.31% (VDD) and 0.73% (VSS) against its 2% | sign-off `ir` | met |
| DRC and LVS | no class of error beyond a stock block's | lane 0 violations, LVS clean; top LVS clean (7 of 7 items), DRC 0 violations (3 of 3 items) | sign-off `drc`, `lvs` | met |
| Slew, capacitance | Liberty and SDC limits (320 ps data), clock pins 60 ps at TT | no pin over; worst data pin u_coef_port.u_clock_out.buffer/A 0.302 ns at SS; capacitance within limits (`electrical`); every clock pin within 60 ps at TT, worst 45.4 ps (`clocks`) | sign-off `electrical`, `clocks` | met |
| Reset window and settle | fall on an edge taken on it; first retiming register read only by the second | window -2.0 to 188.3 ps at SS and 21.0 to 143.7 ps at FF against 0 to 300 ps; the first register has 596.9 ps to settle at SS and only smp_run_n reads it | `reset_lead.tcl` | missed at SS by 2.0 ps |
| Coefficient nets | register to pin in the south strip | 67 of 73; 6 ports routed out of the strip, up to y = 49.7 um in the east margin | `scripts/handoff/coef_nets.tcl` | missed | 1.1 top (fifth build) FAIL: 67 of 73 in the strip, coef_addr[0], [1] and [5] and coef_data[12], [13] and [40] routed up to y = 49.7 um in the east margin 
| Cell counts | at most 1.5 times the locked plan (48,000 per lane, 36,000 in the top), buffers and ties aside | lane 28,804 of 72,000 (31,170 synthesized, 31,128 placed); top 38,925 of 54,000 (49,697 placed with buffers) | sign-off `size`, `placement` | met |
| Pass length | 512 K^3 clk_half cycles | 39,880 at K = 5 (319.0 K^3) | bench `workload`, `bench_pass_cycles` | met |
| Bench, RTL | every run passes | top 12 of 12 on `44e8f65` (reset_window: 567 cut window reads, 28 snapshot pulses and the first reads with READY high after six pulses, 170, 14 and 6 fail before the F18 and F21 mends; reset_functional: six rst_n pulses and six pairs of pulses with pclk stopped, which fail 6 of 6 before the F19 and F20 mends), lane 5 of 5 | sign-off `bench` | met |
| Mutants | 85% of the whole draw and 70% of the control draw | top 29 of 30 and 18 of 20 on `44e8f65` (survivors 21, 94 and 108 in `signoff/pending`) | `signoff run --only mutants` | met |
| Coverage | 90% of lines and branches | top 98.45% and 96.56% on `44e8f65` | `signoff run --only coverage` | met |

## Release 1.1 (in progress)

Release 1.1 changes the top and keeps the lane. The frozen 1.0 sources stay as released; the 1.1 RTL and bench
changes are `eco/elorn_cal_1.1.patch`, which `eco/tree.sh` (`make eco-tree`) applies to a copy in `build/eco/tree`.
The top's flow, `signoff/elorn_cal.toml` and `make test` read that copy. `runs/release_1.1.rst` has the runs.

- Divider stop at reset (design review F12, F16). Two clk_smp registers retime the reset synchronizer's output; only
  the second reaches the divider and the control registers, so the first has a whole cycle to settle (596.9 ps
  left at SS on the fifth build, `reset_lead.tcl`), and a third
  marks the first edge of a stop so that clk_qtr finishes its pulse. No divided rising edge comes from C + 2, and
  edge 0 is the fifth clk_smp edge after rst_n rises (*Elorn-CAL interface*, Stop at reset).
- Restart (F15). The top's rst_half_n and rst_qtr_n are held low through the stop by divided_open, a clk_smp copy
  of port_open, and every memory enable is gated by rst_half_n, so no divided register or memory acts on edge 0
  from its state before the reset. divided_open changes only on a clk_half edge or while the divided clocks are
  stopped, so its paths into them are timed over two clk_smp cycles, each edge held by an assertion. The window
  writes of the bench run reset_window failed 28 of 280 cases before the mend and pass all after it.
- Answers to pclk through a functional reset (F18). The configuration acknowledge, the window answer and the
  snapshot change only with a transfer, during the APB side's reset, or in handshake_clear (40 to 47 clk_smp cycles
  into the restart) while READY, returned from pclk through a synchronizer, is low, because the APB side takes them
  until READY has fallen there. A snapshot starts only once the last one is acknowledged and the returned READY is
  high. The bench run reset_window fails 170 of 567 cut window reads and 14 snapshot reads before the mend and
  passes all after it.
- Functional reset while pclk is stopped (F19, F20). The functional side raises cfg_wanted at every reset and
  clears it when it takes a configuration word, and the APB side sends the whole configuration while the
  synchronized flag is high and no word is in flight, so no reset that pclk did not see is lost, even a second one
  while pclk is stopped on the edge that sent the first answer. A word that arrives during the reset is held over.
  The bench run reset_functional stops pclk through six rst_n pulses (0.3 ns to 2 us, pclk back 150 to 20,000
  clk_smp cycles after the rise), and through six pairs of pulses with pclk stopped on the sending edge between
  them. Before the level request the pairs fail 6 of 6 (no zero set after the restart), and after it all pass.
- First reads after a functional reset (F21). From READY's rise at pclk until the first snapshot after it, STATUS
  bits 0 to 2 and the counters read as zero instead of the snapshot from before the reset. The bench run
  reset_window checks the first read with READY high and the counters after six pulses of 0.5 to 40 ns: all six
  fail before the mend (STATUS 0xB and the old counts) and pass after it.
- rst_n pulse width. The interface specification now asks for 0.3 ns at the pin: such a pulse is always caught,
  and a shorter one is either caught or ignored with every divided clock edge in place, which the reset sweep
  checks.
- Coefficient port (F13). Block control reads a last-word register of its own, and the placement hook moves the
  port's output gates beside their registers, so the 1.0 detour north of the lane row is gone.
- Path report (F14) and skew within clk_half, pclk and tclk (F17) are measured one corner per session.
- ECO on the routed top (`flow/scripts/elorn_cal_eco.tcl`, `elorn_cal_eco_find.tcl`). A slew repeater takes only
  the loads on the far side of a net and stands at the free point that splits the path most evenly. Memory clock
  pins on a slow leaf get one buffer per macro pair beside the pair, register clock pins far from their leaf buffer
  move to a nearer leaf, and the roots of the top's clk_smp branches get trim buffers until the top's registers are
  within 95 ps of the lanes' latest, all inside the two rounds. A last step routes on M7 the slew nets across the
  lane row that the last round's repeater rule left (`elorn_cal_eco_crossings.tcl`).
- The functional ECO that was to lay out the first 1.1 sources on the finished 1.0 top cannot hold a change to the
  reset of every divided register, so the top is rebuilt instead. Its stage (`flow/scripts/elorn_cal_eco_function.tcl`,
  `eco/cones.py`, `signoff/elorn_cal_eco.toml`, `make eco-final`) stays in the tree and runs at `e83c83b`.

## Release 1.0

Release 1.0 is commit `3545541`. Its figures come from the clean-checkout build of that commit (`make signoff` and
the two release runs, `runs/release_1.0.rst`), unless a row names another run.

- Signed off: `elorn_lane` and `elorn_cal`, each with **SIGNOFF PASS** from `make signoff` and from
  `signoff run --release`.
- Own checks: all pass except the routed lane netlist's four-state run and the mode-change cases reset_after and
  zeros_reset_after with SDF (`signoff/pending`).
- Open with the release: the mode-change cases reset_after and zeros_reset_after with SDF (an rst_n fall needs a
  lead of 0.76 ns at SS before the clk_smp edge that is to stop the clocks), and the four-state run above.
- Committed views: LEF, Liberty and SDC of both levels under `views/`. Built only, by `make views` into
  `build/views`: the GDS of both levels and the top's netlist and SPEF.
- `make signoff` pins `NUM_CORES = 8` for the flow, runs the sign-off runs with `SIGNOFF_CORES = 8` unless given
  (4 in the release build) and the own checks four at a time (`OWN_JOBS`). It took 4 hours 27 minutes from a clean
  clone on the project machine, with the two release runs beside it.

## Own checks

`signoff` judges everything it measures. These scripts cover what it does not, and each was seen to fail on a bad input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it, with 100 ps of output delay on every flop in the simulation models | 1.1 top (fifth build) PASS (18 chains, 559 s of shift); lane PASS (2 chains) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift, with presetn released 60 ns ahead of rst_n | RTL PASS both (1.1 sources of `44e8f65` too), with a window write and read after reset and after shift; 1.1 top (fifth build) routed netlist PASS; lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`), skew within clk_half, pclk and tclk (`domain_skew.tcl`) and the reset window (`reset_lead.tcl`), one corner per session | 1.1 top (fifth build) FAIL: flat timing PASS in both modes at SS and FF; `lane_clocks.tcl` PASS (clk_smp 96.0 ps, clk_qtr 81.7 ps, clk_smp against clk_qtr at most 83.6 ps at SS); `domain_skew.tcl` FAIL (clk_half 164.5 ps at SS, tclk 257.5 ps); `reset_lead.tcl` FAIL at SS (window -2.0 to 188.3 ps) |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them; each corner in a session of its own, failing on a negative slack | 1.1 top (fifth build) PASS; coefficient port +531.6 ps setup at SS and +69.8 ps hold at FF |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | 1.1 top PASS (utilization 60.1%); lane PASS (59.6%) |
| `scripts/check_targets.tcl` | SLVT share of the block | 1.1 top PASS |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | 1.1 top (fifth build) PASS (`runs/crossings.rst`): worst hold at FF at the selected edges +1003.9 ps (hand-off, lane 5) and +2076.2 ps (read-out, lane 4); at the coincident edges the hand-off would still meet hold at FF by 3.9 ps, and its multicycle and the handoff_phase assertion cover it |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist, with or without SDF | 1.1 RTL (`44e8f65`) PASS, 11 of 11 cases; 1.0: finished top's routed netlist, zero delay: 11 of 11 PASS; with SDF: SS 8 of 10 and FF 6 of 8 cases run pass, reset_after and zeros_reset_after FAIL at both (`runs/release_1.0.rst`) |
| `scripts/timing/reset_lead.tcl` | the window after a clk_smp edge at the pins in which an rst_n fall may be taken on either of two edges, against the specified 0 to 0.3 ns, that only the second retiming register reads the first, and the first one's settle time, at SS and FF (run by `run_flat.sh`) | 1.1 top (fifth build) FAIL: window -2.0 to 188.3 ps at SS (21.0 to 143.7 ps at FF passes); the first register has 596.9 ps to settle at SS and only smp_run_n reads it |
| `scripts/reset/run.sh` | reset sweep at the top: rst_n falls over one clk_smp period, short pulses and resets in a burst, checking the stop edge, last pulses, coef_valid, edge 0 and, on the RTL, that no memory is enabled on edge 0; a pulse under 0.3 ns may instead be ignored with every divided clock edge in place; on the RTL or a routed netlist with SDF | 1.1 RTL (`44e8f65`) PASS (250 of 250); 1.1 top (fifth build) with SDF PASS at SS and FF (246 of 246 each) |
| `scripts/handoff/coef_nets.tcl` | every coefficient pin traced back to its registers, with cells, routed length and whether the route leaves the south strip | 1.1 top FAIL: 71 of 73 in the strip, coef_data[6] and [45] routed up to 50.2 um in the east margin; 1.0 rebuild's first route FAIL (71 pins) |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

Rows that name the 1.1 top are from its fifth build (sources of `44e8f65`, flow of `6252deb`, finish after both ECO
rounds and the crossing step, `make -k -j 4 own-checks` into `build/signoff/own_checks.log`, `runs/release_1.1.rst`);
the others are from the own checks in `make signoff` on a clean clone of `3545541` and the mode runs in
`runs/release_1.0.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `elorn_pkg.sv` holds K and the sizes |
| `tb/` | the top and lane testbenches, and our own models of the two memory macros |
| `model/` | the Python reference model (exact FP32, solver, lane, memory maps, scenario generator) |
| `tests/` | generated bench cases, the FP32 unit test and the four-state reset benches |
| `constraints/` | SDC for both levels and both modes (func, shift) |
| `flow/` | ORFS configurations and hooks: floorplan, pins, power grid, scan, clock trees, repair and the ECO on the routed top |
| `scripts/` | the own checks above and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | the committed hand-off views (LEF, Liberty, SDC) that `make views` writes again and sign-off compares |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, the sign-off figures record and layout pictures |

## Tools

The build needs the tools installed on the project machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, Python 3 with NumPy, and
`signoff`, the sign-off command, which judges every check. Only a `signoff run` that ends in SIGNOFF PASS counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`), about 40 minutes on 8 cores |
| `make -f flow/flow.mk lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final` | the lane stage by stage into `build/elorn_lane` (likewise `cal-*` for the top) |
| `make -f flow/flow.mk cal-shift-hold`, `cal-grt-hold` | the top's shift-mode hold steps after the tree and after global routing, each in a session of its own with the shift SDC; later top stages depend on them |
| `make lane-views ELORN_VIEW_SOURCE=6_final` | the lane's LEF and Liberty for each corner, one corner per session |
| `make signoff` | every level from a clean checkout to GDS (lane, its views, the top from the 1.1 sources with its two ECO rounds and finish), the hand-off views and `signoff run` on the lane and on the top, with the lane's run (3 threads) beside the top's route (12 threads, `CAL_CORES`) and the own checks (four at a time, the reset sweep with SDF at SS and FF among them) beside the top's run; 4 hours 27 minutes on the project machine for 1.0, not yet run whole for 1.1 |
| `make eco-tree` | the 1.1 sources in `build/eco/tree` (the top's flow stages and `function-cal` call it) |
| `make -f flow/flow.mk eco-synth`, `eco-apply`, `eco-final` | the functional ECO on the finished 1.0 top, outside the build; it runs at `e83c83b` |
| `make -f flow/flow.mk cal-eco` | the top's ECO rounds on the routed database (`ELORN_ECO_ROUNDS`, 2; about 31 minutes each on 12 threads with their finish and find sessions, most of it a detailed route of the whole top) and the crossing step (about 29 minutes when it has nets to route), a prerequisite of `cal-final` |
| `make -f flow/flow.mk cal-slack SLACK_STAGE=5_route SLACK_MODE=shift SLACK_CORNER=fast` | worst slack per clock of a top stage, one mode and one corner per session |
| `make views` | the hand-off views of both levels into `build/views` (the top's Liberty of both modes at SS, TT and FF, one session each, its abstract, SDC, netlist, SPEF and GDS, and the lane's views); the small text views are committed under `views/` |
| `make handoff-outline` | outline, macros, blockages and pin groups of the finished top for `doc/handoff.rst` |
| `make cases` | regenerates the bench cases from the model and fails if they differ from the committed ones |

`make test` runs the model's self-test, the FP32 unit test, the four-state check on RTL, `signoff run --only
lock,design,bench,mutants,coverage` on the lane and on the top's 1.1 sources, the lane's flow through global placement with its constraint and
supply checks, the scan shift through the lane's two chains, `signoff run --early` at both levels and the floorplan
check.

## Open items

- The routed lane netlist's four-state run shows bank_data unknown after reset from the gate models' pessimism
  where a register's output reconverges on its own next state (`signoff/pending`). The RTL run passes, and no
  design change is made to suit a simulator.
- Release 1.1 is not signed off. Its fifth build passes `signoff` at both levels, and the own checks on it miss skew within
  clk_half and tclk, the reset window at SS and the coefficient net trace (`signoff/pending`). The fifth build
  is worse than the fourth on setup margin, clk_half and tclk skew, clk_smp skew, coefficient port hold and the
  coefficient net count (Status).
- The memory clock pins hang one buffer below a clk_half leaf and come latest in clk_half (586.4 ps against 396.3
  ps for the earliest register at SS), so skew within clk_half and tclk stays over 100 ps.
- The reset window at SS: the path from the rst_n pin through two buffers and the AND with scan_mode to the
  synchronizer's clear reaches the first retiming register 374.5 ps after the pin, and a fall less than 2.0 ps
  before an edge may be taken one edge late.
- The coefficient nets: the ECO rounds' full routes take six port nets up to y = 49.7 um in the east margin.
- The bench with seeds equal to 6 modulo 13 (seed 45, say) fails reset_window and reset_functional once each:
  Verilator 5.046 applied an rst_n fall 10 ps before a clk_smp edge to the synchronizer's clear only with the edge
  (`runs/release_1.1.rst`, Level request and first reads after a reset). The seeds of the design file are not
  among them, and the sources before the mend fail the same way.
- In shift mode OpenSTA passes no rising tclk edge through a lane clock gate while scan_en is held at 1, so the flat
  shift-mode timing does not check the 32,056 registers behind those gates (`signoff/pending` shift-gated-timing).
- Release 1.0: mode-change cases reset_after and zeros_reset_after with SDF fail at SS and FF on the finished top of the release
  build. Their rst_n falls 0.19 ns before a clk_smp edge, and the fall reaches the divider registers through the
  reset synchronizer's clear 757.6 ps after the pin at SS (472.0 ps at FF), so clk_half, clk_qtr and clk_half_out
  rise once more on that edge, where the interface specification has them stopped. Release 1.1 retimes the reset
  before the divider (design review F12); its mode cases with SDF have not run (`signoff/pending` mode_change).
- Cell counts are over the plan: 31,128 per lane at K = 5 (the nearest K to 24,000) and 49,697 in the routed 1.1
  top, where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure (150.8 mW on the workload at TT) adds the memories' own Liberty power to the locked
  per-macro figures, so it may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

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

The picture shows the release 1.1 top of its fourth build (sources of `358c11c`, flow of `c1b25bc`: both ECO
rounds and the crossing step), drawn by `scripts/layout_picture.sh` from its finished database. The routed lane is
in `runs/elorn_lane_final.png`.

## Status

Release 1.0 (`3545541`) is signed off at both levels. Release 1.1 is not signed off: the lane passes, and the top
fails sign-off on one slew pin. The figures of this section and of the table are those of the fourth build
(`runs/release_1.1.rst`, Fourth build): the lane of `e83c83b` (the 1.0 lane, rebuilt identically) and the top built
from the 1.1 sources of `358c11c` with the flow of `c1b25bc`, both ECO rounds and the crossing step included.

- Lane: `signoff run signoff/elorn_lane.toml -j 4` ends **SIGNOFF PASS** (29 checks) at `be8e62c`, whose lane files are
  those of every later commit.
- Top: `signoff run signoff/elorn_cal.toml -j 8 --record` (`build/signoff/elorn_cal`) ends SIGNOFF FAIL with 29
  checks passed and only `electrical` failed: one pin, wire7456/A, reads 0.350 ns of slew at SS against 0.32 ns, at
  the far end of a net across the lane row that already runs on M7 (Open items). `slack` passes in both modes
  (setup +44.6 ps at SS, hold +5.0 ps at FF), as do `gatesim` (24 of 24), `drc`, `lvs`, `equiv`, `crossings`,
  `clocks`, `ir`, `mutants`, `coverage`, `bench`, `power`, `routing` and `rebuilt`.
- Own checks on that top: the four-state check of the routed netlist, the scan shift (18 chains), the path report,
  the floorplan, the targets and the reset sweep with SDF (246 of 246 at SS and FF) pass. Skew within clk_smp is
  back to 93.3 ps at SS. Skew within clk_half (159.9 ps) and tclk (256.0 ps), the east lanes' clk_qtr (128.9 ps, and
  a flat shift-mode hold miss of 33.2 ps inside lane 7), the reset window and the coefficient net trace fail
  (Open items).
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `c1b25bc` in 1,214 s and on `e18e634` in 1,160 s;
  the later commits change only records, documents and views.

| Target | Limit | Measured (release 1.1, fourth build) | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +54.4 ps (clk_smp), TNS 0 | lane sign-off `slack` | met |
| Hold at FF, lane | WNS >= 0 | +15.9 ps | lane sign-off `slack` | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | func +44.6 ps (handshake_clear into u_apb_bridge.snap_word[12]), shift +86.4 ps (scan_in[17] into tap_residual_q[0]), TNS 0; flat with the routed lanes: func and shift at SS pass | top sign-off `slack`, `run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | +5.0 ps at FF in both modes (u_solver.fill_address[4] into P macro 3 addr_in[4]), +15.0 ps at SS (shift); flat: shift mode at FF -33.2 ps inside lane 7 (the east lanes' clk_qtr band), func passes | top sign-off `slack`, `run_flat.sh` | met at sign-off, missed flat |
| Coefficient port | 0.9 ns / 80 ps | setup +440.5 ps at SS (coef_valid), hold +84.5 ps at FF (coef_data[16]) | `path_report.tcl`, sign-off `slack` | met |
| Insertion delay at lane registers | clk_smp 600 ps, divided 715 ps | at SS at most 516.7 ps (clk_qtr) and 476.3 ps (clk_smp) at any lane register | `lane_clocks.tcl` | met |
| Skew within a domain | 100 ps | clk_smp 93.3 ps at SS and 78.3 ps at FF, clk_qtr 128.9 and 125.1 ps, clk_smp against clk_qtr up to 125.6 ps in lanes 4 to 7 (`lane_clocks.tcl`); clk_half 159.9 and 133.5 ps, pclk 58.5 ps (func), tclk 256.0 ps at SS (shift) (`domain_skew.tcl`); all with the routed lanes and 5% OCV | `run_flat.sh` | missed (clk_qtr, clk_half, tclk) |
| SLVT share | at most 28% of cells | 4.9% of the top's cells, 8.0% over the block and its lanes | `scripts/check_targets.tcl` | met |
| Lane utilization and outline | 58%, short side south | 59.6% placed, 61.56 x 125.82 um (die 7,745.5 um2) | `scripts/check_floorplan.tcl`, lane sign-off `placement` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um, channels 8.62 to 8.66 um, utilization 60.1% | `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | 1.1 top PASS (utilization 60.1%); lane PASS (59.6%) |
| Routing layers | lane M1 to M6, top M1 to M7 | lane: no net above M6; top: M1 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, shared out as 1% lane and 2% top | lane 0.376% (VDD); top 0.89% (VDD) and 1.81% (VSS) against its 2% | sign-off `ir` | met |
| DRC and LVS | no class of error beyond a stock block's | lane 0 violations, LVS clean; top LVS clean (7 of 7 items), DRC 0 violations (3 of 3 items) | sign-off `drc`, `lvs` | met |
| Slew, capacitance | Liberty and SDC limits (320 ps data), clock pins 60 ps at TT | one pin over, wire7456/A 0.350 ns at SS, 0.338 ns at TT and 0.333 ns at FF; capacitance within limits (`electrical`); every clock pin within 60 ps at TT, worst 46.4 ps (`clocks`) | sign-off `electrical`, `clocks` | missed |
| Reset window and settle | fall on an edge taken on it; first retiming register read only by the second | window -69.0 to 126.6 ps at SS and -15.6 to 109.3 ps at FF against 0 to 300 ps; the first register has 604.5 ps to settle at SS and only smp_run_n reads it | `reset_lead.tcl` | missed (window) |
| Coefficient nets | register to pin in the south strip | 71 of 73; 2 ports routed out of the strip | `scripts/handoff/coef_nets.tcl` | every coefficient pin traced back to its registers, with cells, routed length and whether the route leaves the south strip | 1.1 top FAIL: 71 of 73 in the strip |
| Cell counts | at most 1.5 times the locked plan (48,000 per lane, 36,000 in the top), buffers and ties aside | lane 28,804 of 72,000 (31,170 synthesized, 31,128 placed); top 39,028 of 54,000 (49,882 placed with buffers) | sign-off `size`, `placement` | met |
| Pass length | 512 K^3 clk_half cycles | 39,880 at K = 5 (319.0 K^3) | bench `workload`, `bench_pass_cycles` | met |
| Bench, RTL | every run passes | top 12 of 12 on `44e8f65` (reset_window: 567 cut window reads, 28 snapshot pulses and the first reads with READY high after six pulses, 170, 14 and 6 fail before the F18 and F21 mends; reset_functional: six rst_n pulses and six pairs of pulses with pclk stopped, which fail 6 of 6 before the F19 and F20 mends), lane 5 of 5 | sign-off `bench` | met |
| Mutants | 85% of the whole draw and 70% of the control draw | top 29 of 30 and 18 of 20 on `44e8f65` (survivors 21, 94 and 108 in `signoff/pending`) | `signoff run --only mutants` | met |
| Coverage | 90% of lines and branches | top 98.45% and 96.56% on `44e8f65` | `signoff run --only coverage` | met |

## Release 1.1 (in progress)

Release 1.1 changes the top and keeps the lane. The frozen 1.0 sources stay as released; the 1.1 RTL and bench
changes are `eco/elorn_cal_1.1.patch`, which `eco/tree.sh` (`make eco-tree`) applies to a copy in `build/eco/tree`.
The top's flow, `signoff/elorn_cal.toml` and `make test` read that copy. `runs/release_1.1.rst` has the runs.

- Divider stop at reset (design review F12, F16). Two clk_smp registers retime the reset synchronizer's output; only
  the second reaches the divider and the control registers, so the first has a whole cycle to settle (639.9 ps
  left at SS on the `810b956` top, `reset_lead.tcl`), and a third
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
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it, with 100 ps of output delay on every flop in the simulation models | 1.1 top PASS (18 chains, 4,951 tclk cycles, 620 s of shift); lane PASS (2 chains) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift, with presetn released 60 ns ahead of rst_n | RTL PASS both (1.1 sources too), with a window write and read after reset and after shift; 1.1 top routed netlist PASS; lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`), skew within clk_half, pclk and tclk (`domain_skew.tcl`) and the reset window (`reset_lead.tcl`), one corner per session | 1.1 top: flat timing FAIL (shift mode at FF -33.2 ps inside lane 7; func passes); `lane_clocks.tcl` FAIL (clk_qtr 128.9 ps at SS, lanes 4 to 7 clk_smp against clk_qtr up to 125.6 ps; clk_smp 93.3 ps passes); `domain_skew.tcl` FAIL (clk_half 159.9 ps at SS, tclk 256.0 ps); `reset_lead.tcl` FAIL (window -69.0 to 126.6 ps at SS) |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them; each corner in a session of its own, failing on a negative slack | 1.1 top PASS; coefficient port +440.5 ps setup at SS and +84.5 ps hold at FF |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | 1.1 top PASS (utilization 60.1%); lane PASS (59.6%) |
| `scripts/check_targets.tcl` | SLVT share of the block | 1.1 top PASS |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | PASS (`runs/crossings.rst`): worst hold at FF at the selected edges +991.4 ps (hand-off) and +2082.9 ps (read-out); at the coincident edges the hand-off would miss hold by up to 8.6 ps at FF, which its multicycle and the handoff_phase assertion cover |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist, with or without SDF | 1.1 RTL (`358c11c`) PASS, 11 of 11 cases; 1.0: finished top's routed netlist, zero delay: 11 of 11 PASS; with SDF: SS 8 of 10 and FF 6 of 8 cases run pass, reset_after and zeros_reset_after FAIL at both (`runs/release_1.0.rst`) |
| `scripts/timing/reset_lead.tcl` | the window after a clk_smp edge at the pins in which an rst_n fall may be taken on either of two edges, against the specified 0 to 0.3 ns, that only the second retiming register reads the first, and the first one's settle time, at SS and FF (run by `run_flat.sh`) | 1.1 top FAIL: window -69.0 to 126.6 ps at SS and -15.6 to 109.3 ps at FF; the first register has 604.5 ps to settle at SS and only smp_run_n reads it |
| `scripts/reset/run.sh` | reset sweep at the top: rst_n falls over one clk_smp period, short pulses and resets in a burst, checking the stop edge, last pulses, coef_valid, edge 0 and, on the RTL, that no memory is enabled on edge 0; a pulse under 0.3 ns may instead be ignored with every divided clock edge in place; on the RTL or a routed netlist with SDF | 1.1 RTL (`358c11c`) PASS (250 of 250); 1.1 top (fourth build) with SDF PASS at SS and FF (246 of 246 each) |
| `scripts/handoff/coef_nets.tcl` | every coefficient pin traced back to its registers, with cells, routed length and whether the route leaves the south strip | 1.1 top FAIL: 71 of 73 in the strip, coef_data[6] and [45] routed up to 50.2 um in the east margin; 1.0 rebuild's first route FAIL (71 pins) |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

Rows that name the 1.1 top are from its fourth build (flow of `c1b25bc`, finish after both ECO rounds and the
crossing step, `runs/release_1.1.rst`);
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
| `make signoff` | every level from a clean checkout to GDS (lane, its views, the top from the 1.1 sources with its two ECO rounds and finish), the hand-off views and `signoff run` on the lane and on the top, with the lane's run beside the top's route and the own checks (four at a time, the reset sweep with SDF at SS and FF among them) beside the top's run; 4 hours 27 minutes on the project machine for 1.0, not yet run whole for 1.1 |
| `make eco-tree` | the 1.1 sources in `build/eco/tree` (the top's flow stages and `function-cal` call it) |
| `make -f flow/flow.mk eco-synth`, `eco-apply`, `eco-final` | the functional ECO on the finished 1.0 top, outside the build; it runs at `e83c83b` |
| `make -f flow/flow.mk cal-eco` | the top's ECO rounds on the routed database (`ELORN_ECO_ROUNDS`, 2; about 50 minutes each on 8 threads with their finish and find sessions, most of it a detailed route of the whole top) and the crossing step (about 35 minutes when it has nets to route), a prerequisite of `cal-final` |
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
- Release 1.1 is not signed off. On its fourth build sign-off fails only on one slew pin, wire7456/A at 0.350 ns
  (limit 0.32 ns): net7456 runs from a BUFx12f north of lane 6 to the south strip with 126 um of M7 and 60 um of M6,
  where no repeater fits. Three fixes were tried on this build: the rounds' repeater rule found no point, the
  crossing step that reroutes such nets on M7 took two others under the limit but this one was already there, and
  an SLVT driver in place took it only to 0.338 ns. The own checks miss skew within clk_qtr, clk_half and tclk,
  the reset window and the coefficient net trace (`signoff/pending`).
- The east lanes' clk_qtr comes about 35 ps after the west lanes' and 48 ps after their own clk_smp on the fourth
  build, which also costs 33.2 ps of shift-mode hold inside lane 7 in flat timing. The band moved in the first ECO
  round with the trunk wires unchanged and was not traced further; the ECO's lane trim only delays a clk_qtr that
  leads.
- The memory clock pins hang one buffer below a clk_half leaf and come latest in clk_half (598.0 ps against 410.7
  ps for the earliest register at SS), so skew within clk_half and tclk stays over 100 ps.
- The reset window: on the fourth build the path from the rst_n pin through two wire buffers to the synchronizer's
  clear takes 383 ps at SS, and a fall up to 69 ps before an edge may be taken on the next one.
- In shift mode OpenSTA passes no rising tclk edge through a lane clock gate while scan_en is held at 1, so the flat
  shift-mode timing does not check the 32,056 registers behind those gates (`signoff/pending` shift-gated-timing).
- Release 1.0: mode-change cases reset_after and zeros_reset_after with SDF fail at SS and FF on the finished top of the release
  build. Their rst_n falls 0.19 ns before a clk_smp edge, and the fall reaches the divider registers through the
  reset synchronizer's clear 757.6 ps after the pin at SS (472.0 ps at FF), so clk_half, clk_qtr and clk_half_out
  rise once more on that edge, where the interface specification has them stopped. Release 1.1 retimes the reset
  before the divider (design review F12); its mode cases with SDF have not run (`signoff/pending` mode_change).
- Cell counts are over the plan: 31,128 per lane at K = 5 (the nearest K to 24,000) and 49,882 in the routed 1.1
  top, where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure (150.72 mW on the workload at TT) adds the memories' own Liberty power to the locked
  per-macro figures, so it may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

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

The picture shows the release 1.1 top built from its sources and flow at `d58823c` (finish after both ECO rounds and
the clock sink step), drawn by `scripts/layout_picture.sh` from its finished database. The routed lane is in
`runs/elorn_lane_final.png`.

## Status

Release 1.0 (`3545541`) is signed off at both levels. Release 1.1 is not signed off: the lane passes, and the top misses
hold at FF at the P macro inputs. The figures of this section and of the table are those of the build of `d58823c` (`runs/release_1.1.rst`, Third build): the lane of `e83c83b` (the 1.0
lane, rebuilt identically) and the top built from the 1.1 sources with both ECO rounds and the clock sink step, as
`make signoff` builds it.

- Lane: `signoff run signoff/elorn_lane.toml -j 4` ends **SIGNOFF PASS** (29 checks) at `be8e62c`, whose lane files are
  those of every later commit.
- Top: `signoff run signoff/elorn_cal.toml -j 8 --record` (`build/signoff/elorn_cal`) ends SIGNOFF FAIL with 28
  checks passed. `slack` fails on hold at FF, by 21.3 ps in the functional mode (32 endpoints) and by 47.7 ps in shift
  mode (72 endpoints), all at P macro inputs behind one slow ECO clock net (Open items). `electrical` failed only on
  the pending row of the old slew misses, under which nothing fails now, and the row is removed. Every other check
  passes, among them `drc`, `lvs`, `gatesim` (24 of 24), `rtl`, `equiv`, `mutants`, `crossings`, `clocks`, `ir`,
  `power`, `routing`, `levels` and `rebuilt`.
- Own checks on that top: the path report and flat timing fail on the same hold misses; skew fails within clk_half (242.4 ps at SS), within tclk (353.4 ps) and within clk_smp at SS (106.4 ps), with the P macro 3 clock pin latest; the coefficient net trace fails on two nets; the four-state check of the routed netlist fails on a fault of the F18 mend in the first snapshot after a restart (Open items); the scan shift (18 chains), the floorplan, the targets and the reset window pass. The reset sweep with SDF passes 246 of 246 cases at SS and at FF.
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `644c4c9` in 1,171 s and on `3284caf` in 1,278 s;
  the later commits change only records and documents.

| Target | Limit | Measured (release 1.1, d58823c) | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +54.4 ps (clk_smp), TNS 0 | lane sign-off `slack` | met |
| Hold at FF, lane | WNS >= 0 | +15.9 ps | lane sign-off `slack` | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | func +52.7 ps (u_apb_bridge.snap_word[80]), shift +83.9 ps (tap_residual_q[0]), TNS 0; flat with the routed lanes +52.7 and +90.4 ps | top sign-off `slack`, `run_flat.sh`, `path_report.tcl` | met |
| Hold at SS and FF, top | WNS >= 0 | func -21.3 ps at FF (divided_open into P macro 3 ce_in, 32 endpoints), shift -47.7 ps at FF (win_mem[2] into P macro 2 ce_in, 72 endpoints); at SS +40.2 ps | top sign-off `slack`, `run_flat.sh` | missed |
| Coefficient port | 0.9 ns / 80 ps | setup +554.5 ps at SS (coef_valid), hold +93.7 ps at FF (coef_data[4]) | `path_report.tcl` | met |
| Insertion delay at lane registers | clk_smp 600 ps, divided 715 ps | at SS at most 488.4 ps (clk_qtr) and 484.3 ps (clk_smp) at any lane register | `lane_clocks.tcl` | met |
| Skew within a domain | 100 ps | clk_smp 106.4 ps at SS and 93.4 ps at FF, clk_qtr 74.0 and 71.8 ps (`lane_clocks.tcl`); clk_half 242.4 and 208.9 ps, pclk 57.2 and 47.4 ps (func), tclk 353.4 ps at SS (shift) (`domain_skew.tcl`); all with the routed lanes and 5% OCV | `run_flat.sh` | missed (clk_smp at SS, clk_half, tclk) |
| SLVT share | at most 28% of cells | 4.5% of the top's cells | `scripts/check_targets.tcl` | met |
| Lane utilization and outline | 58%, short side south | 59.6% placed, 61.56 x 125.82 um (die 7,745.5 um2) | `scripts/check_floorplan.tcl`, lane sign-off `placement` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um, channels 8.62 to 8.66 um, utilization 60.1% | `scripts/check_floorplan.tcl` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane: no net above M6; top: M1 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, shared out as 1% lane and 2% top | lane 0.376% (VDD); top 0.74% (VDD) and 0.75% (VSS) against its 2% | sign-off `ir` | met |
| DRC and LVS | no class of error beyond a stock block's | lane 0 violations, LVS clean; top LVS clean (7 of 7 items), DRC 0 violations (3 of 3 items) | sign-off `drc`, `lvs` | met |
| Slew, capacitance | Liberty and SDC limits (320 ps data), clock pins 60 ps at TT | no pin over its limit (`electrical`), every clock pin within 60 ps at TT (`clocks`) | sign-off `electrical`, `clocks` | met |
| Reset window and settle | fall on an edge taken on it; first retiming register read only by the second | window 0.3 to 190.0 ps at SS and 16.9 to 137.0 ps at FF against 0 to 300 ps; the first register has 639.9 ps to settle at SS | `reset_lead.tcl` | met |
| Coefficient nets | register to pin in the south strip | 71 of 73; coef_data[6] and [45] have every cell in the strip, but their wires rise to 45.6 and 50.2 um in the east margin | `scripts/handoff/coef_nets.tcl` | missed |
| Cell counts | at most 1.5 times the locked plan (48,000 per lane, 36,000 in the top), buffers and ties aside | lane 28,804 of 72,000 (31,170 synthesized, 31,128 placed); top 50,429 placed (sign-off `size` PASS) | sign-off `size`, `placement` | met |
| Pass length | 512 K^3 clk_half cycles | 39,880 at K = 5 (319.0 K^3) | bench `workload`, `bench_pass_cycles` | met |
| Bench, RTL | every run passes | top 12 of 12 (reset_window: 280 window writes, 567 window reads and 28 snapshot pulses; 170 reads and 14 snapshot reads fail on the sources before the F18 mend), lane 5 of 5 | sign-off `bench` | met |
| Mutants | 85% of the whole draw and 70% of the control draw | top 29 of 30 and 18 of 20 (survivors 21, 107 and 110 in `signoff/pending`) | `signoff run --only mutants` | met |
| Coverage | 90% of lines and branches | top 97.97% and 95.37% | `signoff run --only coverage` | met |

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
  snapshot change only with a transfer, or in handshake_clear (40 to 47 clk_smp cycles into the restart) while
  READY, returned from pclk through a synchronizer, is low, because the APB side takes them until READY has fallen
  there. The bench run reset_window fails 170 of 567 cut window reads and 14 snapshot reads before the mend and
  passes all after it.
- rst_n pulse width. The interface specification now asks for 0.3 ns at the pin: such a pulse is always caught,
  and a shorter one is either caught or ignored with every divided clock edge in place, which the reset sweep
  checks.
- Coefficient port (F13). Block control reads a last-word register of its own, and the placement hook moves the
  port's output gates beside their registers, so the 1.0 detour north of the lane row is gone.
- Path report (F14) and skew within clk_half, pclk and tclk (F17) are measured one corner per session.
- ECO on the routed top. A slew repeater takes only the loads on the far side of a net and stands at the free point
  that splits the path most evenly, in the margins around the lane row too, and a last step moves register clock
  pins that repair left far from their leaf buffer (`flow/scripts/elorn_cal_eco.tcl`, `elorn_cal_eco_sinks.tcl`).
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
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift | RTL PASS both (1.1 sources too), with a window write and read after reset and after shift; 1.1 top routed netlist FAIL (STATUS bits 2 to 0 unknown at the first read with READY high after reset, pready and pslverr unknown during the window access after shift, `signoff/pending`); lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`), skew within clk_half, pclk and tclk (`domain_skew.tcl`) and the reset window (`reset_lead.tcl`), one corner per session | 1.1 top: flat timing FAIL (hold at FF -21.3 ps func, -47.7 ps shift, at P macro inputs; setup +52.7 ps func and +90.4 ps shift at SS); `lane_clocks.tcl` FAIL (clk_smp 106.4 ps at SS, 93.4 ps at FF); `domain_skew.tcl` FAIL (clk_half 242.4 ps at SS, tclk 353.4 ps); `reset_lead.tcl` PASS |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them; each corner in a session of its own, failing on a negative slack | 1.1 top FAIL on the same hold misses (PATH REPORT FAIL: 2); coefficient port +554.5 ps setup at SS and +93.7 ps hold at FF |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | 1.1 top PASS (utilization 60.1%); lane PASS (59.6%) |
| `scripts/check_targets.tcl` | SLVT share of the block | 1.1 top PASS |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | PASS (`runs/crossings.rst`): worst hold at FF at the selected edges +991.4 ps (hand-off) and +2082.9 ps (read-out); at the coincident edges the hand-off would miss hold by up to 8.6 ps at FF, which its multicycle and the handoff_phase assertion cover |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist, with or without SDF | 1.1 RTL (`24d5ada`) PASS, 11 of 11 cases; 1.0: finished top's routed netlist, zero delay: 11 of 11 PASS; with SDF: SS 8 of 10 and FF 6 of 8 cases run pass, reset_after and zeros_reset_after FAIL at both (`runs/release_1.0.rst`) |
| `scripts/timing/reset_lead.tcl` | the window after a clk_smp edge at the pins in which an rst_n fall may be taken on either of two edges, against the specified 0 to 0.3 ns, that only the second retiming register reads the first, and the first one's settle time, at SS and FF (run by `run_flat.sh`) | 1.1 top PASS: window 0.3 to 190.0 ps at SS and 16.9 to 137.0 ps at FF; the first register has 639.9 ps to settle at SS; the readers part fails on a copy with an extra reader |
| `scripts/reset/run.sh` | reset sweep at the top: rst_n falls over one clk_smp period, short pulses and resets in a burst, checking the stop edge, last pulses, coef_valid, edge 0 and, on the RTL, that no memory is enabled on edge 0; a pulse under 0.3 ns may instead be ignored with every divided clock edge in place; on the RTL or a routed netlist with SDF | 1.1 RTL PASS (250 of 250), sources before the F15 mend FAIL (0 of 250); 1.1 top (`d58823c`) with SDF PASS at SS and FF (246 of 246 each; the 20 pulses of 30 ps are ignored at both corners) |
| `scripts/handoff/coef_nets.tcl` | every coefficient pin traced back to its registers, with cells, routed length and whether the route leaves the south strip | 1.1 top FAIL: 71 of 73 in the strip, coef_data[6] and [45] routed up to 50.2 um in the east margin; 1.0 rebuild's first route FAIL (71 pins) |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

Rows that name the 1.1 top are from its build at `d58823c` (finish after both ECO rounds and the clock sink step,
`runs/release_1.1.rst`);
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
| `make -f flow/flow.mk cal-eco` | the top's ECO rounds on the routed database (`ELORN_ECO_ROUNDS`, 2; about 35 to 41 minutes each on 8 threads, most of it a detailed route of the whole top) and the clock sink step after them (about 40 minutes), a prerequisite of `cal-final` |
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
- Release 1.1 is not signed off. On its top (`d58823c`, both ECO rounds and the clock sink step) sign-off misses
  only hold at FF at the P macro inputs: -21.3 ps in the functional mode (32 endpoints) and -47.7 ps in shift mode
  (72 endpoints). The first ECO round's clock step put one BUFx16f at the west-most of four P-macro clock pins, and
  its net reaches the far pins with 130 ps of wire delay and 0.29 to 0.30 ns of slew, so hold there rides on a slow
  clock wire, and no hold check follows the last reroute of the data nets. The next layout needs a clock buffer per
  macro pair beside its pins and a last find-and-repair round after the last route (`signoff/pending`). The slew
  misses of the `810b956` top and the register clock leaves over 60 ps are gone.
- A fault of the F18 mend, found by the four-state check of the routed netlist and traced with probes: handshake_clear
  clears the snapshot toggle only 16 clk_smp cycles before func_alive rises, and the first snapshot then starts
  before the APB side's acknowledge has followed the cleared toggle. The functional side can take a stale
  acknowledge as the answer to its first snapshot and change snap_word while the APB side takes it, and in the gate
  models snap_busy, snap_toggle and snap_word go unknown. The first snapshot must wait for the acknowledge of the
  cleared toggle, or the clear must come early enough for that round trip. The RTL bench, two-state, does not show
  it (`signoff/pending` xcheck-elorn_cal-netlist). The shift-mode unknowns of the same check were not traced.
- A weakness found by reasoning and not mended: the interface lets pclk stop between transfers. If it stays stopped
  through a whole rst_n pulse and the following 68 clk_smp cycles, the APB side never sees READY low, so it does not
  send the configuration again, and the functional side runs on its reset values while the APB registers show the
  programmed ones. Nothing in the bench stops pclk across a reset.
- In shift mode OpenSTA passes no rising tclk edge through a lane clock gate while scan_en is held at 1, so the flat
  shift-mode timing does not check the 32,056 registers behind those gates (`signoff/pending` shift-gated-timing).
- Release 1.0: mode-change cases reset_after and zeros_reset_after with SDF fail at SS and FF on the finished top of the release
  build. Their rst_n falls 0.19 ns before a clk_smp edge, and the fall reaches the divider registers through the
  reset synchronizer's clear 757.6 ps after the pin at SS (472.0 ps at FF), so clk_half, clk_qtr and clk_half_out
  rise once more on that edge, where the interface specification has them stopped. Release 1.1 retimes the reset
  before the divider (design review F12); its mode cases with SDF have not run (`signoff/pending` mode_change).
- Cell counts are over the plan: 31,128 per lane at K = 5 (the nearest K to 24,000) and 50,429 in the routed 1.1
  top, where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure (150.72 mW on the workload at TT) adds the memories' own Liberty power to the locked
  per-macro figures, so it may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

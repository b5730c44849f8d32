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

The picture shows the routed top of the sixth rebuild after its second ECO round (`runs/elorn_rebuild_6.rst`), drawn by
`scripts/layout_picture.sh` from its finished database. The routed lane is in `runs/elorn_lane_final.png`.

## Status

Release 1.0 (`3545541`) is signed off at both levels, and the figures of this section and of the table are its.
Release 1.1, a functional ECO on that top, is in progress and not signed off (Release 1.1 below, Open items).

Both levels of release 1.0 are signed off. `make signoff` on a clean clone of `3545541` rebuilt the lane and the top from their
committed files to GDS, ECO rounds included, in 4 hours 27 minutes (16,005 s, 8 flow threads), and both of its
sign-off runs end **SIGNOFF PASS**: the lane with 29 checks passed, the top with 31, its `record` check passing
against `runs/signoff.csv`. The release runs (`signoff run --release`) on the same build pass at both levels too
(`runs/release_1.0.rst`). Every own check in `make signoff` passes except the routed lane netlist's four-state run,
whose unknowns come from the gate models' pessimism and which stands in `signoff/pending`, so `make signoff` exits
with that one miss. The mode-change bench, which runs outside `make signoff` for hours, fails two cases with SDF
(Open items).

- The build is the sixth rebuild's design (`runs/elorn_rebuild_6.rst`): the lane of the fifth rebuild and the top
  with the tree, trunk and ECO changes of `8f70c81` to `e903dce`, finished by two ECO rounds on the routed top.
  `3545541` has the build inputs of `ec97596`, where that top was first signed off on the earlier machine, and the
  clean build gave the same figures: the committed views of both levels equal the rebuilt ones byte for byte
  (sign-off `rebuilt`), and the second ECO round placed the same buffers.
- Top timing at SS, TT and FF in both modes: setup +76.5 ps (func) and +133.1 ps (shift) at SS, hold +13.6 ps (func)
  and +4.5 ps (shift) at FF, no slew pin over its limit, port skew 18.2 ps (clk_smp) and 22.5 ps (clk_half).
- Clock targets at the lane registers (`lane_clocks.tcl`) and flat timing with the routed lanes in both modes are
  met at SS and FF.
- The mode-change bench passes on the finished top's routed netlist in all eleven zero-delay cases. With SDF at SS
  and FF every case run passes except reset_after and zeros_reset_after, whose rst_n fall 0.19 ns before a clk_smp
  edge is taken one edge late (Open items).
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `3545541` in 1,050 s, on `41b8af3` in 992 s, on
  `5904468` in 1,180 s and, with the 1.1 function checks added, on `0936cb5` in 2,393 s and on `897934a` in
  1,938 s (on a loaded machine); later commits change only records and documents.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +54.4 ps (clk_smp), TNS 0 | lane sign-off `slack` (`make signoff`) | met |
| Hold at FF, lane | WNS >= 0 | +15.9 ps | lane sign-off `slack` (`make signoff`) | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | +76.5 ps (func), +133.1 ps (shift); flat with the routed lanes passes at SS | top sign-off `slack` (`make signoff`), `scripts/timing/run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | func: +19.4 ps at SS, +13.6 ps at FF; shift: +19.4 ps at SS, +4.5 ps at FF (pwdata[23] into u_apb.win_wdata_hi[23]); flat with the routed lanes passes | top sign-off `slack` (`make signoff`), `run_flat.sh` | met |
| Tap bus, coefficient port, APB | 450/40 ps, 0.9 ns/80 ps, 4 ns | functional mode, worst setup at SS / worst hold at FF: taps +208.1 / +55.2 ps or more, coefficient port +156.3 / +26.3 ps, APB inputs +4,520.6 / +61.1 ps; shift mode: worst APB input hold +4.5 ps at FF | top sign-off `slack` (`make signoff`), `doc/handoff.rst` | met |
| Port skew at the port registers | 50 ps (clk_smp), 100 ps (clk_half) | 18.2 ps and 22.5 ps at SS | top sign-off `clocks` (`make signoff`) | met |
| Skew within a domain | 100 ps | top with the routed lanes, 5% OCV: clk_smp 95.1 ps at SS and 78.8 ps at FF, clk_qtr 85.9 and 72.2 ps; lane met in its sign-off | `lane_clocks.tcl` (`runs/elorn_rebuild_6_lane_clocks_*.txt`) | met |
| Skew between clk_smp and the divided clocks at lane registers | 100 ps | at most 93.7 ps at SS and 65.8 ps at FF, either direction | `lane_clocks.tcl` | met |
| Insertion at lane registers | 600 ps clk_smp, 715 ps divided | late max at SS: clk_smp 466.8 to 479.6 ps, clk_qtr 461.1 to 488.7 ps | `lane_clocks.tcl` | met |
| SLVT share | at most 28% of cells | lane 8.6%, top 5.0% of its own cells, 8.0% over the whole design | `scripts/check_targets.tcl` | met |
| Lane utilization, short side south | 58% | 57.8% at the floorplan, 59.6% routed, core 60.48 x 123.66 um, die 7,745.5 um2 | `scripts/check_floorplan.tcl` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um (123,492.6 um2), channels 8.62 to 8.66 um | `scripts/check_floorplan.tcl` | met |
| Die area goal | lane at most 7,750 um2, top at most 124,000 um2 | lane 7,745.5 um2, top 123,492.6 um2 | sign-off `goals` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, split 1.0% lane and 2.0% top | lane VDD 0.38% (2.63 mV), VSS 0.37% (2.62 mV); top VDD 0.68% (4.78 mV), VSS 0.99% (6.95 mV) | sign-off `ir` | met |
| DRC, LVS | no class beyond a stock block's | lane and top pass `drc` (258 rules run on the top) and `lvs` 7 of 7 (metal traced to the cell pins, no device extraction in the kit) | sign-off `drc`, `lvs` (`make signoff`) | met |
| Slew, capacitance | Liberty and 320 ps data, 60 ps clock | lane met; top: no pin over at SS, TT or FF in either mode, clock pins at most 52.6 ps at TT | top sign-off `electrical`, `clocks` (`make signoff`) | met |
| Cells | about 24,000 per lane, 18,000 top | lane 31,128 routed; top 49,474 routed (6,615.6 um2 of its own cells) | sign-off `size`, `scripts/check_targets.tcl` | over the plan, within the ceilings |
| Pass length | 512 K^3 clk_half cycles (64,000 at K = 5) | 39,880 (319 K^3) | bench `test=workload` | met |
| Bench, both levels | every run passes | RTL: lane 5 of 5, top 11 of 11; synthesized and routed netlists of both levels: every run passes from three random register starts and all ones | CI, sign-off `gatesim` | met |
| Mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20, top 30 of 30 and 20 of 20 | `runs/mutants.rst` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.5% and 94.0% | CI, `runs/coverage.rst` | met |
| Four-state check after reset | no unknown control output | RTL of both levels and the routed top netlist pass; the routed lane netlist shows bank_data unknown from gate-model pessimism | `scripts/xcheck/run.sh` | open on the lane netlist |
| Scan chains | every chain shifts | lane 2 of 2; top 18 of 18, with 100 ps of flop output delay in the simulation models | `scripts/scan/run.sh` | met |

## Release 1.1 (in progress)

Release 1.1 is a functional ECO on the signed-off 1.0 top, with the lane unchanged. It is not signed off yet: the
ECO stage has not run to a finished database on the release build, and no sign-off run of `signoff/elorn_cal_eco.toml`
has been made (Open items). What stands so far:

- The frozen design stays as released. The 1.1 RTL and bench changes are `eco/elorn_cal_1.1.patch`, which
  `eco/tree.sh` applies to a copy in `build/eco/tree`, and `signoff/elorn_cal_eco.toml` judges that copy with the
  same locked limits, a frozen table (`signoff/elorn_cal_eco_frozen.toml`, written by the ECO stage) and targets of
  its own. `make signoff` builds the 1.0 top from the frozen sources of this tree, which are those of `3545541`, and
  then runs the ECO (`make eco-final`). Release 1.0 stays buildable by checking out `3545541` and running its
  `make signoff`.
- Divider stop at reset (design review F12). Two clk_smp registers retime the reset synchronizer's output before
  the divider or any clk_smp control register sees it, and the divider finishes a clk_qtr pulse that has just
  begun, so clk_half, clk_qtr and clk_half_out stop on one stated edge with full-width last pulses, and edge 0 is now
  the fifth clk_smp edge after rst_n rises (*Elorn-CAL interface*, Stop at reset).
- Coefficient port (F13). Block control reads a last-word register of its own, loaded with the port's output
  registers and placed beside block control, and the port's 71 output gates move beside their registers, so the
  detour north of the lane row goes.
- Function of the 1.1 RTL (`signoff run signoff/elorn_cal_eco.toml --only lock,design,bench,mutants,coverage -j 3`):
  bench 11 of 11 runs pass, coverage 97.43% of lines and 94.02% of branches, mutants 30 of 30 and 19 of 20 in
  control logic. 1.0's RTL reads 97.47% and 94.00% on the same machine, and 20 of 20. The survivor cuts clk_qtr's
  last high phase, which no port shows without delays; the reset sweep catches it (`signoff/pending`,
  function_1_1). CI runs these checks on the 1.1 sources too (`make function-eco`).
- Reset sweep (`scripts/reset/run.sh`): 250 of 250 cases pass on the 1.1 RTL, 0 of 250 on the 1.0 RTL.
- The ECO stage was tried on the first detailed route of the 1.0 rebuild (before its ECO rounds): 641 cells added,
  329 removed, the 71 port gates moved and nothing else, 626 hold buffers at the pins for FF, and the 806 changed
  nets routed to 0 violations. It has not run on the finished 1.0 top (`runs/release_1.1.rst`).
- Path report (design review F14): `scripts/timing/path_report.tcl` now times each corner in a session of its own
  and fails on a negative slack (`runs/release_1.1.rst`).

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
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it, with 100 ps of output delay on every flop in the simulation models | lane PASS (2 chains); top PASS (18 chains, 4,947 tclk cycles, 562 s) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift | RTL PASS both; top routed PASS; lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`) | PASS: the four flat sessions and `lane_clocks.tcl` at SS and FF |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them; from release 1.1 each corner in a session of its own, failing on a negative slack | 1.0 make signoff: lane PASS, top PASS, but it timed both corners in one session and judged only the structure (design review F14); new script on the rebuild: lane PASS, finished 1.0 top PASS with the coefficient port at +156.3 ps setup (SS) and +26.3 ps hold (FF) as sign-off reads them, 4_cts FAIL (three real pre-route misses); reports in `runs/` |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | lane PASS, top PASS |
| `scripts/check_targets.tcl` | SLVT share of the block | PASS (8.0% of the design, 5.0% of the top's cells) |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | PASS (`runs/crossings.rst`): worst hold at FF at the selected edges +991.4 ps (hand-off) and +2082.9 ps (read-out); at the coincident edges the hand-off would miss hold by up to 8.6 ps at FF, which its multicycle and the handoff_phase assertion cover |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist, with or without SDF | RTL PASS, 11 of 11 cases; finished top's routed netlist, zero delay: 11 of 11 PASS; with SDF: SS 8 of 10 and FF 6 of 8 cases run pass, reset_after and zeros_reset_after FAIL at both (`runs/release_1.0.rst`) |
| `scripts/timing/reset_lead.tcl` | from release 1.1, the window after a clk_smp edge at the pins in which an rst_n fall may be taken on either of two edges, against the specified 0 to 0.3 ns, at SS and FF (run by `run_flat.sh`) | not run yet on a 1.1 top; in 1.0 it reported the fall reaching the dividers 757.6 ps after the pin at SS and 472.0 ps at FF |
| `scripts/reset/run.sh` | reset sweep at the top: rst_n falls over one clk_smp period, short pulses and resets in a burst, checking the stop edge, last pulses, coef_valid and edge 0, on the RTL or a routed netlist with SDF | 1.1 RTL PASS (250 of 250); 1.0 RTL FAIL (0 of 250); SDF not run yet |
| `scripts/handoff/coef_nets.tcl` | every coefficient pin traced back to its registers, with cells, routed length and whether the route leaves the south strip | 1.0 rebuild's first route FAIL (71 pins leave the strip); not run yet on a 1.1 top |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

The results are those of the own checks in `make signoff` on a clean clone of `3545541`, and of the mode runs named
in `runs/release_1.0.rst`.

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
| `make signoff` | every level from a clean checkout to GDS (lane, its views, top route, the top's two ECO rounds, finish, then the 1.1 ECO), the hand-off views and `signoff run` on the lane and on the 1.1 top (`signoff/elorn_cal_eco.toml`), with the lane's run beside the top's route and the own checks (four at a time) beside the top's run; 4 hours 27 minutes on the project machine for 1.0, not yet run with the ECO |
| `make eco-tree`, `make -f flow/flow.mk eco-synth`, `eco-apply`, `eco-final` | the 1.1 sources in `build/eco/tree`, their synthesis, the ECO stage on the finished 1.0 top and the finish of flow variant eco |
| `make function-eco` | `signoff run --only lock,design,bench,mutants,coverage` on the 1.1 sources (part of `make test`) |
| `make -f flow/flow.mk cal-eco` | the top's ECO rounds on the routed database (`ELORN_ECO_ROUNDS`, 2; about 35 minutes each on 8 threads, most of it a detailed route of the whole top), a prerequisite of `cal-final` |
| `make -f flow/flow.mk cal-slack SLACK_STAGE=5_route SLACK_MODE=shift SLACK_CORNER=fast` | worst slack per clock of a top stage, one mode and one corner per session |
| `make views` | the hand-off views of both levels into `build/views` (the top's Liberty of both modes at SS, TT and FF, one session each, its abstract, SDC, netlist, SPEF and GDS, and the lane's views); the small text views are committed under `views/` |
| `make handoff-outline` | outline, macros, blockages and pin groups of the finished top for `doc/handoff.rst` |
| `make cases` | regenerates the bench cases from the model and fails if they differ from the committed ones |

`make test` runs the model's self-test, the FP32 unit test, the four-state check on RTL, `signoff run --only
lock,design,bench,mutants,coverage` at both levels and on the 1.1 sources, the lane's flow through global placement with its constraint and
supply checks, the scan shift through the lane's two chains, `signoff run --early` at both levels and the floorplan
check.

## Open items

- The routed lane netlist's four-state run shows bank_data unknown after reset from the gate models' pessimism
  where a register's output reconverges on its own next state (`signoff/pending`). The RTL run passes, and no
  design change is made to suit a simulator.
- Release 1.1 is not signed off: its ECO stage has not run on the finished 1.0 top, so there is no 1.1 database,
  sign-off run, coefficient net list, port margin or SDF run yet (`signoff/pending` release_1_1). On its RTL one
  control mutant survives the top bench and one new line is not covered (`signoff/pending` function_1_1). The ECO
  buys back the coefficient port's hold with 626 buffers at the pins; an earlier tap of clk_half_out is the
  alternative to try.
- Release 1.0: mode-change cases reset_after and zeros_reset_after with SDF fail at SS and FF on the finished top of the release
  build. Their rst_n falls 0.19 ns before a clk_smp edge, and the fall reaches the divider registers through the
  reset synchronizer's clear 757.6 ps after the pin at SS (472.0 ps at FF), so clk_half, clk_qtr and clk_half_out
  rise once more on that edge, where the interface specification has them stopped. A fall inside the dividers' setup and hold window could
  also leave one metastable, which the simulator does not model. Release 1.1 retimes the reset before the divider
  (design review F12, `signoff/pending` mode_change); its SDF runs are still to do. The alternate case did not run with SDF at either corner, nor zeros_reset_before and
  zeros_reset_low at FF, since one case takes 1.5 to 2.2 hours there.
- Cell counts are over the plan: 31,128 per lane at K = 5 (the nearest K to 24,000) and 49,474 in the routed top,
  where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure (150.73 mW on the workload at TT) adds the memories' own Liberty power to the locked
  per-macro figures, so it may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

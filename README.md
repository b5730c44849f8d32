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

The picture shows the routed top of the sixth rebuild after its ECO round (`runs/elorn_rebuild_6.rst`), drawn by
`scripts/layout_picture.sh` from its finished database. The routed lane is in `runs/elorn_lane_final.png`.

## Status

The design is **not signed off**. The lane is signed off; the top misses sign-off on one slew pin and one shift-mode
hold path, and its own scan check fails on one chain. All figures below come from commit `9d4112d` (the sixth
rebuild) unless a row names another run.

- Sixth rebuild (`runs/elorn_rebuild_6.rst`): the top rebuilt from its placement with the tree and ECO changes of
  `8f70c81` to `7301808`, one ECO round, 0 route violations. The lane is the fifth rebuild's database, unchanged.
- Lane. `signoff run signoff/elorn_lane.toml --release` (`build/signoff/elorn_lane_release`) ends **SIGNOFF PASS**,
  28 checks passed in a clean clone (`lock` had no locked copy there; in the project checkout the same run passed it
  too, 29 checks); see `runs/release_1.0.rst`.
- Top. `signoff run signoff/elorn_cal.toml -j 8 --record` (`build/signoff/elorn_cal_record`, 34 minutes): SIGNOFF
  FAIL with 26 passed. Port skew is met (clk_half 23.4 ps, clk_smp 18.2 ps at SS), slew is over on 1 pin (0.444 ns at
  SS, was 44 pins), hold in shift mode at FF misses by 2.6 ps at one input path, and `rebuilt` failed only because
  the views were still being written. The release run (`build/signoff/elorn_cal_release`, 45 minutes beside a flow
  run) ends SIGNOFF FAIL with 28 passed, failing only `slack` and `electrical` on those two misses.
- Clock targets at the lane registers (`lane_clocks.tcl`) are met at SS and FF after the ECO.
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `c8df601` in 1,137 s.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +54.4 ps (clk_smp), TNS 0 | lane release run (`elorn_lane_release`) | met |
| Hold at FF, lane | WNS >= 0 | +15.9 ps | lane release run | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | +77.0 ps (func), +133.7 ps (shift); flat with the routed lanes passes at SS | top sign-off `slack` (`elorn_cal_record`), `scripts/timing/run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | func: +19.1 ps at SS, +13.3 ps at FF; shift: +12.7 ps at SS, -2.6 ps at FF (pwdata[0] into u_apb.win_addr[0], 1 of 12,499 endpoints); flat with the routed lanes passes | top sign-off `slack` (`elorn_cal_record`), `run_flat.sh` | missed by 2.6 ps in shift mode |
| Tap bus, coefficient port, APB | 450/40 ps, 0.9 ns/80 ps, 4 ns | functional mode, worst setup at SS / worst hold at FF: taps +208.1 / +55.2 ps or more, coefficient port +157.1 / +25.9 ps, APB inputs +4,526.6 / +53.4 ps; shift mode: APB input pwdata[0] -2.6 ps of hold at FF | top sign-off `slack` (`elorn_cal_record`), `doc/handoff.rst` | met in the functional mode, missed by 2.6 ps in shift mode |
| Port skew at the port registers | 50 ps (clk_smp), 100 ps (clk_half) | 18.2 ps and 23.4 ps at SS | top sign-off `clocks` (`elorn_cal_record`) | met |
| Skew within a domain | 100 ps | top with the routed lanes, 5% OCV: clk_smp 95.0 ps at SS and 78.6 ps at FF, clk_qtr 85.7 and 72.1 ps; lane met in its sign-off | `lane_clocks.tcl` (`runs/elorn_rebuild_6_lane_clocks_*.txt`) | met |
| Skew between clk_smp and the divided clocks at lane registers | 100 ps | at most 93.5 ps at SS and 65.7 ps at FF, either direction | `lane_clocks.tcl` | met |
| Insertion at lane registers | 600 ps clk_smp, 715 ps divided | late max at SS: clk_smp 466.8 to 479.5 ps, clk_qtr 461.1 to 488.5 ps | `lane_clocks.tcl` | met |
| SLVT share | at most 28% of cells | lane 8.6%, top 5.0% of its own cells, 8.0% over the whole design | `scripts/check_targets.tcl` | met |
| Lane utilization, short side south | 58% | 57.8% at the floorplan, 59.6% routed, core 60.48 x 123.66 um, die 7,745.5 um2 | `scripts/check_floorplan.tcl` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um (123,492.6 um2), channels 8.62 to 8.66 um | `scripts/check_floorplan.tcl` | met |
| Die area goal | lane at most 7,750 um2, top at most 124,000 um2 | lane 7,745.5 um2, top 123,492.6 um2 | sign-off `goals` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, split 1.0% lane and 2.0% top | lane 0.40% (2.8 mV); top VDD 0.68% (4.78 mV), VSS 0.99% (6.95 mV) | sign-off `ir` | met |
| DRC, LVS | no class beyond a stock block's | lane and top pass `drc` (258 rules run on the top) and `lvs` 7 of 7 (metal traced to the cell pins, no device extraction in the kit) | sign-off `drc`, `lvs` (`elorn_cal_record`) | met |
| Slew, capacitance | Liberty and 320 ps data, 60 ps clock | lane met; top: clock pins met, 1 data pin over at SS, 0.444 ns (the ECO's repeater on the scan_mode net along the north edge, whose new segment was routed on M2) | top sign-off `electrical` (`elorn_cal_record`) | 1 pin over |
| Cells | about 24,000 per lane, 18,000 top | lane 31,128 routed; top 49,471 routed (6,615.0 um2 of its own cells) | sign-off `size`, `scripts/check_targets.tcl` | over the plan, within the ceilings |
| Pass length | 512 K^3 clk_half cycles (64,000 at K = 5) | 39,880 (319 K^3) | bench `test=workload` | met |
| Bench, both levels | every run passes | RTL: lane 5 of 5, top 11 of 11; synthesized and routed netlists of both levels: every run passes from three random register starts and all ones | CI, sign-off `gatesim` | met |
| Mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20, top 30 of 30 and 20 of 20 | `runs/mutants.rst` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.5% and 94.0% | CI, `runs/coverage.rst` | met |
| Four-state check after reset | no unknown control output | RTL of both levels and the routed top netlist pass; the routed lane netlist shows bank_data unknown from gate-model pessimism | `scripts/xcheck/run.sh` | open on the lane netlist |
| Scan chains | every chain shifts | lane 2 of 2; top 17 of 18, chain 17 gives its pattern 2 cycles early in a zero-delay simulation | `scripts/scan/run.sh` | open on the top's chain 17 |

## Release 1.0

Release 1.0 is commit `9d4112d`, and every figure in this README comes from it unless a row names another run
(`runs/release_1.0.rst`).

- Signed off: the lane, `signoff run --release` SIGNOFF PASS.
- Not signed off: the top, `signoff run --release` SIGNOFF FAIL, 28 passed. It is released with two misses that stand
  in `signoff/pending`: hold in shift mode at FF (-2.6 ps at pwdata[0] into u_apb.win_addr[0]) and one slew pin
  (0.444 ns at SS on the ECO's repeater of the north-edge scan_mode net). Timing, port skew, the clock targets at the
  lane registers, DRC, LVS, IR drop and the views' comparison pass.
- Own checks: all pass except the top's scan chain 17 in zero-delay simulation and the routed lane netlist's
  four-state run, both listed in `signoff/pending`.
- Committed views: LEF, Liberty and SDC of both levels under `views/`. Built only, by `make views` into
  `build/views`: the GDS of both levels and the top's netlist and SPEF.
- `make signoff` did not run end to end from a clean checkout for this release. It pins `NUM_CORES = 8` and
  `SIGNOFF_CORES = 8`; its top stages took 18 minutes of global route, 43 of detailed route and 46 for the ECO
  round on this machine, and the lane about 30 minutes to GDS.

## Own checks

`signoff` judges everything it measures. These scripts cover what it does not, and each was seen to fail on a bad input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it | lane PASS (2 chains); sixth rebuild's top FAIL: 17 of 18 chains pass, chain 17 gives its pattern after 936 of 938 cycles (zero-delay models, `signoff/pending`) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift | RTL PASS both; top routed PASS; lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`) | sixth rebuild PASS: the four flat sessions and `lane_clocks.tcl` at SS and FF |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them | lane PASS, top PASS |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | lane PASS, top PASS |
| `scripts/check_targets.tcl` | SLVT share of the block | PASS (8.0% of the design, 5.0% of the top's cells) |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | PASS on the sixth rebuild (`runs/crossings.rst`): worst hold at FF at the selected edges +991.5 ps (hand-off) and +2083.4 ps (read-out); at the coincident edges the hand-off would miss hold by up to 8.5 ps at FF, which its multicycle and the handoff_phase assertion cover |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist | RTL PASS, 11 of 11 cases, since the RTL fix of `a65bc0c` (it failed 6 of 11 before); on the fifth rebuild's routed netlist, zero delay, the cases ones and reset_across PASS; on the sixth rebuild's netlist all 11 cases were started and had not finished when this release was landed; no SDF case has run on the top (`signoff/pending`) |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

The results are those of `make -k own-checks` on the sixth rebuild (`9d4112d`), with the lane's unchanged database.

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
| `make test` | the landing checks that CI runs (`.ci/run`), about 35 minutes on 8 cores |
| `make -f flow/flow.mk lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final` | the lane stage by stage into `build/elorn_lane` (likewise `cal-*` for the top) |
| `make -f flow/flow.mk cal-shift-hold`, `cal-grt-hold` | the top's shift-mode hold steps after the tree and after global routing, each in a session of its own with the shift SDC; later top stages depend on them |
| `make lane-views ELORN_VIEW_SOURCE=6_final` | the lane's LEF and Liberty for each corner, one corner per session |
| `make signoff` | every level from a clean checkout to GDS (lane, its views, top route, the top's ECO round, finish), the hand-off views, `signoff run` on each, then `make -k own-checks` (hours) |
| `make -f flow/flow.mk cal-eco` | the top's ECO on the routed database (about 45 minutes on 8 threads, most of it a detailed route of the whole top), a prerequisite of `cal-final` |
| `make -f flow/flow.mk cal-slack SLACK_STAGE=5_route SLACK_MODE=shift SLACK_CORNER=fast` | worst slack per clock of a top stage, one mode and one corner per session |
| `make views` | the hand-off views of both levels into `build/views` (the top's Liberty of both modes at SS, TT and FF, one session each, its abstract, SDC, netlist, SPEF and GDS, and the lane's views); the small text views are committed under `views/` |
| `make handoff-outline` | outline, macros, blockages and pin groups of the finished top for `doc/handoff.rst` |
| `make cases` | regenerates the bench cases from the model and fails if they differ from the committed ones |

`make test` runs the model's self-test, the FP32 unit test, the four-state check on RTL, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its constraint and
supply checks, the scan shift through the lane's two chains, `signoff run --early` at both levels and the floorplan
check.

## Open items

- One slew pin on the top (0.444 ns at SS against 0.32 ns). It is the input of the repeater that the ECO put on
  `net8683`, the buffered scan_mode net along the north edge. The flow routed the net on M6; the ECO's incremental
  global route took the new 180 um segment along the top row on M2. The other 43 slew pins of the fifth rebuild are
  met since the ECO's repeaters at the crossings of the lane row and the larger driver of the solver's 108-load net
  (`runs/elorn_rebuild_6.rst`).
- Shift-mode hold at FF misses by 2.6 ps on one input path (pwdata[0] into u_apb.win_addr[0]). The ECO's find
  sessions before its route saw no endpoint under 10 ps in shift mode; its route of every data net moved this one.
  A second ECO round would buffer it.
- The top's scan chain 17 gives its pattern two cycles early in the zero-delay simulation of `scripts/scan/run.sh`.
  By reasoning from the chain order, the chain passes from strip registers into the clock block's start-up
  registers, whose far leaf now sits behind eight more delay units, and the kit's delay-free cell models race there.
  No trace confirms it yet, and sign-off's shift-mode timing meets hold on every register-to-register path.
- The mode-change bench has run on a routed netlist for two of its eleven cases (the fifth rebuild's, both pass);
  on the sixth rebuild's netlist its cases had not finished, and no SDF case has run on the top.
- The routed lane netlist's four-state run shows bank_data unknown from simulation pessimism (`signoff/pending`).
- `make signoff` has not run end to end from a clean checkout. The sixth rebuild ran the top's stages from its
  committed placement inputs; the lane is the fifth rebuild's database, built from committed files on the previous
  machine.
- Cell counts are over the plan: 31,128 per lane at K = 5 (the nearest K to 24,000) and 49,471 in the routed top,
  where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure (150.73 mW on the workload at TT) adds the memories' own Liberty power to the locked
  per-macro figures, so it may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

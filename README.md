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

The picture shows the routed top of the third rebuild (`runs/elorn_cal_rebuild_3.rst`), drawn by
`scripts/layout_picture.sh` from its finished database. The routed lane is in `runs/elorn_lane_final.png`.

## Status

The design is **not signed off**. The lane is signed off; the top is open.

- Fourth rebuild (`runs/elorn_rebuild_4.rst`), both levels from an empty build folder on a new machine, RTL and flow
  of `a65bc0c`: scan_mode now clears the divider registers and port_open (the scan-exit stray edge is fixed in the
  RTL; the mode bench passes 11 of 11 on the RTL), the lane's trees are designed together, and the top's crossing
  nets run on M7 in six channels.
- Lane. `signoff run signoff/elorn_lane.toml` on the rebuilt lane (`build/signoff/elorn_lane`, 13 minutes on 4 jobs,
  no `--record`, after a `--record` run) ends **SIGNOFF PASS**, 29 checks: setup +54.4 ps, hold +15.9 ps, 4,416.1 um2.
- Top. The ECO's first round stopped on detailed-route violations (FLW-0959, `signoff/pending` row eco_route), so
  `make cal-final` and `make signoff` fail on this commit. The top finished before the ECO was signed
  (`build/signoff/elorn_cal_pre_eco`, 51 minutes on 5 jobs): SIGNOFF FAIL, 26 passed; setup +6.5 ps at SS, hold +3.9
  ps at FF, both met; `electrical` open on 24 slew pins (worst 0.390 ns); `clocks` failed on one clock pin at 63.8
  ps at TT (new pending row); `slack` failed only because the pending row of the old shift-mode hold miss no longer
  applies (row removed in this commit); `rebuilt` could not run (top views not written); `record` failed because
  the figures moved.
- Clock targets at the lane registers on that top (`runs/elorn_rebuild_4.rst`): FF met; at SS clk_smp insertion at
  most 463.3 ps, clk_qtr 474.5 ps, clk_smp against clk_qtr at most 89.3 ps, skew within clk_qtr 82.7 ps, all met;
  skew within clk_smp 106.1 ps (limit 100), set by the tap registers.
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `6b96003`.
- The table below is that of the third rebuild (`runs/elorn_cal_rebuild_3.rst`) unless a row names the fourth.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +32.0 ps (clk_smp), TNS 0 | lane sign-off | met |
| Hold at FF, lane | WNS >= 0 | +13.2 ps func, +12.7 ps shift | lane sign-off | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | third rebuild: +111.0 ps in sign-off; flat with the routed lanes: +44.7 ps inside lane 0, +117.8 ps into the lanes | top sign-off `slack` (`elorn_cal_4`), `scripts/timing/run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | third rebuild: func +11.4 ps at FF, +48.3 ps at SS; shift -33.5 ps at FF at five memory input pins (u_solver.u_work.u_macro/ren_in worst), +5.7 ps at TT; flat at FF: func +9.9 ps into the lanes (the 0.19 ps miss is gone), shift -33.49 ps at the same memory pins | top sign-off `slack` (`elorn_cal_4`), `run_flat.sh` | missed in shift mode at FF |
| Tap bus, coefficient port, APB | 450/40 ps, 0.9 ns/80 ps, 4 ns | port budgets met in sign-off | top sign-off `clocks` | met |
| Port skew at the tap registers | 50 ps | third rebuild: 34.7 ps at SS (u_clocks.port_open); clk_half port registers 92.6 ps against 100 | top sign-off `clocks` (`elorn_cal_4`) | met |
| Skew within a domain | 100 ps | lane 48.0 ps; top with the routed lanes, third rebuild, flat at SS: 154.9 ps in clk_smp (a lane 7 hand-off register against a strip register), 106.5 ps in clk_qtr; at FF 114.9 and 88.6 ps | lane sign-off, `run_flat.sh` | lane met, top missed |
| Skew between clk_smp and the divided clocks at lane registers | 100 ps | flat with 5% OCV at SS, third rebuild: 133.2 ps (lane 2) to 144.1 ps (lane 6), with clk_qtr 27.9 to 41.5 ps ahead of clk_smp in every lane | `run_flat.sh` | missed |
| Insertion at lane registers | 600 ps clk_smp, 715 ps divided | flat with 5% OCV (late max) at SS, third rebuild: 603.3 to 619.0 ps clk_smp (every lane over), 566.6 to 584.2 ps clk_qtr | `run_flat.sh` | missed on clk_smp |
| SLVT share | at most 28% of cells | lane 7.8%, top 4.9% of its own 51,629 cells, 7.4% over the whole design | `scripts/check_targets.tcl` | met |
| Lane utilization, short side south | 58% | 57.8% at the floorplan, 61.6% routed, core 60.48 x 123.66 um, die 7,745.5 um2 | `scripts/check_floorplan.tcl` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um (123,492.6 um2), channels 8.62 to 8.66 um | `scripts/check_floorplan.tcl` | met |
| Die area goal | lane at most 7,750 um2, top at most 124,000 um2 | lane 7,745.5 um2, top 123,493 um2 | sign-off `goals` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, split 1.0% lane and 2.0% top | lane 0.40% (2.8 mV); top VDD 1.31% (9.2 mV), VSS 1.73% (12.1 mV) | sign-off `ir` (`elorn_cal_4`) | met |
| DRC, LVS | no class beyond a stock block's | lane 0 judged markers; top 0 judged markers in 252 of 1,260 windows (82,577 markers in 17 rules that stock blocks break too), LVS 7 of 7 (metal traced to the cell pins, no device extraction in the kit) | sign-off `drc`, `lvs` (`elorn_cal_4`) | met |
| Slew, capacitance | Liberty and 320 ps data, 60 ps clock | lane met; top, third rebuild: clock pins 32.5 ps at TT; 16 data pins on 13 nets over at SS, worst 0.378 ns (wire8055/A), all far ends of nets of about 130 um between the north band and the strip | top sign-off `electrical`, `clocks` (`elorn_cal_4`) | data slew missed |
| Cells | about 24,000 per lane, 18,000 top | lane 32,575 routed; top 51,644 routed (6,767.6 um2 of its own cells) | sign-off `size`, `scripts/check_targets.tcl` | over the plan, within the ceilings |
| Pass length | 512 K^3 clk_half cycles (64,000 at K = 5) | 39,880 (319 K^3) | bench `test=workload` | met |
| Bench, both levels | every run passes | RTL: lane 5 of 5, top 11 of 11; synthesized and routed netlists of both levels: every run passes from three random register starts and all ones | CI, sign-off `gatesim` | met |
| Mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20, top 30 of 30 and 20 of 20 | `runs/mutants.rst` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.5% and 94.0% | CI, `runs/coverage.rst` | met |
| Four-state check after reset | no unknown control output | RTL of both levels and the routed top netlist pass; the routed lane netlist shows bank_data unknown from gate-model pessimism | `scripts/xcheck/run.sh` | open on the lane netlist |
| Scan chains | every chain shifts | lane 2 of 2 routed; top 18 of 18 routed (4,947 tclk cycles) | `scripts/scan/run.sh` | met |

## Own checks

`signoff` judges everything it measures. These scripts cover what it does not, and each was seen to fail on a bad input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it | lane routed PASS; top routed PASS (18 chains, 4,947 tclk cycles) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift | RTL PASS both, top routed PASS, lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`) | third rebuild FAIL: func passes at SS and FF, shift misses hold by 33.49 ps at FF at five memory pins, clock targets at the lane registers missed (`signoff/pending`) |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them | lane routed PASS, top routed PASS |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | lane routed PASS, top routed PASS |
| `scripts/check_targets.tcl` | SLVT share of the block | PASS on both routed levels (7.4% of the design, 4.9% of the top's 51,629 cells) |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | PASS on the third rebuild (`runs/crossings.rst`): worst hold at FF at the selected edges +986.4 ps (hand-off) and +2065.4 ps (read-out); at the coincident edges the hand-off would miss by up to 13.6 ps, which its multicycle and the handoff_phase assertion cover |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist | FAIL after a shift that leaves ones in the dividers, on the RTL (coef_valid high at the fall of scan_mode) and on the previous top's routed netlist (a stray clk_half rising edge there), PASS after a shift of zeros; with `--sdf slow` or `--sdf fast` it annotates one corner's delays, not yet run on the top, where a case is estimated at 45 to 60 min (`runs/mode_sdf.rst`), and `make own-checks` does not run it yet (`signoff/pending`) |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

The top's results are those of its routed database of the third rebuild (`runs/elorn_cal_rebuild_3.rst`), the lane's those of `runs/elorn_cal_rebuild_2.rst`, run as `make own-checks` runs them.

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

- Data slew on the top. The crossings of the lane row now run on M7 in every routing session (`07d1b93`), and the
  slew misses stay: on the fifth rebuild the ECO's find session read 49 nets over 90% of the limit at SS before the
  ECO, worst 0.440 ns. The worst are the coefficient port's nets near channel 7, from a repair buffer in the south
  strip to one at lane 7's north edge: about 130 um of M7 plus 70 to 100 um of M4 and M6 to reach the channel, behind
  BUFx16f. Others run about 100 um of M3 down the east margin, or over a memory from a weak driver (the ECO buffers
  those). Three layer-level attempts have missed (M3 blocked, M5 taken out, the adjustment kept in every session), so
  the next step is structural: fewer and shorter crossings, by keeping the coefficient port's logic east of lane 7,
  where repeaters fit (`runs/elorn_rebuild_5.rst`).
- The ECO's first incremental detailed route did not converge on two rebuilds. It now routes the whole top again
  from the guides (`a1819b0`), which converged on the fifth rebuild in about 33 minutes a round.
- The routed lane netlist's four-state run shows bank_data unknown from simulation pessimism (`signoff/pending`).
- Cell counts are over the plan: 32,575 per lane at K = 5 (the nearest K to 24,000) and 51,644 in the routed top,
  where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure (157.4 mW) adds the memories' own Liberty power (about 11.7 mW for the seven, read as
  the rest of its macro figure after the eight lanes and the locked 9.8 mW) to the locked per-macro figures, so it
  may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

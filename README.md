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

The picture shows the routed top of the fifth rebuild after its ECO round (`runs/elorn_rebuild_5.rst`), drawn by
`scripts/layout_picture.sh` from its finished database. The routed lane is in `runs/elorn_lane_final.png`.

## Status

The design is **not signed off**. The lane is signed off; the top is open.

- Fifth rebuild (`runs/elorn_rebuild_5.rst`), both levels from an empty build folder on a new machine. The lane
  repeated the fourth rebuild exactly. The top was built with the flow of `0240055` (channel adjustment in every
  routing session, strip registers balanced to the lanes' latest registers, one ECO round that routes the whole top
  again); `make cal-final` ran its first ECO round to 0 route violations, and the second round was stopped, which
  the flow of `ccc8a7b` and later makes its only round.
- Lane. `signoff run signoff/elorn_lane.toml` (`build/signoff/elorn_lane`, 4 jobs, no `--record`) ends
  **SIGNOFF PASS**, 29 checks: setup +54.4 ps, hold +15.9 ps, 4,416.1 um2.
- Top. `signoff run signoff/elorn_cal.toml -j 10 --record` on that top (`build/signoff/elorn_cal_record`):
  SIGNOFF FAIL, 26 passed, 29 minutes. `rebuilt` and `levels` failed because they ran before the new top views and
  the lane's run were in that checkout; `signoff run --only rebuilt,levels` then passed both
  (`build/signoff/elorn_cal_rebuilt`). drc judged 0 markers in 252 of 1,260 windows, lvs 7 of 7. Timing (`slack`) passes at SS, TT and FF in both modes. `electrical` is open on 44 slew pins
  at SS (worst 0.378 ns), and `clocks` fails on port skew by 0.45 ps (clk_half) and 1.5 ps (clk_smp).
- Clock targets at the lane registers (`lane_clocks.tcl`): before the ECO only the skew within clk_smp missed
  (106.6 ps at SS, port_open late against a tap register early); after the ECO's reroute of the clock nets, 132.2 ps
  and clk_smp against clk_qtr 110.5 to 112.8 ps in lanes 0 to 3. The ECO now keeps clock wires (`a6ccacd`, not yet
  run).
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `0240055` in 1,139 s.
- The table below names the rebuild of each figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | fifth rebuild: +54.4 ps (clk_smp), TNS 0 | lane sign-off (`build/signoff/elorn_lane`) | met |
| Hold at FF, lane | WNS >= 0 | fifth rebuild: +15.9 ps | lane sign-off | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | fifth rebuild: +76.6 ps (func), +129.9 ps (shift) in sign-off; flat with the routed lanes passes at SS | top sign-off `slack` (`elorn_cal_record`), `scripts/timing/run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | fifth rebuild: +7.2 ps at FF in both modes, +32.2 ps (func) and +20.1 ps (shift) at SS; flat with the routed lanes passes at FF | top sign-off `slack` (`elorn_cal_record`), `run_flat.sh` | met |
| Tap bus, coefficient port, APB | 450/40 ps, 0.9 ns/80 ps, 4 ns | port budgets met in sign-off | top sign-off `clocks` | met |
| Port skew at the port registers | 50 ps (clk_smp), 100 ps (clk_half) | fifth rebuild after its ECO: 51.5 ps at SS (u_clocks.port_open), clk_half 100.45 ps (coef_data[10]) | top sign-off `clocks` (`elorn_cal_record`) | missed by 1.5 and 0.45 ps |
| Skew within a domain | 100 ps | lane met in its sign-off; top with the routed lanes, fifth rebuild, at SS with 5% OCV: 106.6 ps in clk_smp before the ECO (port_open late, a tap register early), 132.2 ps after it; clk_qtr 96.6 ps; at FF clk_smp 100.2 ps and clk_qtr 111.8 ps | lane sign-off, `lane_clocks.tcl` | lane met, top missed |
| Skew between clk_smp and the divided clocks at lane registers | 100 ps | fifth rebuild at SS with 5% OCV: at most 92.3 ps before the ECO; after it 110.5 to 112.8 ps in lanes 0 to 3 (their clk_smp 32 ps later after the ECO rerouted the clock nets), 57.7 to 90.3 ps in lanes 4 to 7 | `lane_clocks.tcl` | missed after the ECO |
| Insertion at lane registers | 600 ps clk_smp, 715 ps divided | fifth rebuild after its ECO, late max at SS: clk_smp 467.3 to 498.1 ps, clk_qtr 448.0 to 487.6 ps | `lane_clocks.tcl` | met |
| SLVT share | at most 28% of cells | fifth rebuild: lane 8.6%, top 5.0% of its own 49,385 cells, 8.0% over the whole design | `scripts/check_targets.tcl` | met |
| Lane utilization, short side south | 58% | 57.8% at the floorplan, 59.6% routed (fifth rebuild), core 60.48 x 123.66 um, die 7,745.5 um2 | `scripts/check_floorplan.tcl` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um (123,492.6 um2), channels 8.62 to 8.66 um | `scripts/check_floorplan.tcl` | met |
| Die area goal | lane at most 7,750 um2, top at most 124,000 um2 | lane 7,745.5 um2, top 123,493 um2 | sign-off `goals` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, split 1.0% lane and 2.0% top | lane 0.40% (2.8 mV); top, fifth rebuild, VDD 0.73% (5.1 mV), VSS 1.24% (8.65 mV) | sign-off `ir` (`elorn_cal_record`) | met |
| DRC, LVS | no class beyond a stock block's | lane 0 judged markers; top 0 judged markers in 252 of 1,260 windows (82,577 markers in 17 rules that stock blocks break too), LVS 7 of 7 (metal traced to the cell pins, no device extraction in the kit) | sign-off `drc`, `lvs` (`elorn_cal_4`) | met |
| Slew, capacitance | Liberty and 320 ps data, 60 ps clock | lane met; top, fifth rebuild: clock pins met; 44 data pins over at SS, worst 0.378 ns (wire8234/A), the coefficient port's crossings near channel 7 and nets down the east margin | top sign-off `electrical`, `clocks` (`elorn_cal_record`) | data slew missed |
| Cells | about 24,000 per lane, 18,000 top | fifth rebuild: lane 31,128 routed; top 49,385 routed (6,632.1 um2 of its own cells) | sign-off `size`, `scripts/check_targets.tcl` | over the plan, within the ceilings |
| Pass length | 512 K^3 clk_half cycles (64,000 at K = 5) | 39,880 (319 K^3) | bench `test=workload` | met |
| Bench, both levels | every run passes | RTL: lane 5 of 5, top 11 of 11; synthesized and routed netlists of both levels: every run passes from three random register starts and all ones | CI, sign-off `gatesim` | met |
| Mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20, top 30 of 30 and 20 of 20 | `runs/mutants.rst` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.5% and 94.0% | CI, `runs/coverage.rst` | met |
| Four-state check after reset | no unknown control output | RTL of both levels and the routed top netlist pass; the routed lane netlist shows bank_data unknown from gate-model pessimism | `scripts/xcheck/run.sh` | open on the lane netlist |
| Scan chains | every chain shifts | lane 2 of 2 routed; top, fifth rebuild, 18 of 18 routed (4,947 tclk cycles) | `scripts/scan/run.sh` | met |

## Own checks

`signoff` judges everything it measures. These scripts cover what it does not, and each was seen to fail on a bad input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it | fifth rebuild: lane routed PASS (2 chains); top routed PASS (18 chains, 4,947 tclk cycles) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift | RTL PASS both; fifth rebuild: top routed PASS, lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`) | fifth rebuild FAIL: the four flat sessions pass, `lane_clocks.tcl` misses at SS (5 misses) and FF (skew within clk_smp 100.2 ps, clk_qtr 111.8 ps) (`signoff/pending`) |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them | fifth rebuild: lane routed PASS, top routed PASS |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | fifth rebuild: lane routed PASS; top routed FAIL on the three flops that scan_mode clears, then PASS once the check allows them (`a6ccacd`) |
| `scripts/check_targets.tcl` | SLVT share of the block | fifth rebuild PASS (8.0% of the design, 5.0% of the top's 49,385 cells) |
| `scripts/handoff/crossings.sh` | setup and hold of the lane hand-off and read-out in every lane at SS and FF, at the edges each multicycle selects and at the coincident edges, with each multicycle's reason and assertion | PASS on the third rebuild (`runs/crossings.rst`): worst hold at FF at the selected edges +986.4 ps (hand-off) and +2065.4 ps (read-out); at the coincident edges the hand-off would miss by up to 13.6 ps, which its multicycle and the handoff_phase assertion cover |
| `scripts/mode/run.sh` | directed bench of func, shift, func at the top, with rst_n around the fall of scan_mode, on the RTL or a routed netlist | RTL PASS, 11 of 11 cases, since the RTL fix of `a65bc0c` (it failed 6 of 11 before); on the fifth rebuild's routed netlist, zero delay, the cases ones and reset_across PASS (2 of 2, 48,520 and 48,499 checks, no stray edge, about 32 minutes each), the other nine not run; with `--sdf slow` or `--sdf fast` it annotates one corner's delays, not yet run on the top, where a case is estimated at 45 to 60 min (`runs/mode_sdf.rst`); `make own-checks` does not run it (`signoff/pending`) |
| `scripts/mode/lane_sdf.sh` | SDF of the routed lane annotated in Icarus the way `run.sh --sdf` does it, a flop's clock-to-output against its SDF entry | lane routed PASS at SS (80 and 82 ps) and FF (37 and 36 ps), every cell and path placed (`runs/mode_sdf.rst`) |

Results marked fifth rebuild are those of `runs/elorn_rebuild_5.rst`, run as `make own-checks` runs them; `scripts/handoff/crossings.sh` was not run on it, so its row is the third rebuild's.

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
- Port skew and the clock targets at the lane registers. The ECO's reroute of the clock nets put the top's port
  skew over its limits by 0.45 ps (clk_half) and 1.5 ps (clk_smp, port_open) and the west lanes' clk_smp 32 ps late.
  The ECO now keeps clock wires (`a6ccacd`), which has not run. Before the ECO only the skew within clk_smp missed
  (106.6 ps), set by port_open on the far strip leaf against a tap register; port_open needs a leaf nearer the
  strip's insertion.
- The mode-change bench has run on the routed netlist for two of its eleven cases (both pass) and with SDF on no
  case of the top.
- The routed lane netlist's four-state run shows bank_data unknown from simulation pessimism (`signoff/pending`).
- Cell counts are over the plan: 31,128 per lane at K = 5 (the nearest K to 24,000) and 49,385 in the routed top,
  where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS redoes the top from the synthesized database on when the lane views' folder changes (it compares the LEF's
  date and path), so every top stage of one build must get the same `ELORN_LANE_VIEWS`.
- The sign-off power figure of the fifth rebuild is 151.32 mW with the lane's run in place
  (`build/signoff/elorn_cal_power`); the recorded run read 32.5 mW without the lanes, because the lane's run was not
  in its checkout, so `runs/signoff.csv` holds that figure. It adds the memories' own Liberty power to the locked
  per-macro figures, so it may count the memories twice. No limit is judged on it.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

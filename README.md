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

The picture shows the routed top, drawn by `scripts/layout_picture.sh` from the database of `runs/elorn_cal_route.rst`.
The routed lane is in `runs/elorn_lane_final.png`.

## Status

The design is **not signed off**.

- The lane is routed to GDS with its hand-off views. Its whole `signoff run` ends SIGNOFF OPEN: 26 checks pass, and the
  only open check is `sdc`, on a locked clock name that the lane cannot have (`signoff/pending`). The run is recorded
  in `runs/elorn_lane_route.rst`. It was made from the working tree whose lane files were then committed unchanged
  as `006122b`, and a rebuild from a clean clone of `f4fa48a` repeated the routed lane exactly.
- The top is routed to GDS with the flow files of `cf644de` and the finish hook of `720db13` (the 27 um north
  band of `c48b548`, the clock tree hooks of `8d65828`). Global routing has no overflow and detailed routing no
  violation. Its whole `signoff run` ended SIGNOFF FAIL with 23 checks passed, among them drc, lvs, routing,
  equivalence and setup in both modes. The misses are shift-mode hold, the slew of the coefficient port's scan
  enable, one unbuffered scan output, clock slew and tap port skew, VSS drop at the south strip's top rail, and the
  gate-level bench's shift run (`runs/elorn_cal_route.rst`, `signoff/pending`). The ECO stage does not finish yet,
  so the top went to GDS without it. The pending rows were written during that run.
  Two `--only` runs on the same database afterwards found each of the failed checks OPEN with those rows, and the
  second (`--record`) wrote the top's figures to `runs/signoff.csv`, which the record check lacked.
- HEAD carries newer clock tree hooks (`60dc673`), measured after the tree only (`runs/elorn_cal_clock_tree.rst`).
  They bring clk_smp insertion at every lane register to 598.7 to 600.2 ps and clk_qtr skew to 91.7 ps, and the top
  has not been routed with them yet.
- HEAD's RTL holds coef_valid low in shift mode (`d063011`), after the routed netlist failed the bench's shift
  run. The routed top predates that change.
- Bench, coverage and mutant figures come from the CI line of `make test` on a clean clone of `720db13` with the RTL,
  bench and documents of `d063011` and an empty HOME (36 minutes 46 seconds). The same check passed on `720db13`
  alone and on `cf644de`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, lane | WNS >= 0 | +32.0 ps (clk_smp), TNS 0 | lane sign-off | met |
| Hold at FF, lane | WNS >= 0 | +13.2 ps func, +12.7 ps shift | lane sign-off | met |
| Setup at SS with 5% OCV, top | WNS >= 0 | met in both modes, worst +55.0 ps; flat with the routed lanes: clk_smp +8.8, clk_half +289.4, clk_half_out +131.4, clk_qtr +448.2, pclk +803.7 ps | top sign-off `slack`, `scripts/timing/run_flat.sh` | met |
| Hold at SS and FF, top | WNS >= 0 | func met; shift -90.5 ps at SS, -158.8 ps at FF (656 endpoints); flat func at FF -4.2 ps inside lane 0 | top sign-off `slack`, `run_flat.sh` | missed |
| Tap bus, coefficient port, APB | 450/40 ps, 0.9 ns/80 ps, 4 ns | port budgets met in sign-off; flat clk_half_out +131.4 / +74.5 ps | top sign-off `clocks`, `run_flat.sh` | met |
| Port skew at the tap registers | 50 ps | 74.1 ps at SS (62 of 193 registers over) | top sign-off `clocks` | missed |
| Skew within a domain | 100 ps | lane 48.0 ps; top with the routed lanes, flat: 235.5 ps in clk_smp, 230.2 ps in clk_qtr at SS (after the tree with the hooks of `60dc673`: 140.8 and 91.7 ps) | lane sign-off, `run_flat.sh` | lane met, top missed |
| Skew between clk_smp and the divided clocks at lane registers | 100 ps | routed top, flat with 5% OCV: 123.0 to 165.7 ps at SS, the larger direction in each lane (after the tree with `60dc673`: 102.2 to 108.3 ps) | `run_flat.sh` | missed |
| Insertion at lane registers | 600 ps clk_smp, 715 ps divided | routed top, flat with 5% OCV (late max): 616.6 to 757.9 ps clk_smp, 610.0 to 742.2 ps clk_qtr (after the tree with `60dc673`: 598.7 to 600.2 and 594.2 to 595.5 ps) | `run_flat.sh` | missed |
| SLVT share | at most 28% of cells | lane 7.8%, top 5.1% of its own cells (routed) | `scripts/check_targets.tcl` | met |
| Lane utilization, short side south | 58% | 57.8% at the floorplan, 61.6% routed, core 60.48 x 123.66 um, die 7,745.5 um2 | `scripts/check_floorplan.tcl` | met |
| Top outline and lane channels | rectangle, long side south, channels at most 12 um | die 594.0 x 207.9 um (123,492.6 um2), channels 8.62 to 8.66 um | `scripts/check_floorplan.tcl` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | sign-off `routing` | met |
| Static IR drop | 3% per rail, split 1.0% lane and 2.0% top | lane 0.40% (2.8 mV); top VDD 0.89% (6.2 mV), VSS 6.83% (47.8 mV) at the strip's top rail under lane 4 | sign-off `ir` | lane met, top VSS missed |
| DRC, LVS | no class beyond a stock block's | lane 0 judged markers; top 0 judged markers in 252 of 1,260 windows, LVS 7 of 7 (metal traced to the cell pins, no device extraction in the kit) | sign-off `drc`, `lvs` | met |
| Slew, capacitance | Liberty and 320 ps data, 60 ps clock | lane met; top: 132 scan enable pins of the coefficient port at 1.45 ns, 11 clock pins at 106.6 ps (TT) | top sign-off `electrical`, `clocks` | missed |
| Cells | about 24,000 per lane, 18,000 top | lane 32,575 routed; top 47,143 routed (6,368.3 um2) | sign-off `size` | over the plan, within the ceilings |
| Pass length | 512 K^3 clk_half cycles (64,000 at K = 5) | 39,880 (319 K^3) | bench `test=workload` | met |
| Bench, both levels | every run passes | RTL: lane 5 of 5, top 11 of 11; top final netlist: `test=shift` fails | CI, top sign-off `gatesim` | missed on the top netlist |
| Mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20, top 30 of 30 and 20 of 20 | `runs/mutants.rst` | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.5% and 94.0% | CI, `runs/coverage.rst` | met |
| Four-state check after reset | no unknown control output | RTL of both levels and the routed top netlist pass; the routed lane netlist shows bank_data unknown from gate-model pessimism | `scripts/xcheck/run.sh` | open on the lane netlist |
| Scan chains | every chain shifts | lane 2 chains routed; top 18 chains routed (4,947 tclk cycles) | `scripts/scan/run.sh` | met |

## Own checks

`signoff` judges everything it measures. These scripts cover what it does not, and each was seen to fail on a bad input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/scan/run.sh` | traces every chain in the netlist and shifts a pattern through it | lane routed PASS, top routed PASS (18 chains) |
| `scripts/xcheck/run.sh` | four-state simulation in Icarus, no unknown control output after reset and after shift | RTL PASS both, top routed PASS, lane routed FAIL (pessimism, `signoff/pending`) |
| `scripts/timing/run_flat.sh` | flat timing in sta with both netlists and each lane's SPEF, both modes, SS and FF; clock insertion and skew at lane registers (`lane_clocks.tcl`) | routed top FAIL: func at SS passes, hold misses in shift and by 4.2 ps inside lane 0 at FF, clock targets missed (`signoff/pending`) |
| `scripts/timing/path_report.tcl` | every path group between clk_smp, clk_half and clk_qtr with launch and capture edges, each multicycle with its reason and proof, no false path between them | lane routed PASS, top routed PASS |
| `scripts/check_floorplan.tcl` | utilization, outline, pin sides and order, channels, macro orientation, chains, layers in the settings | lane routed PASS, top routed PASS |
| `scripts/check_targets.tcl` | SLVT share of the block | PASS on both routed levels (7.4% of the block) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `elorn_pkg.sv` holds K and the sizes |
| `tb/` | the top and lane testbenches, and our own models of the two memory macros |
| `model/` | the Python reference model (exact FP32, solver, lane, memory maps, scenario generator) |
| `tests/` | generated bench cases, the FP32 unit test and the four-state reset benches |
| `constraints/` | SDC for both levels and both modes (func, shift) |
| `flow/` | ORFS configurations and hooks: floorplan, pins, power grid, scan, clock trees, repair and the hold ECO |
| `scripts/` | the own checks above and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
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
| `make lane-views ELORN_VIEW_SOURCE=6_final` | the lane's LEF and Liberty for each corner, one corner per session |
| `make signoff` | every level from a clean checkout to GDS (lane, its views, top route, finish), `signoff run` on each, then `make -k own-checks` (hours); the top's ECO (`make -f flow/flow.mk cal-eco`) is left out until it finishes |
| `make -f flow/flow.mk cal-slack SLACK_STAGE=5_route SLACK_MODE=shift SLACK_CORNER=fast` | worst slack per clock of a top stage, one mode and one corner per session |
| `make cases` | regenerates the bench cases from the model and fails if they differ from the committed ones |

`make test` runs the model's self-test, the FP32 unit test, the four-state check on RTL, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its constraint and
supply checks, the scan shift through the lane's two chains, `signoff run --early` at both levels and the floorplan
check.

## Open items

The next top rebuild takes these in together, from the clock tree on:

- Shift-mode hold misses by up to 158.8 ps at FF. The flow repairs hold in the functional mode only. The ECO stage
  (`flow/scripts/elorn_cal_eco.tcl`) repairs each mode, but routing its change does not finish: on the routed
  database read from disk, the incremental global route stopped with GRT-0116, and with congestion allowed the
  detailed router took every net as new (621,477 violations at 30% of its first pass). The shift-mode repair
  belongs before routing, in a session with the shift SDC after the tree.
- The clock trees of the routed top miss insertion and skew at the lane registers, and the tap port skew. The hooks
  of `60dc673` fix most of it after the tree (`runs/elorn_cal_clock_tree.rst`). They still miss clk_smp skew
  (140.8 ps, `u_clocks.port_open` hung on a strip leaf) and clk_smp against clk_qtr (102.2 to 108.3 ps) by the
  spread inside the lane itself.
- The coefficient port's scan enable pins reach 1.45 ns of slew, because the tree hook moves those registers after
  placement built the scan enable tree, and scan_out[16] has no port buffer.
- VSS drops 6.83% at the top rail of the south strip, which the lanes' macro grid halo leaves with almost no vias to
  the straps.
- The top bench's shift run fails on the routed netlist: coef_valid follows scan data during shift, because valid_q
  and port_open are on the chains. The RTL of `d063011` holds coef_valid low while scan_mode is high, and the shift
  run now checks that on RTL (`runs/coef_port_shift.rst`), but no routed top has been built from it yet. Switching
  the clock muxes back at the fall of scan_mode can give clk_half_out one stray edge when a divider register holds
  1, which is not fixed.
- The routed lane netlist's four-state run shows bank_data unknown from simulation pessimism (`signoff/pending`).
- The locked lane limits name a clock `clk_qtr_*` that only a divider creates; the lane has none, so `sdc` fails on an
  unmatched name (`signoff/pending`).
- Cell counts are over the plan: 32,575 per lane at K = 5 (the nearest K to 24,000) and 47,143 in the routed top,
  where the two FMA pipes alone are about 13,700.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- ORFS decides by file dates which stages to redo; a stage is not yet redone on a change of content alone.

Each miss of a `signoff` check or of an own check stands in `signoff/pending`, with its reason.

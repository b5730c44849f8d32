# Elorn-CAL

Elorn-CAL is the background estimator of static nonlinearity and interleave mismatch (offset, gain and timing skew) for
one channel of an eight-way interleaved 8 GS/s ADC. Each of its eight lane partitions (`elorn_lane`) takes one sub-ADC's
12-bit sample and the correction path's 12-bit residual every clk_smp cycle, forms K = 5 basis terms and accumulates
their products into 48-bit banks. Once per block the top (`elorn_cal`) folds the eight lanes' sums into a joint
estimate with an FP32 recursive least-squares solver and sends the new coefficients to the correction datapath. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl hooks.

![Top level after placement: eight lanes (blue) along the south edge with placement-blocked channels (hatched), six
256x64 SRAMs (orange) and the 64x64 register file (green) along the north edge, top logic as grey density, pins in
red](runs/elorn_cal_place.png)

The picture shows the top after detailed placement, drawn by `scripts/layout_picture.sh` from the database of the run
named in the table below.

## Status

The design is **not signed off**. It is a full-size trial netlist carried through placement at both levels on the
planned floorplans; no `signoff run` has yet been made on a routed database. Flow figures below come from a clean
clone of commit `cc587c5` (lane) and `c20675c` (top), bench, coverage and mutant figures from the CI run on commit
`c20675c`, and each row names its run in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_smp at SS with OCV, lane | 1.0 ns, WNS >= 0 | placed +63.6 ps, hold -6.1 ps (placement, before repair) | `runs/placement.rst` | placed; tree, route and sign-off open |
| clk_qtr at SS with OCV, lane | 4.0 ns | placed +180.7 ps, hold +18.8 ps | `runs/placement.rst` | placed |
| clk_smp, clk_half, clk_qtr, clk_half_out, pclk at SS, top | 1.0, 2.0, 4.0, 2.0, 10 ns, WNS >= 0 | setup +209.8, +441.2, +667.1, +507.8, +805.6 ps; hold -77.9 ps on the tap bits and -30.7 ps at the coefficient port, both the delay that the plan gives to repair after the tree | `runs/placement.rst` | placed |
| Setup and hold uncertainty, 5% OCV | 3% of each period, 8 ps | in both levels' SDC; `signoff --early` sdc passes at the top, and at the lane on every item but the unmatched locked clock name | CI | met in the constraints |
| Tap bus | valid 450 ps after the edge, held 40 ps, falling-edge capture with a 45% to 55% duty cycle | constrained against the pin; timing after the tree open | `constraints/elorn_cal_func.sdc` | open |
| Coefficient port | valid 0.9 ns before the clk_half_out edge, held 80 ps | constrained against clk_half_out; timing after the tree open | `constraints/elorn_cal_func.sdc` | open |
| APB | 4 ns in and out | constrained | CI | open until timed after the tree |
| Skew within a domain and between clk_smp and the divided clocks at lane registers | 100 ps | lane trial tree: clk_smp 94 ps, clk_qtr 130 ps; top tree not built | `runs/placement.rst` | open |
| Insertion delay at lane registers | 600 ps clk_smp, 715 ps divided | planned as 600 ps for all three; not measured | | open |
| SLVT share | at most 28% of cells | lane 8.6%, top 4.6% (placed) | `runs/placement.rst` | met at placement |
| Lane utilization, short side south | 58% | 57.8% at the floorplan, 56.9% placed, core 60.48 x 123.66 um | `scripts/check_floorplan.tcl` in CI | met |
| Top outline, long side south, lane channels | rectangle, channels at most 12 um | die 594.0 x 191.7 um, core 591.84 x 189.54 um, channels 8.64 um | `runs/placement.rst` | met |
| Routing layers | lane M1 to M6, top M1 to M7 | set in both flows; the lane's trial route used M2 to M6 | `flow/*/config.mk` | met in the settings |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | not run | | open |
| Cells | about 24,000 per lane, 18,000 top | lane 31,170, top 43,585 at synthesis (locked ceilings 48,000 and 36,000 planned, 1.5 times allowed) | `runs/k_count.rst` | over the plan, within the ceilings |
| Pass length | 512 K^3 clk_half cycles (64,000 at K = 5) | 39,880 (319 K^3) | bench `test=workload` | met |
| Bench, both levels | every run passes | lane 5 of 5, top 9 of 9 | CI | met |
| Mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20, top 30 of 30 and 20 of 20 | `runs/mutants.rst` | met |
| Coverage (90% lines and branches) | from RTL freeze | lane 100% of lines and branches; top 88.5% of branches (run on commit `cc587c5`) | `signoff --only coverage` | lane met, top open |
| Four-state check after reset | no unknown control output | RTL of both levels passes | `scripts/xcheck/run.sh` in CI | met on RTL |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `elorn_pkg.sv` holds K and the sizes |
| `tb/` | the top and lane testbenches, and our own models of the two memory macros |
| `model/` | the Python reference model (exact FP32, solver, lane, memory maps, scenario generator) |
| `tests/` | generated bench cases, the FP32 unit test and the four-state reset check |
| `constraints/` | SDC for both levels and both modes (func, shift) |
| `flow/` | ORFS configurations and hooks: floorplan, pins, power grid, scan, clock tree repair |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs the tools installed on the project machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the
sign-off command, which judges every check. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`), about 35 minutes on 8 cores |
| `make lane-place`, then `make lane-views ELORN_VIEW_SOURCE=3_place`, then `make cal-place` | both levels through detailed placement into `build/`, the top on the placed lane's views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each (hours; routing is not closed yet) |
| `make cases` | regenerates the bench cases from the model and fails if they differ from the committed ones |

`make test` runs the model's self-test, the FP32 unit test, the four-state reset check, `signoff run --only
lock,design,bench,mutants` at both levels, the lane's flow through global placement with its constraint and supply
checks, `signoff run --early` at both levels and the floorplan check.

## Open items

- Clock trees, routing, GDS and a whole `signoff run` at both levels. Only a trial of the lane has been routed
  (0 router violations); the top has not been taken past placement.
- Before the top's tree is built, synthesis must keep the group_start decode off the divider register that drives
  clk_half: the two flops have the same next state and are merged, so a clock net feeds data. The placement-stage
  constraints model it at the planned latency only.
- The lane's trial tree has 130 ps of skew on clk_qtr (limit 100 ps): gated and free branches are not balanced yet.
- The top's branch coverage is 88.5% (90% needed); the lane passes.
- The locked lane limits name a clock `clk_qtr_*` that only a divider creates; the lane has none, so `sdc` fails on an
  unmatched name (`signoff/pending`).
- Cell counts are over the plan: 31,170 per lane at K = 5 (the nearest K to 24,000) and 43,585 in the top, where the
  two FMA pipes alone are about 13,700.
- The four-state check on the lane's synthesized netlist shows X on bank_data, from simulation pessimism where a
  register's own output reaches both inputs of a merged select; the RTL check passes and silicon is not affected.
- Mutant survivors that no input reaches are listed with their reasons in `runs/mutants.rst`.
- Own scripts still to write: the scan shift simulation through every chain, flat timing across the hierarchy,
  skew and insertion at lane registers, static IR drop per rail, and the path report between the functional clocks.
- ORFS decides by file dates which stages to redo; a stage is not yet redone on a change of content alone.

Each miss of a `signoff` check stands in `signoff/pending`, with its reason.

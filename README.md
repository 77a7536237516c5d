# Flutemouth-RPR

Flutemouth-RPR is the reference picture resampling interpolator of a VVC decoder SoC.
It takes block commands and reference samples and returns the 14-bit intermediate
prediction samples of H.266 fractional-sample interpolation (10-bit video, luma and
chroma, regular, 1.5x and 2x filter sets) for blocks whose reference picture differs in
size from the current picture. It is one flat ASAP7 block at 1.0 GHz with eight
256 x 64 SRAM banks, an APB4 register port on its own 200 MHz clock, and a 528-bit
loop-filter bus of a neighbouring block that crosses it through two register stages.

![Layout of the second pass after the 0th detailed-route iteration, M2 to M7 over the cell outlines; the eight banks lie in the middle row and the row file fence in the north-east](runs/6_final_layout.png)

The design is **not signed off**. The RTL is frozen at commit 1f472f5. In the second
pass (`runs/second_pass.rst`), every stage was built from an empty `build/` with the
make targets, and `make signoff GROUTE_REPAIR=0 DROUTE_END_ITER=0` then finished the
layout and ran the sign-off command and the own checks. Detailed routing has not
converged, so the GDS carries router violations and shorts: that pass stopped the
router after its 0th iteration, with 84,506 violations, to fit the time at hand, and
skipped the repair at global route. The first pass had reached 7,060 violations after
two iterations (`runs/first_pass.rst`). `signoff/pending` lists every check that fails,
with its figure. Figures below name the run that gave them.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | -193.7 ps, 172 of 30,543 endpoints, on the second pass without repair at global route (sign-off command, extracted); best: -32.1 ps, 15 endpoints, on the first pass's two-iteration route | `runs/second_pass.rst`, `runs/first_pass.rst` |
| Hold at FF | >= 0 | -68.6 ps, 461 endpoints, on the second pass (sign-off command); best: -11.9 ps, 18 endpoints, on the first pass; 8,261 hold cells in the second pass, 2,416 of them placed before the tree | `runs/second_pass.rst`, `runs/first_pass.rst` |
| Port register skew | within 50 ps of the mean | 43.7 ps worst on clk at SS, 0 of 1,539 port registers over; pclk 7.2 ps | `make signoff`, second pass (routed tree, extracted) |
| APB clock | 200 MHz | met in the same runs | `make signoff`, second pass |
| Routing | no overflow, no violation | second pass: overflow 1,862 edges, 84,506 router violations after the 0th iteration; first pass: overflow 0, 7,060 after two iterations | `runs/second_pass.rst`, `runs/first_pass.rst` |
| Slew | <= 320 ps | 1,244 pins over at SS, worst 631 ps, on the second pass | `make signoff`, `runs/second_pass.rst` |
| 16 x 16 luma block, resident | <= 240 cycles | 213 cycles | bench run `test=workload` under `signoff --only lock,design,bench` |
| Primed strip throughput | >= 2.0 samples per cycle | 2.000 (lowest of vertical ratios 1, 1/2, 1/8) | same |
| Bench | every run passes | 16 of 16 items | `signoff --only lock,design,bench` |
| Bench on netlists | every run passes | 24 of 24 on the synthesized and the final netlists | `make signoff`, second pass |
| Equivalence | proved | final netlist proved equal to the synthesized one, and matched to the RTL | `make signoff`, second pass |
| Crossings | every crossing listed | every crossing listed, on the final netlist | `make signoff`, second pass |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.72% lines, 99.57% branches | `signoff --only coverage` |
| Cell count | about 50,000 placed | 84,097 synthesized; 86,934 placed and 96,248 after the clock tree in the second pass, plus 4,252 taps | `signoff --only size`, `runs/second_pass.rst` |
| Outline | 3:2 from 52% starting utilization | die 224.37 x 149.58 um, core inset 1.08 um, 52.0% | floorplan stage |
| Row file region | <= 12% of the core, next to the vertical filter | 7.05%, every cell inside | `runs/region_fence.rst` (`make region`) |
| SLVT share | <= 35% of cells | 22.81% | `make vt` on the placed database |
| Scan | 16 chains, 15 on clk and 1 on pclk | 15 x 950 and 649 flops, 14,899 in all, shifted through the final netlist | `make signoff` (scan-sim), second pass |
| Early sign-off | constraints and taps | SIGNOFF PARTIAL, 5 of 5 groups pass | `make early` |
| Static IR drop, power | <= 3% per rail | VDD 0.56%, VSS 1.43%, 66.2 mW on the bench workload (estimates, because the banks' power is only what their Liberty and the specification's figure per bank give) | `make signoff`, second pass |
| DRC, LVS, antennas | clean | DRC 4,191 violations in 18 of 21 rule groups, LVS 1,941 shorts, antennas clean (the kit has no antenna rules) | `make signoff`, second pass |

The cell count is above the plan's figure because the window's residency tags and
request queue, the row file's eight 16:1 read ports and the filters' carry-save trees
are larger than first estimated. `LANES` stays at 2, because one lane would halve the
throughput below the specified figures. `doc/plan.rst` gives the counts per unit.

## What is open

- Detailed routing does not converge. In the second pass the 0th iteration took 83
  minutes at twelve threads and left 84,506 violations, 30,437 of the 50,785 markers in
  and around the row file fence, whose cells are the only unpadded ones and fill 81-88%
  of its densest windows. The next floorplan widens the fence towards the 12% of the
  core that the specification allows (it uses 7.05%) and pads its cells.
- Global routing overflows on the padded placement (1,862 edges after two extra
  rounds), and its repair was skipped in the second pass (`GROUTE_REPAIR=0`), so the
  routed database carries the setup and hold misses of global route.
- The floorplan check of the second pass failed on one item: its placed database held
  no routing-layer setting. Placement now sets the routing stage's layers, which no
  full pass has run with yet.
- The ECO stage (`make eco`) and the hand-off views (`make views`) were not run on a
  routed database yet.
- About 70% of the 8,261 hold cells lie on scan links, whose misses come from skew
  between neighbouring flops on different leaves. Stitching the chains along the
  tree's leaves after the tree is built has not been tried.
- The two uncovered branches cannot be reached by a legal command at `LANES` = 2
  (`tb/README.rst`).
- Timing, power and IR drop that involve the SRAM banks rest on a typical-only Liberty
  with a 10% derate, so those figures are estimates.
- The design is flat, so there is no flat timing across a hierarchy to run.

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, lint, bench, mutants, coverage, the flow through placement, early sign-off, floorplan, region and SLVT checks |
| `make bench` | `signoff run signoff/rpr.toml --only lock,design,bench` |
| `make sim` | the bench in Verilator without the sign-off command |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make cts route finish` | clock tree, routing and finishing stages (`DROUTE_END_ITER` limits the detailed route) |
| `make eco` | timing ECO on the routed database; `make finish FINISH_INPUT=5_eco.odb` finishes from it |
| `make views` | hand-off views: LEF, Liberty at SS and FF, netlists, SPEF, SDC and GDS |
| `make model` | the Murphi models of the window protocol (needs the `rumur` package) |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | every stage to the GDS, then `signoff run signoff/rpr.toml --record` and the own checks (scan shift, four-state run, region, SLVT share, floorplan and scan) |

The tools needed are OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys
with its slang front end, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout, and
the installed `signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. `build/` may be a link to a folder elsewhere.

## Documents

- `doc/interface.rst`: ports, command and data formats, registers, ordering, resets.
- `doc/plan.rst`: units, pipeline, sizes, floorplan, clocking, budgets, verification.
- `doc/window.rst` and `doc/cdc.rst`: the window protocol and the clock-domain crossings.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: records of the runs that decided something.

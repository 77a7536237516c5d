# Flutemouth-RPR

Flutemouth-RPR is the reference picture resampling interpolator of a VVC decoder SoC.
It takes block commands and reference samples and returns the 14-bit intermediate
prediction samples of H.266 fractional-sample interpolation (10-bit video, luma and
chroma, regular, 1.5x and 2x filter sets) for blocks whose reference picture differs in
size from the current picture. It is one flat ASAP7 block at 1.0 GHz with eight
256 x 64 SRAM banks, an APB4 register port on its own 200 MHz clock, and a 528-bit
loop-filter bus of a neighbouring block that crosses it through two register stages.

![Routed layout of the first pass, M2 to M7 over the cell outlines; the eight banks lie in the middle row](runs/6_final_layout.png)

The design is **not signed off**. The RTL is frozen at commit 1f472f5. The flow has
run from an empty `build/` through synthesis, scan, placement, clock trees and global
route to a GDS, but detailed routing has not converged: the first pass stopped the
router after two iterations with 7,060 violations, so the GDS is not clean and there is
no full run of the sign-off command yet. `signoff/pending` lists every check that a full run would
fail today, with its figure. The flow figures below come from that first pass
(`runs/first_pass.rst`), the bench figures from `signoff --only` runs at commit 3ab8ecc
on the same RTL.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +6.4 ps after global route with repair (estimated parasitics); -32.1 ps, 15 endpoints, on the routed database with 7,060 router violations (extracted) | `runs/first_pass.rst` |
| Hold at FF | >= 0 | -11.9 ps, 18 endpoints, on the same routed database; 8,803 hold cells (clk 5,868, pclk 2,264, both 671) | `runs/first_pass.rst` |
| Port register skew | within 50 ps of the mean | 50.3 ps worst on clk at SS after global route, 5 registers over | `runs/first_pass.rst` |
| APB clock | 200 MHz | met in the same runs | as above |
| Routing | no overflow, no violation | overflow 0; 7,060 router violations after two iterations | `runs/first_pass.rst` |
| Slew | <= 320 ps | 97 pins over at SS, worst 414 ps, same database | `signoff --only electrical` on `5_route.odb` |
| 16 x 16 luma block, resident | <= 240 cycles | 213 cycles | bench run `test=workload` under `signoff --only lock,design,bench` |
| Primed strip throughput | >= 2.0 samples per cycle | 2.000 (lowest of vertical ratios 1, 1/2, 1/8) | same |
| Bench | every run passes | 16 of 16 items | `signoff --only lock,design,bench` |
| Bench on netlists | every run passes | 24 of 24 on the synthesized and the global route netlists | `signoff --only gatesim`, global route database as the final one |
| Equivalence | proved | synthesized and global route netlists equal; RTL matched, 224 of 46,249 points by random cycles | `signoff --only equiv,rtl`, same |
| Crossings | every crossing listed | 6 of 6 items | `signoff --only crossings` on the placed netlist |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.72% lines, 99.57% branches | `signoff --only coverage` |
| Cell count | about 50,000 placed | 84,097 synthesized, 88,698 placed | `signoff --only size`, `runs/place_first.rst` |
| Outline | 3:2 from 52% starting utilization | die 224.37 x 149.58 um, core inset 1.08 um, 52.0% | floorplan stage |
| Row file region | <= 12% of the core, next to the vertical filter | 7.05%, every cell inside | `runs/region_fence.rst` (`make region`) |
| SLVT share | <= 35% of cells | 22.81% | `make vt` on the placed database |
| Scan | 16 chains, 15 on clk and 1 on pclk | 15 x 950 and 649 flops, shifted | `make scan-sim` on the placed database |
| Early sign-off | constraints and taps | SIGNOFF PARTIAL, 5 of 5 groups pass | `make early` |
| Static IR drop, power | <= 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The cell count is above the plan's figure because the window's residency tags and
request queue, the row file's eight 16:1 read ports and the filters' carry-save trees
are larger than first estimated. `LANES` stays at 2, because one lane would halve the
throughput below the specified figures. `doc/plan.rst` gives the counts per unit.

## What is open

- Detailed routing does not converge in the time of one run: 39,507 violations after
  the 0th iteration and 7,060 after the 1st, which take about 45 and 80 minutes. The APB corner at the south
  edge is packed to 84-93% with `u_apb_regs`, `u_cfg_shadow` and about 2,600 hold cells,
  and is the first suspect (`runs/first_pass.rst`). The GDS of the first pass carries those
  violations. The hand-off views (`make views`), the ECO stage (`make eco`), DRC, LVS,
  power, IR drop and the full sign-off run wait on a clean route.
- Port-register skew is 0.3 ps over the bar at global route.
- The two uncovered branches cannot be reached by a legal command at `LANES` = 2
  (`tb/README.rst`).
- Timing that involves the SRAM banks rests on a typical-only Liberty with a 10% derate,
  so those figures are estimates.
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

# Flutemouth-RPR

Flutemouth-RPR is the reference picture resampling interpolator of a VVC decoder SoC.
It takes block commands and reference samples and returns the 14-bit intermediate
prediction samples of H.266 fractional-sample interpolation (10-bit video, luma and
chroma, regular, 1.5x and 2x filter sets) for blocks whose reference picture differs in
size from the current picture. It is one flat ASAP7 block at 1.0 GHz with eight
256 x 64 SRAM banks, an APB4 register port on its own 200 MHz clock, and a 528-bit
loop-filter bus of a neighbouring block that crosses it through two register stages.

![Placed layout: banks dark grey, window manager red, command unit orange, horizontal filter green, row file purple, vertical filter blue](runs/place_layout.png)

The design is **not signed off**. The RTL, the testbench and the flow through placement
are complete, the clock tree and global route stages have run, and detailed routing
has not finished. No full run of the sign-off command has been made yet. The bench, mutant and coverage figures below were
measured at commit 1f472f5 and the placement figures at commit a6221f5; the RTL is the
same in both.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +93.9 ps after placement (ideal clocks); -3.1 ps after clock tree and global route with repair (estimated parasitics) | `runs/place_first.rst`, `runs/cts_groute.rst` |
| Hold at FF | >= 0 | +2.6 ps after global route and repair (estimated parasitics), 8,732 hold cells | `runs/cts_groute.rst` |
| Port register skew | within 50 ps of the mean | 56.2 ps worst on clk at SS | `runs/cts_groute.rst` |
| APB clock | 200 MHz | met in the same runs | as above |
| 16 x 16 luma block, resident | <= 240 cycles | 213 cycles | bench run `test=workload` under `signoff --only design,bench` |
| Primed strip throughput | >= 2.0 samples per cycle | 2.000 (lowest of vertical ratios 1, 1/2, 1/8) | same |
| Bench | every run passes | 16 of 16 items | `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.72% lines, 99.57% branches | `signoff --only coverage` |
| Cell count | about 50,000 placed | 84,105 synthesized, 88,698 placed | `runs/synth_first.rst`, `runs/place_first.rst` |
| Outline | 3:2 from 52% starting utilization | die 224.37 x 149.58 um, 52.0% | floorplan stage |
| Row file region | <= 12% of the core, next to the vertical filter | 7.05%, every cell inside | `runs/region_fence.rst` (`make region`) |
| SLVT share | <= 35% of cells | 22.81% | `make vt` on the placed database |
| Scan | 16 chains, 15 on clk and 1 on pclk | 15 x 950 and 649 flops, shifted | `make scan-sim` |
| Early sign-off | constraints and taps | SIGNOFF PARTIAL, 5 of 5 groups pass | `make early` |
| Static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The cell count is above the plan's figure because the window's residency tags and
request queue, the row file's eight 16:1 read ports and the filters' carry-save trees
are larger than first estimated. `LANES` stays at 2, because one lane would halve the
throughput below the specified figures. `doc/plan.rst` gives the counts per unit.

## What is open

- Detailed routing, fill, GDS and the full sign-off run in both modes and at every
  corner have not been completed. No hand-off view (GDS, LEF, Liberty, SPEF, final
  netlist) exists yet.
- One mutant (a stuck `vs_valid` in the command unit's output-free term) survives; no
  port behaviour that it changes has been found.
- Two branches (`rpr_cmd.sv` strip count of 12 or more, `rpr_vfilter.sv` single-row
  strips) are not reached by the bench.
- Timing that involves the SRAM banks rests on a typical-only Liberty with a 10% derate,
  so those figures are estimates.
- The RTL is not frozen.

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, lint, bench, mutants, coverage, the flow through placement, early sign-off, floorplan, region and SLVT checks |
| `make bench` | `signoff run signoff/rpr.toml --only lock,design,bench` |
| `make sim` | the bench in Verilator without the sign-off command |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make cts route finish` | clock tree, routing and finishing stages |
| `make model` | the Murphi models of the window protocol (needs the `rumur` package) |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | the full sign-off run |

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

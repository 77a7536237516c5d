# Flutemouth-RPR

Flutemouth-RPR is the reference picture resampling interpolator of a VVC decoder SoC.
It takes block commands and reference samples and returns the 14-bit intermediate
prediction samples of H.266 fractional-sample interpolation (10-bit video, luma and
chroma, regular, 1.5x and 2x filter sets) for blocks whose reference picture differs in
size from the current picture. It is one flat ASAP7 block at 1.0 GHz with eight
256 x 64 SRAM banks, an APB4 register port on its own 200 MHz clock, and a 528-bit
loop-filter bus of a neighbouring block that crosses it through two register stages.

![Placement of the third pass, cells coloured by unit: the window manager (red) around and under the bank row (dark grey), the command unit (orange) in the south-west, the APB registers and configuration shadow (brown, yellow) in the south-east, the horizontal filter (green), the vertical filter (blue), the row file (purple) in its framed fence in the north-east, and the bus registers (cyan) in columns at the west and east edges](runs/place_layout.png)

The design is **not signed off**. The RTL is frozen at commit 1f472f5. The last run of
the sign-off command (`runs/fifth_pass.rst`, on commit d6c0fed) judged the fifth pass's
routed database before its timing ECO: **SIGNOFF OPEN**, 26 checks passed, among them
routing (0 violations), DRC (0), LVS, clocks, IR drop and power, and two are open on
`signoff/pending`: slack (SS setup -12.2 ps and FF hold -0.5 ps, one endpoint each) and
electrical (121 pins over the 320 ps slew limit at SS). The detailed route converged to
no violations in five iterations and 4.3 hours. The timing ECO repairs the three
misses with 39 cells, but its detailed route goes over the whole die again, and it was
stopped for time, so the ECO's database has not been finished or judged yet. Figures
below name the run that gave them.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | -12.2 ps, 1 of 30,543 endpoints (`u_window/u_lookup/k1_tag[15]`), on the fifth pass's routed database before its ECO (sign-off command, extracted); the ECO repairs it, not yet routed | `runs/fifth_pass.rst` |
| Hold at FF | >= 0 | -0.5 ps, 1 endpoint (bank 6 write data into the bank), same run; TT hold +5.4 ps, SS hold +8.8 ps | `runs/fifth_pass.rst` |
| Port register skew | within 50 ps of the mean | 35.6 ps worst on clk at SS, 0 of 1,546 port registers over; pclk 6.6 ps (fifth pass, extracted; clocks check PASS) | `runs/fifth_pass.rst` |
| APB clock | 200 MHz | met in the same run | `runs/fifth_pass.rst` |
| Routing | no overflow, no violation | fifth pass: overflow 0 at global route, 0 violations after the 4th iteration of the detailed route (4.3 hours at 14 threads, 37.2 GB); routing check PASS | `runs/fifth_pass.rst` |
| Slew | <= 320 ps | 121 pins over at SS, worst 378.4 ps, on the fifth pass before its ECO (second pass: 1,244, worst 631 ps) | `runs/fifth_pass.rst` |
| 16 x 16 luma block, resident | <= 240 cycles | 213 cycles | bench run `test=workload` under `signoff --only lock,design,bench` |
| Primed strip throughput | >= 2.0 samples per cycle | 2.000 (lowest of vertical ratios 1, 1/2, 1/8) | same |
| Bench | every run passes | 16 of 16 items | `signoff --only lock,design,bench` |
| Bench on netlists | every run passes | 24 of 24 on the synthesized and the final netlists | `runs/fifth_pass.rst` |
| Equivalence | proved | final netlist proved equal to the synthesized one, and matched to the RTL | `runs/fifth_pass.rst` |
| Crossings | every crossing listed | every crossing listed, on the final netlist | `runs/fifth_pass.rst` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.72% lines, 99.57% branches | `signoff --only coverage` |
| Cell count | about 50,000 placed | 84,097 synthesized; 95,374 in the fifth pass's final database, plus taps and fill | `runs/fifth_pass.rst` |
| Outline | 3:2 from 52% starting utilization | die 224.37 x 149.58 um, core inset 1.08 um, 52.0% | floorplan stage |
| Row file region | <= 12% of the core, next to the vertical filter | 11.50%, 0 of 8,207 row file cells outside, the nearest vertical filter cell 0.00 um from it, on the fifth pass's final database | `runs/fifth_pass.rst` (`make region`) |
| SLVT share | <= 35% of cells | 20.63% of 95,374 cells on the fifth pass's final database | `runs/fifth_pass.rst` (`make vt`) |
| Scan | 16 chains, 15 on clk and 1 on pclk | 15 x 950 and 649 flops, 14,899 in all, shifted through the fifth pass's final netlist | `runs/fifth_pass.rst` (scan-sim) |
| Early sign-off | constraints and taps | SIGNOFF PARTIAL, 5 of 5 groups pass | `make early` on the third pass's placed database |
| Static IR drop, power | <= 3% per rail | 1.96% (13.7 mV) worst rail, 65.6 mW on the bench workload (estimates, because the banks' power is only what their Liberty and the specification's figure per bank give) | `runs/fifth_pass.rst` |
| DRC, LVS, antennas | clean | DRC 0 violations on the 69 of the die's 345 windows that the deck ran on, LVS clean, antennas not applicable (the kit has no antenna rules), on the fifth pass before its ECO | `runs/fifth_pass.rst` |

The cell count is above the plan's figure because the window's residency tags and
request queue, the row file's eight 16:1 read ports and the filters' carry-save trees
are larger than first estimated. `LANES` stays at 2, because one lane would halve the
throughput below the specified figures. `doc/plan.rst` gives the counts per unit.

## What is open

- Slack and slew (`signoff/pending`): the fifth pass's routed database misses SS setup
  by 12.2 ps and FF hold by 0.5 ps at one endpoint each, and has 121 pins over the slew
  limit at SS. Global route estimates were up to 58 ps short of the extracted slew on
  long nets. The timing ECO (`flow/eco.tcl`) repairs them with 37 buffers, one resized
  cell and 2 hold buffers, but the detailed router then goes over the whole die again
  (its 0th iteration was at 60% after 43 minutes), so the ECO costs about another full
  route. It was stopped for time. The next `make signoff` over the same build folder
  starts at that route, and must not share the machine: a sign-off run beside it was
  ended by the out-of-memory killer.
- No run has yet taken the ECO's database through finishing, the sign-off command and
  `make release`, so there is no SIGNOFF PASS and no release.
- Not changed yet: the row file's read path (the worst setup path of the second pass
  met at global route without a change), the clock gates' placement ahead of the tree
  (far clock pins get buffers of their own instead), and the 2,698 tie cells and 115 constant flip-flops that keeping every module costs
  (`doc/design_review.rst`, C5, C8, C9).
- The hand-off views were tried on the second pass's routed database and on the fifth
  pass's before its ECO (`runs/region_check.rst`, `runs/fifth_pass.rst`), not yet on a
  signed-off one, so none is committed. `make release` builds them and runs every step
  of `make signoff` with the release bars, and has not run yet (`doc/release.rst`).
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
| `make cts route eco finish` | clock tree, routing, timing ECO and finishing stages (`DROUTE_END_ITER` limits the detailed route) |
| `make eco` | timing ECO on the routed database, which finishing starts from (`FINISH_INPUT=5_route.odb` skips it) |
| `make views` | hand-off views: LEF, Liberty at SS and FF, netlists, SPEF, SDC, GDS, pin map and manifest |
| `make model` | the Murphi models of the window protocol (needs the `rumur` package) |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | every stage to the GDS, then `signoff run signoff/rpr.toml --record` and the own checks (scan shift, four-state run, region and SLVT share on the final database, floorplan and scan) |
| `make release` | the hand-off views from the final database, then every step of `make signoff` with `--release` added to the sign-off command (`doc/release.rst`) |

The tools needed are OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys
with its slang front end, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout, and
the installed `signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. `build/` may be a link to a folder elsewhere.

Every stage depends on a stamp of its scripts' content, so a new checkout over a kept
build folder reruns only the stages whose inputs changed. From an empty folder,
`make signoff` is expected to take about ten hours on 15 cores when the ECO changes
cells, most of it in the two detailed routes: the fifth pass's route took 4.3 hours at
fourteen threads and peaked at 37.2 GB, the ECO's route goes over the whole die again,
and a route cannot be resumed once stopped (`runs/fourth_pass.rst`,
`runs/fifth_pass.rst`). The sign-off command then takes about 46 minutes and 12.5 GB.

## Documents

- `doc/interface.rst`: ports, command and data formats, registers, ordering, resets.
- `doc/plan.rst`: units, pipeline, sizes, floorplan, clocking, budgets, verification.
- `doc/window.rst` and `doc/cdc.rst`: the window protocol and the clock-domain crossings.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: the state of release 1.0 and how a release is made.
- `runs/`: records of the runs that decided something.

# Flutemouth-RPR

Flutemouth-RPR is the reference picture resampling interpolator of a VVC decoder SoC.
It takes block commands and reference samples and returns the 14-bit intermediate
prediction samples of H.266 fractional-sample interpolation (10-bit video, luma and
chroma, regular, 1.5x and 2x filter sets) for blocks whose reference picture differs in
size from the current picture. It is one flat ASAP7 block at 1.0 GHz with eight
256 x 64 SRAM banks, an APB4 register port on its own 200 MHz clock, and a 528-bit
loop-filter bus of a neighbouring block that crosses it through two register stages.

![Finished layout of the default flow (the fifth pass after its timing ECO, `make final-image`), cells coloured by unit without fill: the window manager (red) around and under the row of eight banks (dark grey, pairs abutting), the command unit (orange) in the south-west, the APB registers and configuration shadow (brown, yellow) in the south-east, the horizontal filter (green), the vertical filter (blue) in the north-west, the row file (purple) in its framed fence in the north-east, and the bus registers (cyan) in columns at the west and east edges](runs/final_layout.png)

**Release 1.0** is commit 0514c47 (`doc/release.rst`, `runs/release_1_0.rst`). The
block is **not signed off**: one check is open. `make signoff` at commit 1abbbe0 judged
the flow's default path, the fifth pass's routed database after its timing ECO:
`SIGNOFF OPEN rpr (not signed off): 28 passed; open: electrical`, with slack met in
both modes at every corner (SS setup +5.6 ps, FF hold +1.6 ps), routing, DRC, LVS,
clocks, IR drop, power and the rebuilt Liberty views passing, and all six of the
project's own checks passing. The open item, then on `signoff/pending`, was slew: 58 pins
over the 320 ps limit at SS (worst 352.6 ps), 46 at TT and 76 at FF, on long nets
whose drivers are SL already. Four attempts are recorded; the last, a slew ECO with
buffers that routes only the nets it changes (`runs/slew_eco.rst`), left 11 pins at
SS but broke the corner-to-corner spacing between its new wires and the held ones, so
it is outside the default path. `make release` at commit 0514c47 gave
`SIGNOFF FAIL rpr (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults`. Both runs used a kept build folder whose stages were up to date
by their content stamps; no run from an empty folder was made (about seven hours).
RTL frozen at commit 1f472f5.

**Since release 1.0** the flow has been changed for closure (`runs/closure_1_1.rst`):
synthesis without the constant cells, slew and capacitance repair with a 20% margin at
placement and global route, more of M2 and M3 kept free for the detailed router, and a
lower placement density. The table below is still release 1.0's, because no
`make signoff` has yet run on the new flow. Its run at commit 16c7809
reached global route with no overflow, no pin over 256 ps on the estimates, SS setup
+18.6 ps and FF hold +14.8 ps (1.0: 124 pins over 320 ps before its repair).
Its detailed route took 5,974 s at 14 threads (1.0: 15,486 s) and ended with 0
markers, and on the extracted parasitics SS setup was +15.0 ps, FF hold +4.6 ps and
no pin was over the slew limit at SS or FF, so the timing ECO changed nothing
(`runs/closure_1_1_layout.png`). The sign-off command, run on that database over its
kept build folder without `--record`, gave `SIGNOFF FAIL rpr (not signed off): 27
passed; failed: electrical, record`: every slew, capacitance, slack, clock, routing,
DRC, LVS, IR drop and power item passed (worst slew 285.5 ps at SS, 0 pins over at
every corner), electrical failed only on its pending row, under which nothing failed
any more, so the row was removed, and record failed on cell area and synthesized cell
count against release 1.0's `runs/signoff.csv` (13,582 against 14,000 um2, 82,344
against 84,097 cells, from the removal of the constant cells). `make signoff` from an
empty build folder, which writes a new record, is the next run.

## Targets and measured results

From the runs of release 1.0: `make signoff` at commit 1abbbe0 and `make release` at
commit 0514c47 (`runs/release_1_0.rst`), where the table names no other run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +5.6 ps (`u_window/u_banks/g_bank[7].addr[5]`), TNS 0, after the timing ECO (sign-off command, extracted; slack check PASS); TT +172.3 ps, FF +236.7 ps | `runs/release_1_0.rst` |
| Hold at FF | >= 0 | +1.6 ps, same run; TT hold +5.4 ps, SS hold +8.8 ps | `runs/release_1_0.rst` |
| Port register skew | within 50 ps of the mean | 35.6 ps worst on clk at SS, 0 of 1,546 port registers over; pclk 6.6 ps (same run; clocks check PASS) | `runs/release_1_0.rst` |
| APB clock | 200 MHz | met in the same run | `runs/release_1_0.rst` |
| Routing | no overflow, no violation | fifth pass: overflow 0 at global route, 0 violations after the 4th iteration of the detailed route (4.3 hours at 14 threads, 37.2 GB); the ECO keeps every wire; routing check PASS after the ECO | `runs/fifth_pass.rst`, `runs/release_1_0.rst` |
| Slew | <= 320 ps | **open**: 58 pins over at SS (worst 352.6 ps), 46 at TT, 76 at FF after the ECO; 121, 62 and 78 before it (second pass: 1,244, worst 631 ps) | `runs/release_1_0.rst`, `runs/fifth_pass_eco.rst` |
| 16 x 16 luma block, resident | <= 240 cycles | 213 cycles (`bench_block16_cycles`), also in the full sign-off run after the ECO | bench run `test=workload`, `runs/release_1_0.rst` |
| Primed strip throughput | >= 2.0 samples per cycle | 2.000 (lowest of vertical ratios 1, 1/2, 1/8) | same |
| Bench | every run passes | 16 of 16 items | `signoff --only lock,design,bench` |
| Bench on netlists | every run passes | 24 of 24 on the synthesized and the final netlists | `runs/release_1_0.rst` |
| Equivalence | proved | final netlist proved equal to the synthesized one, and matched to the RTL | `runs/release_1_0.rst` |
| Crossings | every crossing listed | every crossing listed, on the final netlist | `runs/release_1_0.rst` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.72% lines, 99.57% branches | `signoff --only coverage` |
| Cell count | about 50,000 placed | 84,097 synthesized; 95,374 in the final database after the ECO, plus taps and fill | `runs/release_1_0.rst` |
| Outline | 3:2 from 52% starting utilization | die 224.37 x 149.58 um, core inset 1.08 um, 52.0% | floorplan stage |
| Row file region | <= 12% of the core, next to the vertical filter | 11.50%, 0 of 8,207 row file cells outside, the nearest vertical filter cell 0.00 um from it, on the final database after the ECO | `runs/release_1_0.rst` (`make region`) |
| SLVT share | <= 35% of cells | 20.66% of 95,374 cells on the final database after the ECO | `runs/release_1_0.rst` (`make vt`) |
| Scan | 16 chains, 15 on clk and 1 on pclk | 15 x 950 and 649 flops, 14,899 in all, shifted through the final netlist after the ECO | `runs/release_1_0.rst` (scan-sim) |
| Early sign-off | constraints and taps | SIGNOFF PARTIAL, 5 of 5 groups pass | `make early` on the third pass's placed database |
| Static IR drop, power | <= 3% per rail | 1.96% (13.7 mV) on VSS, 0.63% (4.43 mV) on VDD, 65.6 mW on the bench workload (estimates, because the banks' power is only what their Liberty and the specification's figure per bank give) | `runs/release_1_0.rst` |
| DRC, LVS, antennas | clean | DRC 0 violations on the 69 of the die's 345 windows that the deck ran on, LVS clean, antennas not applicable (the kit has no antenna rules), after the ECO | `runs/release_1_0.rst` |

The cell count is above the plan's figure because the window's residency tags and
request queue, the row file's eight 16:1 read ports and the filters' carry-save trees
are larger than first estimated. `LANES` stays at 2, because one lane would halve the
throughput below the specified figures. `doc/plan.rst` gives the counts per unit.

## What is open

- Slew in release 1.0: after its timing ECO, 58 pins are over the 320 ps limit at SS
  (worst 352.6 ps), 46 at TT and 76 at FF, on 15 long nets. Four attempts after the
  detailed route are recorded (`runs/fifth_pass_eco.rst`, `runs/slew_eco.rst`,
  `runs/groute_slew_trial.rst`). The flow since then repairs with a 20% margin at
  placement and global route, and its run B had no pin over the limit at any corner
  in the sign-off command (`runs/closure_1_1.rst`), so `signoff/pending` is empty.
- So there is no SIGNOFF PASS yet. Release 1.0 was made with the verdict as the
  command gave it, because slew had had more than three attempts (`doc/release.rst`).
- The hand-off views are built by `make views` (and again by `make release`) from the
  default path's final database. Release 1.0's SS and FF Liberty files were committed
  in `views/` at commit 0514c47, with `[[rebuilt]]` entries that compared each build
  with them; both were taken out with the flow's changes, because they describe 1.0's
  layout, and the next release commits its own. The manifest of the release run is in
  `runs/release_1_0.rst`.
- No run has started from an empty build folder: release 1.0's runs reused the stages
  that were up to date by their content stamps, and run B was built stage by stage
  over its own folder.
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
| `make eco` | timing ECO on the routed database by threshold-voltage swaps, which keep every wire; finishing starts from it (`FINISH_INPUT` names another database) |
| `make eco-route` | ECO with new or resized cells on the routed database (`ECO_CHANGES=FILE`, or `ECO_DEMO_BUFFERS=N`), legalized alone and routed incrementally; not in the default path (`runs/closure_1_1.rst`) |
| `make slew slew-vt` | slew ECO with buffers, which routes only the changed nets and those it frees beside the new cells, with every other net held as a special net, then threshold-voltage swaps after it; not in the default path (`FINISH_INPUT=5_slew_vt.odb` takes it), because its first result broke the M2 and M3 corner-to-corner spacing (`runs/slew_eco.rst`) |
| `make final-image` | `runs/final_layout.png`, the finished layout's cells coloured by unit |
| `make views` | hand-off views: LEF, Liberty at SS and FF, netlists, SPEF, SDC, GDS, pin map and manifest |
| `make model` | the Murphi models of the window protocol (needs the `rumur` package) |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | every stage to the GDS and the hand-off views, then `signoff run signoff/rpr.toml --record` and the own checks (scan shift, four-state run, region and SLVT share on the final database, floorplan and scan) |
| `make release` | the hand-off views built again from the final database, then every step of `make signoff` with `--release` in place of `--record` (the sign-off command refuses both together), so that its record check compares the figures with `runs/signoff.csv` (`doc/release.rst`) |

The tools needed are OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys
with its slang front end, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout, and
the installed `signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. `build/` may be a link to a folder elsewhere.

Every stage depends on a stamp of its scripts' content, so a new checkout over a kept
build folder reruns only the stages whose inputs changed. From an empty folder,
`make signoff` is expected to take about four hours on 15 cores with the present flow,
from its stage times: the detailed route, which cannot be resumed once stopped
(`runs/fourth_pass.rst`), took 1.66 hours at fourteen threads and peaked at 36.5 GB,
and the global route 35 minutes (`runs/closure_1_1.rst`); release 1.0's detailed route
took 4.3 hours (`runs/fifth_pass.rst`). The timing ECO then takes about 7 minutes, finishing 6 to 8
minutes, the views 6 minutes, the sign-off command about 42 minutes and 12.5 GB, and
the own checks about 10 minutes (`runs/fifth_pass_eco.rst`, `runs/slew_eco.rst`). The
slew ECO, outside the default path, took 2.6 hours in three routing rounds at up to
32.6 GB (`runs/slew_eco.rst`).

## Documents

- `doc/interface.rst`: ports, command and data formats, registers, ordering, resets.
- `doc/plan.rst`: units, pipeline, sizes, floorplan, clocking, budgets, verification.
- `doc/window.rst` and `doc/cdc.rst`: the window protocol and the clock-domain crossings.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: the state of release 1.0 and how a release is made.
- `runs/`: records of the runs that decided something.

# Flutemouth-RPR

Flutemouth-RPR is the reference picture resampling interpolator of a VVC decoder SoC.
It takes block commands and reference samples and returns the 14-bit intermediate
prediction samples of H.266 fractional-sample interpolation (10-bit video, luma and
chroma, regular, 1.5x and 2x filter sets) for blocks whose reference picture differs in
size from the current picture. It is one flat ASAP7 block at 1.0 GHz with eight
256 x 64 SRAM banks, an APB4 register port on its own 200 MHz clock, and a 528-bit
loop-filter bus of a neighbouring block that crosses it through two register stages.

![Finished layout of release 1.3 (the ECO database of `make signoff` at commit cebad80, drawn by `flow/layout_image.py`), cells coloured by unit without fill: the window manager (red) around and under the row of eight banks (dark grey, pairs abutting), the command unit (orange) in the south-west, the APB registers and configuration shadow (brown, yellow) in the south-east, the horizontal filter (green), the vertical filter (blue) in the north-west, the row file (purple) in its framed fence in the north-east, and the bus registers (cyan) in columns at the west and east edges](runs/final_layout_1_3.png)

**Release 1.3** is the engineering change `strip_fill_wait` on release 1.2's database
(`doc/release.rst`, `runs/eco_strip_fill_wait.rst`). At `LANES` = 4 a Cb or Cr block
two samples wide gives only its own samples, `CNT_FILL_WAIT` no longer counts cycles
that wait for the lookup rather than a fill, and the hand-off SDC files are plain SDC
that reads without the sign-off installation. The outline, pins and clock tree are
those of 1.1. `make signoff` ran as a chain from an empty build folder at commit
f10d4e5, resumed in the same build folder at later commits, each run finding the
earlier stages up to date. Its last run, at commit cebad80, gave
`SIGNOFF PASS rpr_strip_fill_wait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`,
and the own checks passed. `make release` at commit 0ba62a7, which adds that run's
views and record, gave
`SIGNOFF PASS rpr_strip_fill_wait: 31 passed; not applicable: antenna, levels, faults`
(rebuilt 2 of 2, record 17 of 17) and the own checks passed. No single uninterrupted
`make signoff` from an empty build folder exists for 1.3, because the chain takes
longer than one session on this machine.

**Release 1.2** is the engineering change `counter_clear` on release 1.1's database: a
write to a stall counter clears it, and a read of an unlisted address returns zero
(`doc/release.rst`, `runs/eco_counter_clear.rst`). The outline, pins, placement and
clock tree are those of 1.1. `make signoff` at commit 0812373, over the build folder of
release 1.1's record run (the 1.1 stages were up to date and not run again), applied the
ECO and gave `SIGNOFF PASS rpr_counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`,
with the `[frozen]` and goal checks passing, and the own checks passed on the ECO
database. That run had uncommitted changes to two goals of the ECO's configuration,
which commit 4dd10b9 holds with the views and the record. `make release` at commit
4dd10b9, over the same build folder, gave
`SIGNOFF PASS rpr_counter_clear: 31 passed; not applicable: antenna, levels, faults`
(rebuilt 2 of 2, record 17 of 17) and the own checks passed. Its stages were later rebuilt from an empty build folder in the chain of
release 1.3, and `make signoff-1.2` passed on that database (see What is open).

**Release 1.1** is commit 05d2304 (`doc/release.rst`, `runs/release_1_1.rst`). The
block is **signed off**. `make signoff` at commit 3674df9, from an empty build folder
and alone on the machine, rebuilt every stage in 14,407 s (4.0 hours, 1.99 of them in
the detailed route, peak 35.9 GB) and gave
`SIGNOFF PASS rpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`,
and all five of the project's own checks passed in the same run. `make release` at
commit 05d2304, which adds that run's Liberty views and record, judged the same
database under the release bars: `SIGNOFF PASS rpr: 30 passed; not applicable: frozen, antenna, levels, faults`. RTL frozen at commit 1f472f5.

Release 1.0 (commit 0514c47, `runs/release_1_0.rst`) was not signed off: 58 pins were
over the slew limit at SS, and its runs reused a kept build folder. The flow was then
changed for closure (`runs/closure_1_1.rst`): synthesis without the constant cells,
slew and capacitance repair with a 20% margin at placement and global route, more of
M2 and M3 kept free for the detailed router, and a lower placement density.

## Targets and measured results

Releases 1.2 and 1.3 against 1.1, from the sign-off command in `make signoff` at
commit 0812373 and `make release` at commit 4dd10b9 for 1.2
(`runs/eco_counter_clear.rst`), and in `make signoff` at commit cebad80 and
`make release` at commit 0ba62a7 for 1.3 (`runs/eco_strip_fill_wait.rst`); every
other target of the table below measured the same or within the record check's 2% in
those runs.

| Figure | Release 1.1 | Release 1.2 | Release 1.3 |
| --- | --- | --- | --- |
| Setup, functional, SS / TT / FF | +15.0 / +182.7 / +237.6 ps | +15.3 / +183.0 / +238.2 ps | +20.5 / +182.8 / +238.0 ps |
| Setup, shift, SS / TT / FF | +413.5 / +621.1 / +732.2 ps | +168.4 / +448.4 / +595.0 ps (the clear's crossing paths) | +168.4 / +448.4 / +595.0 ps |
| Hold, SS / TT / FF | +9.8 / +7.4 / +4.6 ps | +10.0 / +7.7 / +5.1 ps | +22.1 / +16.2 / +5.3 ps |
| Worst slew at SS | 285.5 ps | 286.4 ps | 286.4 ps |
| Port register skew, clk at SS | 41.3 ps | | 41.4 ps |
| Cells in the final database | 92,610 | 92,809 (621 added, 422 removed, 0 moved) | 93,077 (274 added, 6 removed, 12 resized, 0 moved) |
| Row file region, SLVT share | 11.49%, 17.94% | | 11.49%, 18.07% |
| Routing, DRC, LVS | clean | clean, 1,282 nets rerouted | clean, 415 nets rerouted |
| IR drop, power | 1.73% (VSS), 65.54 mW | 1.73% (VSS), 65.54 mW (estimates) | 1.73% (VSS), 65.56 mW (estimates) |

From the runs of release 1.1: `make signoff` at commit 3674df9 and `make release` at
commit 05d2304 (`runs/release_1_1.rst`), where the table names no other run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +15.0 ps (`u_window/u_banks/g_bank[1].addr[0]`), TNS 0 (sign-off command, extracted, 5% OCV); TT +182.7 ps, FF +237.6 ps; shift mode +413.5 ps at SS | `runs/release_1_1.rst` |
| Hold at FF | >= 0 | +4.6 ps, TNS 0; TT +7.4 ps, SS +9.8 ps, the same in shift mode | `runs/release_1_1.rst` |
| Port register skew | within 50 ps of the mean | 41.3 ps worst on clk at SS, 0 of 1,542 port registers over; pclk 9.5 ps, 0 of 85 | `runs/release_1_1.rst` |
| APB clock | 200 MHz | met in the same run | `runs/release_1_1.rst` |
| Slew, capacitance | <= 320 ps, Liberty limits | 0 pins over at SS, TT and FF; worst slew 285.5 ps at SS, worst load 12.2 fF of 23.04 | `runs/release_1_1.rst` |
| Routing | no overflow, no violation | 0 overflow at global route; 0 router markers after the 6th detailed route iteration (28,038 after the 0th); routing check 0 violations, 0 of 93,095 nets open | `runs/release_1_1.rst` |
| 16 x 16 luma block, resident | <= 240 cycles | 213 cycles (`bench_block16_cycles`), on the RTL and the final netlist | `runs/release_1_1.rst` |
| Primed strip throughput | >= 2.0 samples per cycle | 2.000 (lowest of vertical ratios 1, 1/2, 1/8) | same |
| Bench | every run passes | 16 of 16 items | same |
| Bench on netlists | every run passes | 24 of 24 on the synthesized and the final netlists | same |
| Equivalence | proved | final netlist proved equal to the synthesized one (693 outputs, 14,650 registers); against the RTL 14,926 of 14,954 register next states proved and 28 of 45,631 compare points covered only by 64 random runs of 20,000 cycles, with 0 differences (with `scan_en` at 0) | same |
| Crossings | every crossing listed | 685 crossings, every one listed, on the final netlist | same |
| Mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | same |
| Coverage | 90% lines and branches | 99.72% lines, 99.57% branches | same |
| Cell count | about 50,000 placed | 82,344 synthesized; 92,610 in the final database, plus 4,252 taps and fill | same |
| Outline | 3:2 from 52% starting utilization | die 224.37 x 149.58 um, core inset 1.08 um, 52.0% | floorplan and scan check, same run |
| Row file region | <= 12% of the core, next to the vertical filter | 11.49%, 0 of 8,278 row file cells outside, the nearest vertical filter cell 0.00 um from it, on the final database | `runs/release_1_1.rst` (`make region`) |
| SLVT share | <= 35% of cells | 17.94% of 92,610 cells on the final database | `runs/release_1_1.rst` (`make vt`) |
| Scan | 16 chains, 15 on clk and 1 on pclk | 15 chains of 933 or 934 flops and one of 649, 14,650 in all, shifted through the final netlist | `runs/release_1_1.rst` (scan-sim) |
| Early sign-off | constraints and taps | SIGNOFF PARTIAL, 5 of 5 groups pass | `make early` in CI on the placed database |
| Static IR drop, power | <= 3% per rail | 1.73% (12.1 mV) on VSS, 0.57% (3.96 mV) on VDD, 65.5 mW on the bench workload (estimates, because the banks' power is only what their Liberty and the specification's figure per bank give) | `runs/release_1_1.rst` |
| DRC, LVS, antennas | clean | DRC 0 violations on the 69 of the die's 345 windows that the deck ran on, LVS clean, antennas not applicable (the kit has no antenna rules) | `runs/release_1_1.rst` |

The cell count is above the plan's figure because the window's residency tags and
request queue, the row file's eight 16:1 read ports and the filters' carry-save trees
are larger than first estimated. `LANES` stays at 2, because one lane would halve the
throughput below the specified figures. `doc/plan.rst` gives the counts per unit.

## What is open

- The passing `make signoff` of release 1.3 is the last run of a chain from an empty
  build folder, resumed across sessions and commits (f10d4e5 to cebad80) in one build
  folder, because the chain takes longer than 8 hours on this machine (its detailed
  route of 1.1 took 12,062 s against 7,150 s in the 1.1 record, and the ECO's first
  held-wire route 5,895 s). No single uninterrupted run exists.
- Release 1.2's database was rebuilt in that chain with the figures of its record, and
  `make signoff-1.2` at commit 1523de0 over the same build folder gave ``SIGNOFF PASS rpr_counter_clear: 31 passed; not applicable: antenna, levels, faults`` (rebuilt 2 of 2, record 17 of 17), with the views built again from the rebuilt database equal to the committed ones. The own checks were not run on the 1.2 database in this run. The same
  caveat of a chain across sessions applies to it.
- The ECO stages before the one-corner hold floor read the constraints before the SPEF
  and over SS and FF together, so the reference register of their port budgets is not
  the sign-off command's, and their hold figures on input paths can be off by up to
  14.5 ps (`runs/eco_strip_fill_wait.rst`). The one-corner hold floor of 1.3 reads
  them as the sign-off command does, and still read its worst SS path 0.4 ps better.
- Routed, the ECO's fill-wait cone missed SS setup by 245.7 ps, because its cells sit
  at the centres of inputs that lie about 110 um apart, and the place stage had timed
  its nets without wire load. A setup repair stage after the route buffers the cone's
  long nets by a fixed rule, because OpenROAD's `repair_timing` stops with a
  segmentation fault on the routed database.
- Nothing in the sign-off command is open, and `signoff/pending` is empty. In release
  1.1's record run the lock check was not applicable, because that checkout had no
  locked copy of the specification's limits beside it; both runs of 1.3 compared them.
- The margins are thin: setup at SS +20.5 ps and hold at FF +5.3 ps in release 1.3,
  +15.0 ps and +4.6 ps in 1.1.
- The routed ECO with new cells, `make eco-route`, still costs about a full detailed
  route: on the release database, 12 buffers took a 31-minute 0th iteration over the
  whole die with 2,856 markers after it, and the run was stopped in its 1st iteration
  (`runs/release_1_1.rst`). The default path's ECO swaps threshold voltages and keeps
  every wire.
- Two clock gates that placement cloned have names that OpenROAD's SPEF writer does
  not escape, so the flow's own timing after extraction lacks the parasitics of their
  nets (0.13 and 0.20 fF on their outputs). The views' SPEF escapes them, which the
  views check confirms in release 1.3, and the sign-off command's own extraction has
  them (`runs/release_1_1.rst`).
- The two uncovered branches cannot be reached by a legal command at `LANES` = 2
  (`tb/README.rst`).
- Timing, power and IR drop that involve the SRAM banks rest on a typical-only Liberty
  with a 10% derate, so those figures are estimates.
- In shift mode, with `scan_en` at 1, OpenSTA 3.1.0 disables the `CLK` to `GCLK`
  arc of all 386 clock gates (`report_disabled_edges` gives `constant SE=1`), so the
  flops behind them are not timed in that mode: on release 1.1's final database the
  views' own timing comparison found 2,764 setup endpoints timed and 26,353
  unconstrained, with the constraints and with `rpr_shift.sdc` alike. Whether the
  sign-off command's shift-mode timing sees the same has not been checked.
- The testbench's own strip figure (`bench_strip_samples_per_cycle`) adds up the
  samples of its three ratios under Verilator 5.046, so it could hide a slower ratio;
  `make throughput` measures each ratio on its own (`runs/throughput.rst`).
- The window unit testbench counts fill waits but does not check them; the rule for
  `CNT_FILL_WAIT` is checked by the top-level `stalls` run only.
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
| `make views` | hand-off views: LEF, Liberty at SS and FF, netlists, SPEF, plain SDC of each mode, GDS, pin map and manifest, then `views-check` |
| `make model` | the Murphi models of the window protocol (needs the `rumur` package) |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | every stage of release 1.1 to its final database, the engineering changes `counter_clear` (release 1.2) and `strip_fill_wait` (release 1.3) on it in turn, the hand-off views of the last database, then `signoff run signoff/rpr_strip_fill_wait.toml --record` and the own checks on that database (scan shift, four-state run, region and SLVT share, floorplan and scan) |
| `make signoff-1.1`, `make signoff-1.2` | the sign-off command on release 1.1's or 1.2's own database and views (`signoff/rpr.toml`, `signoff/rpr_counter_clear.toml`) |
| `make counter-clear-finish`, `make strip-fill-wait-finish` | the stages of one ECO: patched copy, resynthesis, changed cones, placement and repair, held-wire route, threshold-voltage ECO, (for strip_fill_wait) setup repair with its own route and threshold-voltage ECO, hold floor, hold floors of one corner at FF and SS, finishing, into `build/eco/NAME/` (`eco/NAME/eco.mk`); `make runs/final_layout_1_3.png` draws the 1.3 layout |
| `make strip-fill-wait-ci` | bench and mutants of the release 1.3 copy, and its top-level testbench at `LANES` = 4 (`strip-fill-wait-lanes`); CI runs it |
| `make throughput` | the throughput figures of the interface specification at 2 and 4 lanes, on the release 1.3 copy (`runs/throughput.rst`) |
| `make release` | the hand-off views built again from the final database, then every step of `make signoff` with `--release` in place of `--record` (the sign-off command refuses both together), so that its record check compares the figures with `runs/signoff.csv` (`doc/release.rst`) |

The tools needed are OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys
with its slang front end, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout, and
the installed `signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. `build/` may be a link to a folder elsewhere.

Every stage depends on a stamp of its scripts' content, so a new checkout over a kept
build folder reruns only the stages whose inputs changed. From an empty folder,
`make signoff` took 14,407 s alone on 15 cores at the pinned thread counts
(`runs/release_1_1.rst`): synthesis 277 s, placement 806 s, clock tree 455 s, global
route 2,030 s, detailed route 7,150 s at fourteen threads with a peak of 35.9 GB, timing
ECO 287 s, finishing 313 s, views 239 s, the sign-off command about 34 minutes, and the
own checks 594 s. The detailed route cannot be resumed once stopped
(`runs/fourth_pass.rst`).

## Documents

- `doc/interface.rst`: ports, command and data formats, registers, ordering, resets.
- `doc/plan.rst`: units, pipeline, sizes, floorplan, clocking, budgets, verification.
- `doc/window.rst` and `doc/cdc.rst`: the window protocol and the clock-domain crossings.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: the releases and how a release is made.
- `runs/`: records of the runs that decided something.

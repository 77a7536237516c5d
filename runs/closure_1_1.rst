Closure for release 1.1: estimates, repair margins and routing time
====================================================================

Release 1.0 left 58 pins over the 320 ps slew limit at SS on 15 long nets, and its
detailed route took 4.3 hours, so the flow could not be rebuilt from an empty build
folder within a working session. This record covers the changes to the flow that
address both, each judged at placement or global route, and what was measured. The
RTL is unchanged.

Runs
----

All runs used the pinned thread counts given below and the flow's scripts at the
commit named, each in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - What it gave
   * - 1.0 rebuild: empty build folder, ``make route DROUTE_END_ITER=1``, 8 threads to
       global route, 10 in the detailed route
     - release 1.0 (71b918c)
     - the 1.0 database up to the 1st iteration of the detailed route, for the
       correlation (C12) and the markers (C15)
   * - trial A: new synthesis, repair and layer shares, placement density 0.6
     - this change with a placement density of 0.6, a 120 um wire length limit, a
       10 ps hold margin, the platform's placement estimate and no repair after
       hold; 4 threads
     - global route; the 0th iteration of the detailed route alone (10 threads)
   * - run B: the committed flow
     - 16c7809, 5 threads to global route, 14 in the detailed route and the ECO
     - global route, detailed route, timing ECO and finishing

Run B's placement ran before one comment of ``flow/place.tcl`` was reworded for
commit 16c7809; no command changed, and the placement stage's content stamp was
renewed by hand so that the later stages did not run again.

A first start of the 1.0 rebuild's detailed route ran at 8 threads instead of 12,
because ``BACK_THREADS=8`` on make's command line overrode the route stage's own
thread count; it was stopped after pin access and started again at 10 threads.

The rebuild repeated 1.0 exactly where both were measured: 33,143 markers after the
0th iteration and 5,296 after the 1st, SS setup +3.8 ps and FF hold +9.2 ps after
the global route's repair.

C12: global route estimate against extraction
---------------------------------------------

``flow/correlate.tcl`` writes a table of every net from the global route database
(lengths per layer from the guides, estimated R and C, worst load slew at SS and FF)
and from the routed database after extraction with the flow's rules.
``scripts/correlate.py compare`` joins them (95,871 of 95,871 nets) and fits the
layer values by least squares over all nets, weighted by length. The routed database
was the rebuild's after its 1st detailed route iteration, extracted in 226 s. Ratios
are estimate over extraction, median and 90th percentile, at the platform's values:

.. list-table::
   :header-rows: 1

   * - Signal nets, routed length
     - Nets
     - C
     - R
     - Slew SS
     - Slew FF
     - Largest shortfall SS/FF (ps)
   * - under 20 um
     - 85,005
     - 1.68/3.91
     - 1.47/2.16
     - 1.05/1.12
     - 1.04/1.11
     - 22.5/28.8
   * - 20 to 50 um
     - 3,704
     - 1.02/1.34
     - 1.08/1.23
     - 1.00/1.11
     - 0.98/1.09
     - 57.2/67.8
   * - 50 to 100 um
     - 2,159
     - 0.99/1.27
     - 1.04/1.15
     - 0.96/1.09
     - 0.93/1.08
     - 94.5/117.7
   * - 100 to 200 um
     - 1,975
     - 0.97/1.14
     - 1.03/1.11
     - 0.94/1.09
     - 0.92/1.08
     - 90.8/83.5
   * - over 200 um
     - 23
     - 0.96/1.03
     - 1.02/1.05
     - 0.95/1.04
     - 0.95/1.05
     - 106.6/70.3

Clock nets (2,936) read 1.06 in median slew at SS and 1.07 at FF, with a largest
shortfall of 8.3 and 9.5 ps. One net was over 320 ps at SS on the estimate, 28 after
extraction (8 and 1 at FF).

The long nets are already within 6% in median slew, and their capacitance within 3%.
The misses are a tail: the worst nets are 40% short, for example ``net12492`` (BUFx2,
214 um, 249.1 ps estimated against 355.7 ps extracted, 33.8 against 47.8 fF) and
``net14777`` (107 um on M6 in both routes, capacitance 55% over the estimate), which
points to coupling to neighbouring wires rather than to a layer's average. Short nets
are overstated, with a median capacitance of 1.68 times the extracted one, from the
stubs that the estimate draws from each pin to the centre of its routing cell.

The fit over all nets therefore lowered M2 to 0.43 of the platform's resistance and
0.60 of its capacitance, and moved the other layers by 0.86 to 1.22. The estimate
was then run again with those values:

.. list-table::
   :header-rows: 1

   * - Signal nets, routed length
     - Slew SS, platform
     - Slew SS, fitted
     - Largest shortfall SS, platform
     - Largest shortfall SS, fitted
   * - under 20 um
     - 1.05/1.12
     - 1.00/1.06
     - 22.5
     - 34.2
   * - 50 to 100 um
     - 0.96/1.09
     - 0.92/1.10
     - 94.5
     - 147.0
   * - 100 to 200 um
     - 0.94/1.09
     - 0.93/1.12
     - 90.8
     - 160.0

With the fitted values the high fan-out nets that run mostly on M2 came out 30% short
(``u_rowfile/net12241``, BUFx5, 174 um: 189.9 ps against 349.9 ps), and of the 28
nets that extraction put over 320 ps at SS, 22 were over 256 ps (the limit less 20%)
on the fitted estimate against 27 on the platform's. A fit of M3 to M7 alone took M3
to 0.28 of its resistance in the same way. The global route therefore keeps the
platform's layer values, and the margin carries the tail (C13, C14). The hold side of
the fit's aim is met by a wider hold margin at global route (C14).

The placement estimate, which has no route, was compared with the same extraction
over the same netlist: extraction gave 1.135 times its total capacitance and 1.30
times its total resistance, and nets over 20 fF were 37% short in capacitance.
``flow/parasitics.tcl`` scales the placement estimate's signal wire values by those
two factors. Placement, clock tree, global route and the ECO all take their values
from that file.

C13: repair with margin at placement
------------------------------------

``repair_nets`` repairs in three passes and counts the new cells of each by unit: the
Liberty limits alone, a wire length limit of 160 um, and 20% slew and capacitance
margins. The wire length follows the resizer's own figure (RSZ-0065: a repeater
closer than 162 um adds delay); at 120 um, trial A's global route buffered 587 nets,
495 of them top-level bus and port nets.

A fan-out limit was tried on the 1.0 netlist's placement and dropped. 124 nets drive
over 64 loads and 1,084 over 24 (the largest 126), mostly the row file's read selects
and the request queue's pointers. The resizer met either limit by buffers in series,
each with the limit's count of loads (``fanout20067`` to ``fanout20065`` on
``u_window/u_request/fill_ptr[1]``), and SS setup after placement fell from +56.3 ps
to -77.8 ps at 64 and -228.6 ps at 24. The slew and capacitance margins size those
nets by load and wire instead.

Row file repeaters: a buffer that repair puts on a net leaving the fence serves the
wire between the row file and the vertical filter, as a repeater at a unit boundary
does, and is not a row file cell. Such buffers that lie outside the fence get a
top-level name (``rowfile_repeater_N``) and stay out of the fence group, so
legalization leaves them on the wire; buffers inside the fence stay row file cells.
In run B one was renamed at placement.

Placement of run B:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 rebuild
     - Run B
   * - repair at placement, new cells (limit / wire length / margin)
     - 317 (limit only)
     - 3 / 0 / 3
   * - SS setup, FF hold (ps, ideal clocks)
     - +56.3, -64.8
     - +49.6, -69.4
   * - design area
     - 18,474 um2
     - 17,955 um2
   * - fence: fill after the clock tree, densest 10 um window at placement / after the tree
     - 29.6%, 37.2% / 43.8%
     - 29.8%, 37.4% / 44.6%

The placement estimate stays short of the routed wires even when scaled, so the
margin found little to do at placement; the global route does most of the repair
(C14).

C14: repair at global route
---------------------------

The global route repairs slew and load with the same passes and margins, then setup
(40 ps margin), then hold at both corners (15 ps, up from 10, because extraction
took 9.7 ps from 1.0's FF hold), then slew again on the nets of the new hold cells,
and it repeats slew and hold once more if the incremental route left pins over
256 ps. In trial A a delay cell from hold repair drove a 38.7 um wire at 330 ps, which
the repair after hold now catches.

Run B's global route stage (2,071 s at 5 threads), from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup (ps)
     - FF hold (ps)
     - Pins over 320 / 256 ps (nets)
     - New cells
   * - global route, before repair
     - +7.6
     - -55.7
     - 23 (4) / 229 (19)
     -
   * - first round: slew (limit / wire length / margin), setup, hold, slew after hold
     - +18.6
     - +4.3
     - 0 / 16 (11)
     - 5 / 4 / 22; 1,777 hold cells; 0
   * - second round: slew, hold, slew after hold
     - +18.6
     - +14.8
     - 0 / 0
     - 14 hold cells
   * - 1.0 rebuild, after its repair (for comparison)
     - +3.8
     - +9.2
     - 1 over 320 (``place15146/A``, 398.2 ps)
     - 3 hold cells

No round left overflow, and no pin was over 290 ps at the end, on the estimates. The
setup repair did not reach its 40 ps margin (one path at +18.6 ps), and SS hold
went from -25.8 ps before the repair to +26.8 ps after it. The hold repair is larger
than 1.0's: before it, FF hold read -55.7 ps, against -40.1 ps in trial A (density
0.6, whose repair at a 10 ps margin added 983 hold cells) and -14.7 ps in the 1.0
rebuild. Cells: 83,824 placed, 90,768 after the tree, 92,610 after global
route (1.0 rebuild: 87,565, 94,278 and 95,374), of which 7,244 HB delay cells
(6,433), 70 tie cells (2,714), and 4,252 taps in both.

C15: detailed route time
------------------------

The 0th iteration of the 1.0 rebuild, 35.1 minutes at 10 threads (1.0: 54.7 minutes
at 14), left 33,143 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    521      0    353      0     65      0     22      0
   EOL                  0   1415      0    253      0    251      0     36      0      9      0      0
   Metal Spacing      190    665      0   1995      0   1095      0    226      0     30      0      2
   Recheck             30   6011      0   3897      0   1066      0    240      0     54      0      8
   Short                0   2059     91    656     32    828     51    171     12    208      3      0
   eolKeepOut           0   8436      0    841      0   1157      0    120      0     42      0      0

Its 1st iteration took 51.8 minutes and left 5,296 (M2 2,755, M3 1,577; EOL keep-out
on M2 1,614), peak 35.2 GB. The markers gather at x = 60 to 140 um in the south band
(y = 20 to 60 um) and the north band (y = 100 to 130 um); the densest 10 um window
held 87. The global route used 60% of what it left of M2, 48% of M4 and 46% of M6,
but 14% of M5 and 5% of M7, and the detailed route put 585,000 vias between M2 and
M3. The cell density map of the same database (``flow/density_map.tcl``) showed the
south band at 60 to 81% cells in 10 um windows while the north-west and south-east
corners, 3,800 um2, held almost none. Non-default rules were not the cause: 778 of
the 2,936 clock nets carry one, the gated trees' roots, all on M4 to M7.

Two changes followed. The global route keeps 65% of M2 and 50% of M3 free and 15% of
the layers above, against 50% and 25%; on the 1.0 rebuild's clock tree database that
cut M2 demand by 32% and M3 by 17%, raised M5 by 44%, and left no overflow. Trial A,
with that change and the new synthesis, left 30,976 markers after its 0th iteration
(M2 eolKeepOut 7,971, M2 shorts 1,165 against 2,059), in 38.6 minutes, 6.5% fewer.
Global placement then takes a target density of 0.5 instead of 0.6, just above the
48% of the free core that the cells outside the fence fill at that point; run B's
placement has the south band at 46 to 54% and the corners filled.

Run B's detailed route, at 14 threads with the machine shared by nothing but this
session's own short reports, took 5,974 s (1.66 hours) in all and peaked at 36.5 GB
(``/usr/bin/time``), and ended with 0 markers and 0 antenna violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1.0 (14 threads), minutes / markers after
     - Run B (14 threads), minutes / markers after
   * - pin access and set-up
     - 5.6 / -
     - 2.5 / -
   * - 0th
     - 54.7 / 33,143
     - 26.4 / 28,038
   * - 1st
     - 85.3 / 5,296
     - 35.1 / 3,365
   * - 2nd
     - 65.7 / 3,679
     - 20.4 / 2,226
   * - 3rd
     - 35.5 / 101
     - 9.6 / 66
   * - 4th and later
     - 9.6 / 0
     - 4.5 / 0 (after the 6th)
   * - whole stage
     - 258 / 0
     - 100 / 0

Run B's 0th iteration left 15% fewer markers than 1.0's (M2 eolKeepOut 7,242 against
8,436, M2 shorts 1,214 against 2,059), and its 1st iteration 36% fewer.

Part of the gain is not the flow's. The 1.0 rebuild's detailed route, the same work
as 1.0's with the same markers, took 35.1 and 51.8 minutes for its first two
iterations at 10 threads, beside this session's other runs (up to about 8 more
threads), against 54.7 and 85.3 minutes at 14 threads in 1.0. What slowed 1.0's
route was not found; its record does not say what else ran beside it. Against the
rebuild, at 10 threads, run B's first two iterations at 14 threads were 25% and 32%
shorter.

C16: ECO with a routed database
-------------------------------

``make eco-route`` (``flow/eco_route.tcl``, procedures in ``flow/eco_incremental.tcl``)
reads ``5_eco.odb``, makes the changes of a list (``ECO_CHANGES``: ``buffer NET
[LOAD_PINS...] MASTER``, ``resize INSTANCE MASTER``) or buffers the N nets with the
worst slew at SS (``ECO_DEMO_BUFFERS``), legalizes only the new and resized cells
after ``join_fence``, destroys the wires of the nets whose pins changed or moved, and
routes incrementally with the detailed route stage's options. On DRT-1231 it
destroys the named nets' wires and routes once more. It fails on markers, unrouted
changed nets or antenna violations, and writes ``5_eco_route.odb``; the default path
still finishes ``5_eco.odb``. The procedure was run on the flow's small ``gcd``
example: four to six buffers routed clean in 32 to 43 s against 49 s for the whole
route, and a change list that named a missing net failed as it should. The rerun
after DRT-1231 has not been exercised. When this record was written, the stage had
not been measured on this block, because no routed database of the new flow existed
when the session's time allowed a second route. It was measured later on release
1.1's database, and stopped during its 1st iteration (*Release 1.1*).

C17: rebuild from an empty build folder
---------------------------------------

When this record was written, ``make signoff`` had not yet run from an empty build
folder. It was run afterwards at commit 3674df9, took 14,407 s and gave SIGNOFF PASS
(*Release 1.1*). The earlier estimate of about four hours came from run B's stage times
(placement 830 s, clock tree 463 s and global route 2,071 s at 5 threads; detailed
route 5,974 s at 14; timing ECO 54 s of extraction and about 4 minutes; finishing
257 s) and those of 1.0 for synthesis, the views, the sign-off command (about 40
minutes) and the own checks (about 12 minutes).

Release 1.0's committed Liberty views and their ``[[rebuilt]]`` entries describe its
layout and would fail against any new one, so both are taken out in this record's
commit. A ``make signoff`` from an empty build folder at that commit can then be
followed by a commit of the new views, their entries and the record that touches no
stamped input, and ``make release`` over the same build folder.

After extraction of run B's detailed route, the timing ECO read (SS setup, FF hold,
and pins over the slew limit at either corner)::

   5_eco_before ss setup: worst slack 15.0 ps, total negative slack 0.0 ps
   5_eco_before ff hold: worst slack 4.6 ps, total negative slack 0.0 ps
   eco: 0 pins over the slew limit
   eco: 0 cells swapped: 0 for slew, 0 for setup, 0 for hold

against SS setup -12.2 ps, FF hold -0.5 ps and 131 pins over the limit at either
corner (worst 378.4 ps) before 1.0's ECO.

The sign-off command then judged run B's finished database over its build folder,
without ``--record`` (``signoff run signoff/rpr.toml -j 14``, 1,754 s, 12.6 GB), so
this is not the run from an empty folder that C17 asks for::

   FAIL  electrical   13 of 14 items passed, 610 s
           fail pending/*: nothing fails under the pending row rpr:electrical: remove the row
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 13582, recorded as 14000 (within 280)
           fail synth_cells: 82344, recorded as 84097 (within 1.68e+03)
   SIGNOFF FAIL rpr (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The record check compares with release 1.0's
``runs/signoff.csv``, which a ``make signoff`` with ``--record`` rewrites; the cell
area and count moved with C18. The pending row was removed, since nothing fails under
it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0
     - Run B
   * - setup WNS func SS / TT / FF (ps)
     - +5.6 / +172.3 / +236.7
     - +15.0 / +182.7 / +237.6
   * - hold WNS func SS / TT / FF (ps)
     - +8.8 / +5.4 / +1.6
     - +9.8 / +7.4 / +4.6
   * - setup WNS shift SS / TT / FF (ps)
     - +420.9 / +626.3 / +735.4
     - +413.5 / +621.1 / +732.2
   * - TNS
     - 0
     - 0
   * - slew: pins over 320 ps at SS / TT / FF, worst
     - 58 / 46 / 76, 352.6 ps
     - 0 / 0 / 0, 285.5 ps at SS
   * - port register skew, clk at SS
     - 35.6 ps
     - 41.3 ps (0 of 1,542 over 50 ps)
   * - clock pin slew at TT
     - 28.9 ps
     - 25.2 ps
   * - IR drop VDD / VSS
     - 0.63% / 1.96%
     - 0.57% (3.96 mV) / 1.73% (12.1 mV)
   * - power on the workload
     - 65.6 mW
     - 65.5 mW
   * - routing, DRC, LVS
     - clean
     - 0 violations, 0 opens, 0 shorts; deck clean on 69 of 345 windows; LVS 0 opens,
       0 shorts, 0 of 1,686 ports unlabelled
   * - cell area (sign-off command)
     - 14,000 um2
     - 13,582 um2

The own checks on the same database all passed: ``SCAN PASS: 16 chains, 14650 flops,
1198 clk and 2396 pclk shift cycles``, ``XSIM PASS``, ``region: PASS`` (11.49% of the
core, 0 of 8,278 row file cells outside), ``vt: SLVT share 17.94% of 92610 cells
(limit 35%)`` and ``FLOORPLAN PASS: 25 items``.

C18: cells that serve no function
---------------------------------

See ``runs/synth_constants.rst``. Synthesis flattens the carry-save levels and the
window queues and propagates constants across the kept modules. Tie loads fell from
2,730 to 86 (76 of them needed: constant output ports and unused bank write data
bits) and constant flip-flops from 115 to 10. Every register keeps its RTL name.
Equivalence, the netlist bench, the scan shift and reset simulations passed on the
placed netlist.

The floorplan check measured the present synthesized netlist against the 52% target
within a point, and failed at 50.7% once the dead cells were gone. The outline is
fixed from the synthesis at the RTL freeze, so the check now holds the outline to
that synthesis's areas (11,420 um2 of cells and 5,618 um2 of banks, 52.0% of the
core, recorded in ``flow/config.mk``) and the present netlist to at most 53%. Given
an outline area of 9,000 um2 it failed (44.6%).

Not run
-------

- ``make signoff`` from an empty build folder, with ``--record``, the views and
  ``make release`` of 1.1 (C17). Run B's sign-off figures come from a run over its
  kept build folder without ``--record``.
- The routed ECO stage (C16) on this block; it needs a routed database of the new
  flow and the machine to itself for its measurement.
- The rerun after DRT-1231 in the routed ECO stage.
- A fit of the estimate with a coupling term, or of long nets alone (C12).
- The 1.0 rebuild's detailed route after its 1st iteration; its per-iteration times
  are compared with 1.0's, whose database it repeats.

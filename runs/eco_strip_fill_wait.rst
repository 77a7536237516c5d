Engineering change strip_fill_wait (release 1.3)
================================================

The change mends two defects of release 1.2 and one of its hand-off views. At
``LANES`` = 4 a Cb or Cr block two samples wide gave twice its beats, because
``strips_m1`` in ``rpr_cmd`` gives such a sub-block one strip of four lanes and
``rpr_vfilter`` pushed every row of four lane results as one beat. ``CNT_FILL_WAIT``
counted about four cycles for each command whose rows were all in the window, because
``rpr_window_reader`` counted every cycle with ``fill_ok`` low, and ``fill_ok`` is
also low while the footprint's lookup has not reached the row. The views'
``rpr_func.sdc`` and ``rpr_shift.sdc`` were copies of the constraints, which source the
sign-off installation's Tcl helper and derive their exception endpoints with timing
queries, so they could not be read anywhere else.

The RTL and test changes are ``eco/strip_fill_wait/rtl.patch`` and ``tests.patch``,
applied after the two counter_clear patches to a copy under
``build/eco/strip_fill_wait/src``. The layout change is an ECO on the final database of
release 1.2.

RTL change
----------

``rpr_cmd`` marks a sub-block two columns wide as ``narrow`` when ``LANES`` is 4, and
the flag travels in the strip record and in ``vstrip_t``. It is the first field of both
structures, so the bit names of the other fields stay as they were, which the cone
comparison needs. ``rpr_vfilter`` takes two samples of output credit for a narrow row
and packs two narrow rows, lanes 0 and 1 of each, into one beat, in the order of the
interface specification. At ``LANES`` 1 and 2 the flag is a constant 0. The reader
counts a fill wait only while a requested beat is unwritten (``~caught_up``).

The block is laid out at ``LANES`` = 2, where no legal block is narrower than a strip,
so only the second item changes its netlist.

Tests
-----

The top-level testbench's ``stalls`` run sends each of eight blocks again while its rows
are in the window, once and twice, and checks that ``CNT_FILL_WAIT`` reads 0.
``tb/run_lanes.sh`` builds the top level at 4 lanes with a copy of the testbench top and
runs ``+test=lanes``: a Cb 2 x 2 block alone, then the ``lanes4`` case. The unit
testbenches of the command unit and of the vertical filter check the ``narrow`` flag and
the packing of narrow strips at 4 lanes (``tb/README.rst``).

Each test was run on the RTL of release 1.3 and on the RTL of release 1.2 with the
same tests (the counter_clear patches and ``tests.patch``, without ``rtl.patch``).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 RTL
     - Release 1.3 RTL
   * - sign-off command's bench, ``--only design,bench``
     - 14 of 16: ``stalls`` fails for seeds 1 and 2, ``CNT_FILL_WAIT`` reads 4 after one
       and after two resident copies of the Cr 8 x 4 block
     - 16 of 16, ``bench_block16_cycles`` 213, ``bench_strip_samples_per_cycle`` 2
   * - ``make strip-fill-wait-lanes``, 4 lanes, seeds 1 and 2
     - fails: the Cb 2 x 2 block alone gives 2 beats, the first ``e960e8c0e820e780``
       where ``e830e790e820e780`` is expected, and the case ends with 6,106 mismatches
       and 481 extra beats
     - passes: 1 beat for the block alone, 221 commands and 7,761 beats with no
       mismatch
   * - command unit test, 4 lanes
     - fails: ``narrow`` reads 0 on all 271 narrow strips
     - passes, 17,518 strips, 271 of them narrow
   * - vertical filter unit test, 4 lanes
     - does not build (``vstrip_t`` has no ``narrow``). 1.2's vertical filter with
       1.3's package fails with 20,088 errors in ``random`` and 503 in ``throughput``
     - passes, 7,120 beats of which 180 from 26 narrow strips
   * - mutants, coverage
     - not run
     - 30 of 30 and 20 of 20 in control; 99.72% of lines, 99.57% of branches

``make strip-fill-wait-units`` passed the command, horizontal filter and vertical
filter unit tests at 1, 2 and 4 lanes on the 1.3 copy in 651 s. Both filter testbenches
of releases 1.1 and 1.2 failed at every lane count (16,784 errors in the horizontal and
4,144 in the vertical one at 2 lanes), because a signed 3-bit cast turned the table
selects 4 to 7 into 12 to 15 of the 4-bit ``tsel``. Their selects are now unsigned and
4 bits wide, and their reference holds all ten tables. Faults put into the 1.3 RTL by
hand were caught at 4 lanes: the two rows of a narrow beat swapped (720 errors), every
narrow row pushed as a beat of its own (23,185), four samples of credit for a narrow
row (stopped at 343 of 758 beats), one sample of credit (1,534), and ``narrow`` set for
blocks four samples wide (433 mismatches in the command unit test). One fault, loading
the first-row register on the second row of a pair as well, is equivalent, because the
register changes only after the beat has taken it.

The window unit testbench counts fill waits but does not check them, so the fill-wait
rule is checked at the top level only.

Changed cones
-------------

``flow/eco_cones.py`` compared the synthesized netlists of 1.2 and 1.3 (82,235 and
82,305 cells). Random vectors found one register with a new next state, the registered
fill-wait event, and z3 proved 2,405 of the 2,406 other registers and clock gates that
the changed modules reach unchanged. The one left was the clock gate of the window's
event registers, whose enable includes the event. The cones of the two endpoints hold
268 cells.

.. code-block:: text

   eco_cones: registers 14650 old, 14650 new; clock gates 384 old, 384 new (18.9 s)
   eco_cones: z3 finds the gate u_window/u_event_gate/u_icg changed
   eco_cones: z3 proved 2405 of 2406 points unchanged (41.8 s)
   eco_cones: wrote build/eco/strip_fill_wait/edit.json: 268 cells, 2 endpoints, 1 registers and 1 clock gates changed (41.9 s)

Layout
------

No build folder holding release 1.2's final database was left, so ``make signoff`` was
started from an empty build folder at commit f10d4e5, alone on the machine but for
short testbench runs, at the pinned thread counts. The chain takes longer than one
session, and each later ``make signoff`` ran in the same build folder at a later
commit: f01cad0 (the ECO stages), 408bcea (the tests' patch), f0e9408 and feccb1e (the
setup repair), 16ccef5 (the configuration's bounds, checked out before the views
and the sign-off command ran), and 3513c05 and cebad80 (the hold floor of one corner
and the views' rule, below). The content stamps found every stage of 1.1
and 1.2 up to date in those runs, and only the strip_fill_wait stages ran again. No
single uninterrupted run of ``make signoff`` from an empty folder exists.

The 1.1 stages repeated the record of release 1.1 (28,038, 3,365 and 2,226 router
markers after the 0th, 1st and 2nd iterations of the detailed route, as in
``runs/release_1_1.rst``), but the detailed route at fourteen threads took 12,062 s,
against 7,150 s in that record, while the eight-thread stages took about as long as
there. The counter_clear stages repeated the figures of 1.2's record (566 logic and
55 repair cells, 422 swept, 859 nets to route).

The strip_fill_wait stages then ran on the counter_clear final database. Resynthesis
took about four minutes and the cone comparison 35 s, with the result given above.
``flow/eco_functional.tcl`` took out 464,169 filler cells, added the 268 cone cells
with 268 new nets, moved the 2 endpoints to the new cones, swept 6 cells left without
loads (five in ``u_window``, one in its reader), and legalized the new cells with the
92,811 start cells locked, in 640 s. The repair added no cell. It left 391 nets to
route.

The held-wire route took 5,895 s. Its first round held 26,626 nets around 130
windows (24.3% of the die) and ended with 15 markers after 16 iterations. The second
round freed the 12 held nets among their sources and routed 403 nets in 99 windows
to 0 markers. The rule check over the whole die then found 18 markers on rerouted
nets, and the repair pass rerouted 5 of them alone to 0 markers in 195 s.

Setup after the route
~~~~~~~~~~~~~~~~~~~~~

Extracted, the routed database missed SS setup by 245.7 ps on a path of the new
cone, from the fill pointer to the window's event clock gate. The timing ECO's 28
swaps to SL left -53.0 ps, and the hold-floor step failed on its setup floor:

.. code-block:: text

   eco: ss setup worst slack -245.7 -> -53.0 ps, total negative slack -253.0 -> -53.0 ps
   hold_floor: after 0 swaps, ff hold 5.3 ps, ss hold 24.2 ps, ss setup -53.0 ps
   hold_floor: a floor is still missed; 5_eco_hold.odb is written for the record, and the step fails

The cone's inputs lie far apart. The fill pointer is in ``u_window/u_request`` near
x = 160 um, other inputs of the cone lie near x = 50 um, and the event clock gate
near x = 147 um. The ECO places each new cell at the centre of its connections, so the
path runs east to west and back, with five nets of 23 to 59 um between cells of
drive x1:

.. code-block:: text

   Cap   Slew  Delay   Time   Description (routed, before the swaps)
  12.4  199.1  102.0  990.0 ^ u_window/strip_fill_wait_264/Y (AOI21x1_ASAP7_75t_R)
  15.6  177.3  115.0 1105.0 v u_window/strip_fill_wait_266/Y (NOR2x1_ASAP7_75t_SL)
  10.0  155.8  109.2 1298.4 ^ u_window/strip_fill_wait_133/Y (OR3x1_ASAP7_75t_R)
  11.2  180.1   99.9 1452.7 ^ u_window/strip_fill_wait_135/Y (AOI21x1_ASAP7_75t_R)
                    -245.7   slack (VIOLATED)

The place stage had reported +0.1 ps because its timing had no wire load on the new
nets. ``read_eco_parasitics`` estimates every net from the placement and then reads
the start database's SPEF without the changed nets, and the SPEF read drops the
estimates of the nets that it does not hold. On the placed database the same path
shows -211.9 ps with the estimates alone and +269.6 ps after the SPEF read, where
those nets carry only their pin loads (1.0, 1.8 and 0.5 fF). The counter_clear stages
of release 1.2 use the same procedure; their routed timing was judged after
extraction, as here.

``repair_timing -setup``, with every start cell and kept net dont_touch, stopped with
a segmentation fault in ``grt::GlobalRouter::addDirtyNet`` at its first resize, with
the placement estimate, with the SPEF, with both, and with the routing guides
cleared; with ``-sequence buffer,split`` it stopped the same way in
``makeBufferedNetGroute``. The new stage ``flow/eco_setup_repair.tcl`` therefore
buffers by rule. On the SS paths under 25 ps it puts a ``BUFx4f_ASAP7_75t_SL`` at the
driver of each net of the new logic that is at least 15 um long and driven by a cell
of drive x1 or less. That gave 6 buffers and 12 nets to route. It then swaps
threshold voltages on the paths under a 20.1 ps floor with the hold floor kept, one
swap (``u_window/u_request/_8213_``, R to L, on a start path through the fill pointer).
The held-wire route of the 12 nets took 374 s in 13 windows (7.9% of the die) and
ended with 0 markers, and the rule check found 0 markers on them. After the
extraction the timing ECO had nothing left to swap:

.. code-block:: text

   eco: ss setup worst slack 20.5 -> 20.5 ps, total negative slack 0.0 -> 0.0 ps
   eco: ff hold worst slack 5.3 -> 5.3 ps, total negative slack 0.0 -> 0.0 ps

.. list-table::
   :header-rows: 1

   * - SS setup, functional mode
     - Event clock gate path
     - Worst
   * - place stage (new nets without wire load)
     - +269.6 ps
     - +0.1 ps
   * - routed and extracted
     - -245.7 ps
     - -245.7 ps
   * - after the timing ECO's 28 swaps
     - -53.0 ps
     - -53.0 ps
   * - after 6 buffers, 1 swap and the route of 12 nets
     - +24.8 ps
     - +20.5 ps (``u_window/u_banks/g_bank[1].u_wdata_gate``)

The hold-floor step then found nothing under its floors (FF hold +5.3 ps, SS setup
+20.5 ps), and the finishing stage, the views and ``make views-check`` passed.

.. figure:: final_layout_1_3.png

   Finished layout of release 1.3 (``build/eco/strip_fill_wait/6_final.def`` of this
   run at commit 16ccef5, drawn by ``flow/layout_image.py``), cells coloured by unit
   as in the README's picture of 1.2.

First sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/rpr_strip_fill_wait.toml -j 14 --record`` on that database gave

.. code-block:: text

   FAIL  goals        23 of 25 items passed, 0 s
           fail hold_slack_func_SS_ns: 0.009354 (at least 0.0098)
           fail hold_slack_shift_SS_ns: 0.009354 (at least 0.0098)
   SIGNOFF FAIL rpr_strip_fill_wait (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them ``lock``, ``frozen`` (7 of 7), ``bench`` (16 of
16), ``gatesim`` (24 of 24), ``equiv``, ``crossings``, ``slack`` (36 of 36),
``electrical``, ``routing``, ``drc``, ``lvs`` and ``ir``. The record check wrote its
15 figures to ``runs/signoff.csv`` in that checkout; they are not committed, because
the database will change before a release. The own checks passed: scan shift
(``SCAN PASS: 16 chains, 14650 flops``), the four-state run (``XSIM PASS``), the
region (11.49%, 0 of 8,278 row file cells outside), the SLVT share (18.07% of 93,077
cells) and the floorplan and scan check (``FLOORPLAN PASS: 25 items``). The make
ended with ``signoff: failed steps: signoff-run`` and ``5 passed, 1 failed``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.2
     - This run
     - Goal
   * - setup, functional, SS / TT / FF
     - +15.3 / +183.0 / +238.2 ps
     - +20.5 / +182.8 / +238.0 ps
     - 15.0 / 182.6 / 237.6 ps
   * - hold, functional and shift, SS / TT / FF
     - +10.0 / +7.7 / +5.1 ps
     - +9.4 / +7.7 / +5.3 ps
     - 9.8 / 7.4 / 4.6 ps
   * - setup, shift, SS / TT / FF
     - +168.4 / +448.4 / +595.0 ps
     - +168.4 / +448.4 / +595.0 ps
     - 15.0 ps
   * - cells added, removed, resized, moved
     - 621, 422, -, 0
     - 274, 6, 11, 0
     - 280, 6, 100, 0
   * - nets rerouted
     - 1,282
     - 415
     - 430
   * - cells in the final database
     - 92,809
     - 93,077
     -
   * - power, IR drop on VSS
     - 65.54 mW, 1.73%
     - 65.56 mW, 1.73% (estimates)
     -

The missed goals are the release 1.1 figure of SS hold, kept as a goal of both ECOs.
The worst SS hold path runs from the port ``scan_in[6]`` through its input buffer
``input948`` (``BUFx2_ASAP7_75t_L``) to the scan input of
``u_window/u_request/write_data[103]``, with the functional-mode input budget that
the configuration gives the scan ports (0 ps minimum at the mean register clock
arrival). Whether release 1.2's worst SS hold path was the same, and what took the
0.6 ps, was not examined. The flow's own SS hold on the same database read +23.9 ps,
so the hold-floor step did not see the path. A session on the final database with
the flow's constraints and ``6_final.spef`` shows the same path with the input delay
starting at 416.9 ps, the clock arrival of the flow's reference register, where the
sign-off command starts it at 402.4 ps (``u_cfg_shadow/snap_data[34]``); the capture
side is 452.8 ps in both. The 14.5 ps between the two references is the whole
difference.

Hold floor of one corner
~~~~~~~~~~~~~~~~~~~~~~~~

The input budgets count from the register whose clock arrival lies nearest the mean
arrival, and the constraints choose that register when they are read, over every
corner loaded. The ECO stages load SS and FF together and read the constraints before
the SPEF, so they choose it without wire delay and over both corners. The sign-off
command times one corner in each session, with its SPEF read. A new stage,
``flow/eco_hold_corner.tcl``, loads one corner, reads the SPEF, then the constraints,
then the SPEF again, and swaps data-path cells one step slower (SL to L, L to R) on
hold paths under that corner's floor, keeping a swap only if setup at SS stays above
15.1 ps. It runs at FF and then at SS, after the two-corner hold floor and before the
finishing stage. The FF floor stays at 5.0 ps, and the SS floor is 10.3 ps, 0.5 ps
over release 1.1's +9.8 ps.

.. code-block:: text

   hold_corner: before, ff hold 5.3 ps, ff setup 231.4 ps; floors hold 5.0 ps, setup 15.1 ps
   hold_corner: after 0 swaps, ff hold 5.3 ps, ff setup 231.4 ps
   hold_corner: mean clk arrival at ss 436.9 ps
   hold_corner: before, ss hold 9.8 ps, ss setup 20.5 ps; floors hold 10.3 ps, setup 15.1 ps
   hold_corner: swap input948 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_window/u_request/write_data[103]$_DFF_P_/SI 9.8 -> 22.6 ps
   hold_corner: after 1 swaps, ss hold 22.6 ps, ss setup 20.5 ps

The one-corner session read the path at +9.8 ps where the sign-off command had read
+9.4 ps, so 0.4 ps of the difference remains and was not traced. The ECO stages'
SPEF writes the names of two cloned clock gates and their clock nets with bare
slashes, and OpenSTA does not find them (90 warnings STA-1648 and STA-1650 in each
session), so those nets have no parasitics in the flow's timing. The views' SPEF
escapes them. Whether they account for the 0.4 ps was not examined.

The same session with an unreachable SS floor of 1000 ps made 25 swaps, reached
+22.6 ps and stopped with ``hold_corner: a floor is still missed; ss_bad_missed.odb
is written for the record, and the step fails`` (exit status 1). A database that
misses a floor is written under another name, so that make does not take it for the
stage's output.

``make signoff`` at commit 3513c05 ran the two new stages (152 s and 161 s at eight
threads) and the finishing stage (345 s), and then found the views up to date. The
views' make takes the database as old, so that the flow's rules do not remake it, and
so it kept the views of the database before the swap. The run was stopped in its
views check, before the sign-off command. Commit cebad80 removes views older than the
ECO's final database before building them, for both ECOs.

Second sign-off run
~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit cebad80, over the same build folder, found every stage up
to date up to the finishing stage, built the views again (four sessions of 65 to
116 s at four threads, and the views check), and ran the sign-off command and the own
checks.

.. code-block:: text

   PASS  goals        25 of 25 items passed, 0 s
   SIGNOFF PASS rpr_strip_fill_wait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS: 16 chains, 14650 flops, 1198 clk and 2396 pclk shift cycles
   XSIM PASS
   region: rowfile_fence area 3764.8 um2, core 32758.2 um2, 11.49% (limit 12%)
   vt: SLVT share 18.07% of 93077 cells (limit 35%)
   FLOORPLAN PASS: 25 items
   signoff: failed steps: none
   6 passed, 0 failed

The record check wrote its 15 figures to ``runs/signoff.csv``, and commit 0ba62a7
holds them with the Liberty views of this run and their ``[[rebuilt]]`` entries.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - First run
     - Second run
     - Goal
   * - setup, functional, SS / TT / FF
     - +20.5 / +182.8 / +238.0 ps
     - +20.5 / +182.8 / +238.0 ps
     - 15.0 / 182.6 / 237.6 ps
   * - hold, functional and shift, SS / TT / FF
     - +9.4 / +7.7 / +5.3 ps
     - +22.1 / +16.2 / +5.3 ps
     - 9.8 / 7.4 / 4.6 ps
   * - setup, shift, SS / TT / FF
     - +168.4 / +448.4 / +595.0 ps
     - +168.4 / +448.4 / +595.0 ps
     - 15.0 ps
   * - cells added, removed, resized, moved
     - 274, 6, 11, 0
     - 274, 6, 12, 0
     - 280, 6, 100, 0
   * - nets rerouted
     - 415
     - 415
     - 430
   * - port register skew
     - not kept
     - 41.4 ps
     - 50 ps
   * - power, IR drop on VSS
     - 65.56 mW, 1.73%
     - 65.56 mW, 1.73% (estimates)
     -

The finished layout drawn again from this run's ``6_final.def`` is byte for byte the
picture above, because a swap of threshold voltage changes no cell's place or unit.

Release run
~~~~~~~~~~~

``make release`` at commit 0ba62a7, over the same build folder, removed the views,
built them again from the final database, and ran the sign-off command with
``--release`` and the own checks.

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 3 s
   PASS  lock         1 of 1 items passed, 4 s
   PASS  goals        25 of 25 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpr_strip_fill_wait: 31 passed; not applicable: antenna, levels, faults
   SCAN PASS: 16 chains, 14650 flops, 1198 clk and 2396 pclk shift cycles
   XSIM PASS
   FLOORPLAN PASS: 25 items
   6 passed, 0 failed

Its figures are those of the second run. The worst slew is 286.4 ps at SS, on the
scan enable pin of a cloned clock gate in ``u_cmd``, and the worst FF hold path runs
from ``u_window/u_banks/w2_lane[14]`` to ``seg_lane[14]`` (+5.3 ps). The sign-off
command's last check ended 2,921 s after its start, and the views, the sign-off
command and the own checks took about 90 minutes together.

Stage times
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - Time
     - Peak memory
   * - held-wire route of 391 nets, two rounds, splice and rule check (8)
     - 5,895 s
     - 9.0 GB
   * - repair pass of 5 nets (8)
     - 195 s
     - 3.1 GB
   * - extraction and timing ECO (8)
     - 76 s and 238 s
     - 1.2 and 2.9 GB
   * - hold-floor step, failed on setup (8)
     - 141 s
     - 2.7 GB
   * - setup repair: 6 buffers, 1 swap (8)
     - 407 s
     - 3.6 GB
   * - held-wire route of 12 nets (8)
     - 374 s
     - 4.6 GB
   * - extraction and timing ECO again (8)
     - 99 s and 295 s
     - 1.2 and 2.9 GB
   * - hold-floor step, finishing, views (first sign-off run)
     - about 25 minutes together
     -
   * - sign-off command (14 jobs) and own checks (first sign-off run)
     - about 50 minutes together
     -
   * - hold floor of one corner, FF and SS (8)
     - 152 s and 161 s
     - 1.8 GB each
   * - finishing (8)
     - 345 s
     - 3.3 GB
   * - views and views check (4 and 1)
     - about 14 minutes
     - 2.3 GB
   * - sign-off command (14 jobs), second run, to its last check
     - 2,758 s
     -
   * - own checks, second run
     - about 6 minutes
     -

Known weaknesses
~~~~~~~~~~~~~~~~

- The place stage of both ECOs times the new nets without wire load, because the SPEF
  read after the placement estimate drops the estimates (see above). Its hold repair
  works on the same timing. ``flow/eco_functional.tcl`` is left as it is, because it
  belongs to the stages of release 1.2, and a change would rebuild them.
- ``repair_timing`` of the installed OpenROAD stops with a segmentation fault on the
  routed database, so the setup repair buffers by a fixed rule and swaps threshold
  voltages. Its timing after the buffers is a guide, because the nets that the buffers
  split keep their old extraction in that session. The extraction after the route
  gave +20.5 ps where that guide gave +20.2 ps.
- The first held-wire route recipe of both ECOs keeps the spliced database as its
  target, which the route moves away when its rule check passes. Both first routes
  failed their rule check and went through the repair pass, so this was not hit
  there; the setup repair's route, which passed at once, has its own marker file.
- The ECO stages before the one-corner hold floor (placement repair, timing ECO,
  setup repair, two-corner hold floor) still take the port budgets' reference
  register from the constraints read before the SPEF and over both corners, so their
  hold figures on input paths can differ from the sign-off command's by up to
  14.5 ps. These stages belong to release 1.2 or are shared with it, and are left as
  they are.
- The flow's sessions leave the nets of two cloned clock gates without parasitics,
  because the ECO stages' SPEF does not escape the slashes in their names. The
  one-corner SS session still read the worst hold path 0.4 ps better than the
  sign-off command.
- ``make signoff`` from an empty build folder ran as a chain across sessions and
  commits (f10d4e5 to cebad80) in one build folder. No single uninterrupted run exists.

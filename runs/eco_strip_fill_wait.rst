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

The layout of the change has not been made yet. It needs release 1.2's final database,
and no build folder holding one was left, so ``make signoff`` was started from an empty
build folder at commit f10d4e5 (the ECO stages of 1.3 came in later commits), alone on
the machine but for short testbench runs, at the pinned thread counts. Its 1.1 stages
repeated the record of release 1.1 (28,038, 3,365 and 2,226 router markers after the
0th, 1st and 2nd iterations of the detailed route, as in ``runs/release_1_1.rst``),
but the detailed route at fourteen threads took 12,062 s, against 7,150 s in that
record, while the eight-thread stages took about as long as there.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (s)
     - Release 1.1 record (s)
   * - placement
     - 852
     - 806
   * - clock tree
     - 406
     - 455
   * - global route
     - 2,078
     - 2,030
   * - detailed route, 14 threads
     - 12,062
     - 7,150
   * - timing ECO, extraction and swaps
     - 330
     - 287
   * - finishing
     - 375
     - 313
   * - counter_clear placement and repair, 8 threads
     - 640
     - 535
   * - counter_clear held-wire route and its repair route, 8 threads
     - 3,606
     - 2,262
   * - counter_clear extraction, swaps, hold floor and finishing
     - 794
     - 756

The run reached the counter_clear final database 6 hours 14 minutes after it started,
and its make was then stopped, so that the strip_fill_wait stages could start at
commit f01cad0 on that database at once. At that pace the chain from an empty folder,
with this ECO, its views (about 18 minutes), the sign-off command and the own checks,
takes about 8.5 hours, which is more than the session in which it ran.

The strip_fill_wait stages then ran on the counter_clear final database, which had
repeated the figures of 1.2's record (566 logic and 55 repair cells, 422 swept, 859
nets to route). Resynthesis took about four minutes and the cone comparison 35 s, with the result
given above. ``flow/eco_functional.tcl`` took out 464,169 filler cells, added the 268
cone cells with 268 new nets, moved the 2 endpoints to the new cones, swept 6 cells
left without loads (five in ``u_window``, one in its reader), and legalized the new
cells with the 92,811 start cells locked, in 640 s. The repair added no cell. It left
391 nets to route. The swept-cell list of ``signoff/rpr_strip_fill_wait.swept.toml``
and the bounds on cells and nets in the configuration were written from this stage.

In the stage's own session, with estimates on the changed nets, SS setup was +0.1 ps
at ``u_window/u_banks/g_bank[1].addr[0]``, the endpoint of 1.1's worst path (+15.0 ps
in its sign-off run), and FF hold was -5.7 ps at the scan input of
``u_window/u_lookup/k2_y[6]``, which two hold rounds did not repair. Whether the
changed nets lie on those paths was not examined, and the figures after the route and
extraction were not reached. Note that the cones add 268 cells beside the old logic,
which stays because it drives other loads, so the new cells load the nets that feed
them. A change of one gate on the old ``fill_wait`` net would load them less.

.. code-block:: text

   eco: 268 new cells (268 logic, 0 repair), 6 start cells removed, 391 nets to route
   eco_strip_fill_wait_repaired ss setup: worst slack 0.1 ps, total negative slack 0.0 ps
   eco_strip_fill_wait_repaired ff hold: worst slack -5.7 ps, total negative slack -5.7 ps

The held-wire route of the 391 nets started with 130 windows, 24.3% of the die.
Its first round had not finished after 47 minutes (the counter_clear ECO's first
round took 27 minutes for 860 nets in 109 windows), and the run was stopped there with
the session, so no routed database, extraction, sign-off run or own check of release
1.3 exists.

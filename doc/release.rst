Release
=======

Each release of the block is named by its commit, because a clone of the repository
carries no tags.

Version 1.3
-----------

Release 1.3 is the engineering change ``strip_fill_wait`` on the database of release
1.2. It keeps the outline, pins, pin order and clock tree of 1.2, and the place of
every cell except those of the changed cone.

What changes for users of release 1.2:

- ``CNT_FILL_WAIT`` counts only cycles in which a filter read waits for a requested
  beat that is not yet written. Release 1.2 also counted the cycles in which a read
  waited for the lookup to reach its row with every requested beat written, about
  four for each command, so a command whose rows are all in the window now adds 0.
- At ``LANES`` = 4, a Cb or Cr block two samples wide gives ``w*h/4`` beats, with the
  block's own samples only. Release 1.2 gave twice its beats, with columns 2 and 3 of
  each row outside the block. The block as laid out has ``LANES`` = 2, where no legal
  block is narrower than a strip, so its netlist and its timing do not change with
  this item.
- The hand-off ``rpr_func.sdc`` and ``rpr_shift.sdc`` are plain SDC, written on the
  final database from the constraints in ``constraints/``: port delays as numbers and
  every exception with its endpoints. They read in an STA tool with the block's
  netlist alone. The files of 1.2 were copies of the constraints, which need the
  sign-off installation's Tcl helper and a loaded design.

Everything else, the ports, registers, clocks, resets, modes and scan chains, is as
in 1.2.

How 1.3 is built and where it stands (record: ``runs/eco_strip_fill_wait.rst``):

- The frozen design is 1.1, and the counter_clear patches and ECO stages of 1.2 stay
  as they are. The RTL and test changes are the patches in ``eco/strip_fill_wait/``,
  which ``make`` applies after the counter_clear patches to a copy under
  ``build/eco/strip_fill_wait/src``.
- ``make signoff`` runs the 1.1 stages, the counter_clear stages, then the stages of
  ``eco/strip_fill_wait/eco.mk`` from 1.2's final database, the views of the last
  database, the sign-off command on ``signoff/rpr_strip_fill_wait.toml`` and the own
  checks. ``make signoff-1.2`` still signs off 1.2's own database.
- The ECO stages after the held-wire route include a setup repair, which buffers the
  long nets of the new cone and routes them again, because the routed cone missed SS
  setup (``flow/eco_setup_repair.tcl``).
- After the two-corner hold floor, a hold floor of one corner at a time
  (``flow/eco_hold_corner.tcl``) times FF and then SS as the sign-off command does,
  with the SPEF read ahead of the constraints. It swapped one input buffer
  (``input948``, on ``scan_in[6]``) to RVT, which took SS hold from +9.4 ps to +22.1 ps
  in the sign-off command.
- ``make signoff`` ran as a chain from an empty build folder at commit f10d4e5,
  resumed in the same build folder at later commits, each run finding the earlier
  stages up to date. Its last run, at commit cebad80, gave
  ``SIGNOFF PASS rpr_strip_fill_wait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
  and the own checks passed (6 passed, 0 failed). It wrote the
  ``rpr_strip_fill_wait`` rows of ``runs/signoff.csv``.
- Its Liberty views are committed in ``views/strip_fill_wait/`` and named by the
  ``[[rebuilt]]`` entries of ``signoff/rpr_strip_fill_wait.toml``.
- ``make release`` at commit 0ba62a7, which adds the views and the record, over the
  same build folder: ``SIGNOFF PASS rpr_strip_fill_wait: 31 passed; not applicable: antenna, levels, faults``, with rebuilt 2 of 2, record 17 of 17 and lock 1 of 1, and the own checks passed (6 passed, 0 failed).
- No single uninterrupted ``make signoff`` from an empty build folder exists for 1.3,
  because the chain takes longer than one session on this machine.

Version 1.2
-----------

Release 1.2 is the engineering change ``counter_clear`` on the signed-off database of
release 1.1. Its outline, pins, pin order, placement and clock tree are those of 1.1,
so a floorplan and a timing model of the block made from 1.1 stay valid, apart from
the timing figures that the hand-off Liberty views of 1.2 give.

What changes for software written for release 1.1:

- A write to ``CNT_CONFLICT``, ``CNT_FILL_WAIT``, ``CNT_REQ_STALL`` or
  ``CNT_PRED_STALL`` now sets that counter to zero and completes without
  ``pslverr``. In 1.1 it completed with ``pslverr`` and changed nothing. The written
  data and ``pstrb`` are ignored, so any value clears the counter. A driver that wrote
  a counter to test the error response, or that relied on such a write doing
  nothing, must be changed.
- A read of an address that the register table does not list now returns zero
  without ``pslverr``. In 1.1 it completed with ``pslverr``. Code that probed for the
  block or for a register by reading an unlisted address and checking the error must
  be changed. Writes to unlisted addresses and to ``STATUS`` still complete with
  ``pslverr``.
- A counter write takes as long as a counter read, several ``pclk`` cycles, and
  during the main reset it completes at once with ``pslverr``, as a read does.
- The event counted in the ``clk`` cycle of a clear is lost. To measure a workload,
  clear the counter, run the workload and read the counter. The interface
  specification (Configuration registers) gives the exact window.
- ``presetn`` does not reset the counters. A counter write that the APB reset cuts
  short may already have cleared its counter (interface specification, Resets).

Everything else, the command, fill, request and prediction ports, the loop-filter
bus, the clocks, resets, modes and scan chains, is as in 1.1.

How 1.2 is built and where it stands (record: ``runs/eco_counter_clear.rst``):

- The frozen design is 1.1. Its RTL, ``design.json``, constraints, testbench and
  default-path flow scripts are as at commit 05d2304, so ``make`` rebuilds the 1.1
  database unchanged. The RTL and test changes are the patches in
  ``eco/counter_clear/``, which ``make`` applies to a copy under
  ``build/eco/counter_clear/src``.
- ``make signoff`` runs the 1.1 stages, then the ECO stages of
  ``eco/counter_clear/eco.mk``, the views of the ECO database, the sign-off command on
  ``signoff/rpr_counter_clear.toml`` and the own checks.
- ``make signoff`` at commit 0812373, over the build folder of 1.1's record run, gave
  ``SIGNOFF PASS rpr_counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
  and wrote the ``rpr_counter_clear`` rows of ``runs/signoff.csv``. It had
  uncommitted changes to two goals, committed with the views.
- Its Liberty views are committed in ``views/counter_clear/`` and named by the
  ``[[rebuilt]]`` entries of ``signoff/rpr_counter_clear.toml``. The views of 1.1 stay
  in ``views/`` for ``signoff/rpr.toml``, so each configuration compares the views of
  its own database.
- ``make release`` at commit 4dd10b9, which adds the views and the record, over the same
  build folder: ``SIGNOFF PASS rpr_counter_clear: 31 passed; not applicable: antenna, levels, faults``,
  with rebuilt 2 of 2 and record 17 of 17, and the own checks passed.
- The chain of ``make signoff`` that release 1.3 started from an empty build folder
  at commit f10d4e5 rebuilt the 1.2 stages with the figures of its record, and
  ``make signoff-1.2`` at commit 1523de0 over that build folder gave ``SIGNOFF PASS rpr_counter_clear: 31 passed; not applicable: antenna, levels, faults`` (rebuilt 2 of 2, record 17 of 17), with the views built again from the rebuilt database equal to the committed ones. The own checks were not run on the 1.2 database in this run. That chain
  ran across sessions, so no single uninterrupted run from an empty folder exists.

Version 1.1
-----------

Release 1.1 is commit 05d2304. Its database is the flow's default
path, rebuilt from an empty build folder with the flow of *Closure for release 1.1*
(``runs/closure_1_1.rst``): synthesis without constant cells, repair with a 20% slew
and capacitance margin at placement and global route, and the routing layer shares
and placement density that brought the detailed route under two hours. The RTL is
frozen at 1f472f5, as in 1.0. The record of the runs is ``runs/release_1_1.rst``.

- ``make signoff`` at commit 3674df9, from an empty build folder, alone on the
  machine, in 14,407 s, which wrote ``runs/signoff.csv``:
  ``SIGNOFF PASS rpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``,
  and the five own checks passed.
- ``make release`` at commit 05d2304, over the same build folder, with the release
  bars: ``SIGNOFF PASS rpr: 30 passed; not applicable: frozen, antenna, levels, faults``

The block is **signed off**. Nothing is open and ``signoff/pending`` is empty. The
worst margins are setup at SS +15.0 ps and hold at FF +4.6 ps. The lock check was not
applicable in the record run, because that checkout had no locked copy of the
specification's limits beside it; the release run compared them.

The hand-off views are in ``build/flow/views/`` after ``make views``. The two Liberty
files of the record run are committed in ``views/`` and named by ``[[rebuilt]]``
entries in ``signoff/rpr.toml``; the release run's manifest is in
``runs/release_1_1.rst``.

Version 1.0
-----------

Release 1.0 is commit 0514c47. Its database is the flow's
default path: the fifth pass's routed database after the timing ECO by
threshold-voltage swaps, finished from ``5_eco.odb``. The record of its runs is
``runs/release_1_0.rst``.

- ``make signoff`` at commit 1abbbe0, which wrote ``runs/signoff.csv``:
  ``SIGNOFF OPEN rpr (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record``,
  and the six own checks passed.
- ``make release`` at commit 0514c47, with the release bars:
  ``SIGNOFF FAIL rpr (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults``

The block is **not signed off**: the sign-off command's verdict is not SIGNOFF PASS.
Slew is open (see below) and fails under the release bars, which allow nothing open.
It is released with that verdict as printed, because the item has had four attempts
and stands on ``signoff/pending`` with its best figure. Both runs used a kept build
folder whose stages were up to date by their content stamps; a run from an empty
folder (about seven hours) was not made.

The hand-off views are in ``build/flow/views/`` after ``make views``; the two Liberty
files were committed in ``views/`` at commit 0514c47 and the manifest of the release
run is in ``runs/release_1_0.rst``. They were taken out of the tree with the flow's
changes after the release, because they describe its layout.

How the release is made
-----------------------

1. ``make signoff`` builds every stage to the GDS, runs the sign-off command with
   ``--record`` and the project's own checks. Its database is the release database
   if every own check passes and the verdict is SIGNOFF PASS, or SIGNOFF OPEN with
   only items that stay open after three well-founded attempts.
2. ``make views`` writes the hand-off views from that database into
   ``build/flow/views/``: the GDS, the LEF abstract, the netlists with and without the
   physical-only cells, Liberty at SS and FF from a session of its own each, the SPEF
   of each corner, the SDC of each mode, the pin map and the manifest
   (``rpr_manifest.tsv``: file, size, SHA-256, commit and run), and checks them
   (``flow/views_check.tcl``). The check then reads each SPEF back on the database
   (``flow/views_spef_check.tcl``). It fails unless each SPEF holds every routed
   signal net, escapes the slashes of the flat clone names, and was read by its views
   session without a name left unfound. For a database in another folder, you set
   ``FLOW_OUT`` to that folder and ``VIEW_INPUT`` to the database's file name. The
   views then go to ``views/`` in that folder (``VIEW_OUT``), and the GDS copied is the
   one beside the database with the same stem (``VIEW_GDS``).
3. The two Liberty files are copied to ``views/`` and committed, and a ``[[rebuilt]]``
   entry in ``signoff/rpr.toml`` names them (committed ``views/rpr_*.lib``, built
   ``build/flow/views/rpr_*.lib``), so that the sign-off command compares every later
   build with them.
4. ``make release`` builds the views again and runs every step of ``make signoff``
   with ``--release`` in place of ``--record``. The sign-off command refuses the two
   together (``SIGNOFF ERROR: CI and releases compare figures with the record; write
   it in a run of your own``), so the record is written by the ``make signoff`` of
   step 1, and the release run's record check compares its figures with it.
5. This file then names the version, the commit, the verdict line of that run and its
   run record, and the README's table opens with the same commit.

An item that is still open after three well-founded attempts, or that stands on a row
of ``signoff/pending`` whose reason starts with 'tool:', is listed here and in the
README with its best figure and what limits it, and the verdict is given as the
command printed it.

Open items of release 1.0
-------------------------

- Electrical (slew): 58 pins over the 320 ps limit at SS (worst 352.6 ps), 46 at TT
  and 76 at FF, on 15 long nets whose drivers are SL already, after the timing ECO
  (``runs/fifth_pass_eco.rst``). Three attempts were made: the repair at global route,
  an ECO with buffers whose second detailed route stopped with DRT-1231 after 2.5 hours,
  and the ECO by threshold-voltage swaps, which took the SS count from 121 to 58. The
  rest needs buffers or larger drivers and a detailed route after them (about 3 to 4
  hours at fourteen threads), or a slew margin in the global route's repair. A fourth
  attempt, the slew ECO with buffers that routes only the nets it changes or frees
  (``runs/slew_eco.rst``), left 11 pins at SS (worst 328.1 ps) and none at TT or FF
  in its sign-off run, but failed the DRC check on 203 M2 and M3 corner-to-corner
  spacing markers between its new wires and the held ones, so it is not in the
  default path. Trials at global route (``runs/groute_slew_trial.rst``) found that a
  slew margin in the global route's repair reaches 11, 12 and 14 of the 15 nets at
  10%, 15% and 20%, but at 20% congested the incremental global route around the row
  file's clock nets, and at 10% and 15% missed setup there by 4.9 and 11.1 ps. This item
  is listed here with its best figure in the default path, and does not hold the
  release.

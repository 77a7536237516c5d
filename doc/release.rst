Release
=======

Version 1.0: not released
-------------------------

No database has been signed off yet, so release 1.0 has not been made. The last run of
the sign-off command, ``make signoff`` at commit 33889c3 on the fifth pass's database
after its timing ECO, gave
``SIGNOFF OPEN rpr (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(``runs/fifth_pass_eco.rst``), and all six of the project's own checks passed in the
same run. ``make release`` on the same database, with the release bars, gave
``SIGNOFF FAIL rpr (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults``:
under the release bars the open slew fails.

How the release is made
-----------------------

1. ``make signoff`` builds every stage to the GDS, runs the sign-off command with
   ``--record`` and the project's own checks. Its database is the release database
   only if the verdict is SIGNOFF PASS and every own check passes.
2. ``make views`` writes the hand-off views from that database into
   ``build/flow/views/``: the GDS, the LEF abstract, the netlists with and without the
   physical-only cells, Liberty at SS and FF from a session of its own each, the SPEF
   of each corner, the SDC of each mode, the pin map and the manifest
   (``rpr_manifest.tsv``: file, size, SHA-256, commit and run), and checks them
   (``flow/views_check.tcl``).
3. The two Liberty files are copied to ``views/`` and committed, and a ``[[rebuilt]]``
   entry in ``signoff/rpr.toml`` names them (committed ``views/rpr_*.lib``, built
   ``build/flow/views/rpr_*.lib``), so that the sign-off command compares every later
   build with them.
4. ``make release`` builds the views again and runs every step of ``make signoff``
   with ``--release`` in place of ``--record``. The sign-off command refuses the two
   together (``SIGNOFF ERROR: CI and releases compare figures with the record; write
   it in a run of your own``), so the record is written by the ``make signoff`` of
   step 1, and the release run's record check compares its figures with it.
5. This file then names version 1.0, the commit, the verdict line of that run and its
   run record, and the README's table opens with the same commit.

An item that is still open after three well-founded attempts, or that stands on a row
of ``signoff/pending`` whose reason starts with 'tool:', is listed here and in the
README with its best figure and what limits it, and the verdict is given as the
command printed it.

Open items
----------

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
  default path. This item is listed here with its best figure in the default path.
  After three attempts it would not have to hold the release. Release 1.0 was still
  not made: the fourth attempt shows a way to clear the slew that needs one more
  change (the corner spacing against held wires), and no release run was made on its
  database.

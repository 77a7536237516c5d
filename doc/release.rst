Release
=======

Version 1.0: not released
-------------------------

No database has been signed off yet, so release 1.0 has not been made. The last run of
the sign-off command, on the fifth pass's routed database before its timing ECO, gave
``SIGNOFF OPEN rpr (not signed off): 26 passed; open: slack, electrical``
(``runs/fifth_pass.rst``). A release run with the release bars fails while any item
is open, and it has not been run.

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
   with ``--release`` added to the sign-off command.
5. This file then names version 1.0, the commit, the verdict line of that run and its
   run record, and the README's table opens with the same commit.

An item that is still open after three well-founded attempts, or that stands on a row
of ``signoff/pending`` whose reason starts with 'tool:', is listed here and in the
README with its best figure and what limits it, and the verdict is given as the
command printed it.

Open items
----------

- Slack: SS setup -12.2 ps and FF hold -0.5 ps, one endpoint each, on the fifth pass's
  routed database; the timing ECO repairs them, and its detailed route has not run to
  the end (``runs/fifth_pass.rst``).
- Electrical: 121 pins over the 320 ps slew limit at SS on the same database, worst
  378.4 ps; the same ECO inserts 37 buffers on 26 nets for them.

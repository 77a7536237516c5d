Fifth pass, timing ECO
======================

This record continues *Fifth pass*. It starts from the same routed database
(``5_route.odb`` of commit d6c0fed, built in the same build folder) and gives two
attempts at the timing ECO on it, then the finishing stage and the sign-off run of the
second.

ECO with buffers and a second detailed route
--------------------------------------------

``make finish`` ran the ECO stage of commit 3c7df0f (the former ``flow/eco.tcl``) at
fourteen threads, with nothing else on the machine. Its repair was the same as in the
fifth pass: 37 buffers on 26 nets for slew, one upsized cell for setup and two hold
buffers, 509 wires destroyed and 95,255 routes kept. The detailed route of the touched
nets then ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Violations after
     - Peak memory (GB)
   * - pin access
     - 6.3
     -
     - 4.7
   * - 0th iteration, over the whole die
     - 68.9
     - 6,196
     - 38.4
   * - 1st iteration
     - 60.6
     - 2,841
     - 39.9
   * - 2nd iteration, stopped at 20%
     - 7.3
     -
     - 40.9 (process peak)

At the start of the 2nd iteration the router printed
``[ERROR DRT-1231] Pin u_cmd/command\[57\]$_DFF_P_/SI does not have access point`` and
the stage ended with that error after 9,133 s (``Error: eco.tcl, 276 DRT-1231``). The
flip-flop named is not one that the repair touched. No database was written. Such a
route costs about as much as the first one, and may stop in the same way, so the ECO
stage was changed to need none.

ECO by threshold-voltage swaps
------------------------------

The kit's L, R and SL variants of each cell have the same outline, pins and metal in
their LEF and differ only in their threshold-voltage layers: the three LEF files of
the kit were compared macro by macro (212 each), and with the cell name and the
layers ``LVTN``/``RVTN``/``SLVTN`` and ``LVTP``/``RVTP``/``SLVTP`` set aside, every
macro is the same in all three. A swap therefore leaves every routed wire valid. ``flow/eco.tcl`` now:

1. extracts the routed database in a session of its own, as before;
2. moves the driver of every net over the slew limit to SL;
3. moves every cell on each setup path under 3 ps at SS to SL;
4. makes cells on each hold path under 1 ps at FF one step slower (SL to L, L to R),
   from the end of the path, keeping a swap only if the cell's setup slack stays at
   1 ps or more, with ``scan_en`` free so that the shift paths count too;
5. fails if any corner's worst or total slack is worse than before, and writes
   ``5_eco.odb`` with every route kept.

The first version had two faults. Its dry run (``ECO_DRY=1``) took R for faster than
L, slowed an R inverter to L for hold and made FF hold -5.0 ps, and the stage stopped
it as worse; the kit's order from fast to slow is SL, L, R. Its second run, as a
stage, looked cells up by name in the database, where generated names keep their
brackets escaped, so it skipped every flip-flop and left FF hold at -0.5 ps; that
run's finished database was not judged. The lookup now goes through the timer's
instance.

On the extracted parasitics of ``5_route.odb`` the stage of commit 33889c3 gave:

.. list-table::
   :header-rows: 1

   * - Figure (functional mode)
     - Before
     - After
   * - SS setup, worst and total
     - -12.2 ps, -12.2 ps
     - +5.6 ps, 0
   * - FF hold, worst and total
     - -0.5 ps, -0.5 ps
     - +1.6 ps, 0
   * - SS hold
     - +8.8 ps
     - +8.8 ps
   * - FF setup
     - +235.0 ps
     - +235.0 ps
   * - pins over the slew limit (either corner)
     - 131, worst 378.4 ps
     - 97, worst 352.6 ps

It swapped 31 cells: 21 net drivers for slew (15 buffers and 4 scan flip-flops from
L, an inverter and an AND gate from R), 9 cells for setup (the
launching flip-flop ``u_window/u_lookup/lk_row[1]``, the three BUFx5 of its fan-out
tree, four gates and the capturing flip-flop ``k1_tag[15]``), and 1 for hold (the bank 6
write data register of bit 49, from L to R). The 97 pins left are on 15 nets whose
drivers are SL already; the largest are the request queue's entry data bit 32
(``u_window/u_request/place13639``, BUFx10, 38 pins), a horizontal filter net
(``u_hfilter/place14085``, BUFx6f, 16 pins), a row file net
(``u_rowfile/place12257``, BUFx5, 16 pins) and another horizontal filter net
(``u_hfilter/place14269``, BUFx3, 12 pins). They need buffers or larger drivers, which
change the placement and need a detailed route.

The stage took 115 s for the extraction (1.1 GB) and 313 s for the swaps (2.8 GB),
and the finishing stage 482 s (3.3 GB).

Sign-off run
------------

``make signoff`` at commit 33889c3 took the finished database of this ECO through
``signoff run signoff/rpr.toml --record`` and the project's own checks, over the same
build folder (every earlier stage up to date by its content stamps). Its verdict line
(``runs/fifth_pass_eco_signoff.txt``):

``SIGNOFF OPEN rpr (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record``

The run took about 42 minutes (its last check ended at 2,503 s). ``runs/signoff.csv``
was renewed by it.

.. list-table:: Timing, functional mode, extracted parasitics (sign-off command)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Worst setup path
   * - SS
     - +5.6 ps
     - +8.8 ps
     - ``u_window/u_request/fill_ptr[1]`` to ``u_window/u_banks/g_bank[7].addr[5]``
   * - TT
     - +172.3 ps
     - +5.4 ps
     - ``fill_valid`` to ``u_window/u_request/write_valid``
   * - FF
     - +236.7 ps
     - +1.6 ps
     - ``fill_valid`` to ``u_window/u_request/write_valid``

No endpoint misses, so the total negative slack is 0 in every mode and corner. The
shift mode has setup +420.9 / +626.3 / +735.4 ps and the same hold slacks. The worst
hold path at every corner is ``u_bus_pipe/bus_out[291]`` into the scan input of
``u_hfilter/h1_sample[21]``. Output setup slack is at least +177.3 ps (``scan_out[2]``
at SS), so every ``bus_out`` port meets its budget.

.. list-table:: Slew over the 320 ps limit (electrical check, both modes alike)
   :header-rows: 1

   * - Corner
     - Before the ECO (*Fifth pass*)
     - After the ECO
     - Worst after
   * - SS
     - 121 pins, worst 378.4 ps
     - 58 pins
     - 352.6 ps, ``u_window/u_banks/g_bank[1].wdata[27]`` D
   * - TT
     - 62 pins
     - 46 pins
     - 331.0 ps, ``u_rowfile/_10999_`` C
   * - FF
     - 78 pins
     - 76 pins
     - 341.0 ps, ``u_window/u_request/_7649_`` A

At FF more pins are over than at TT, and the swaps to SL barely changed their count.
The worst of them are inputs of gates on the request queue's entry data (for example
``u_window/u_request/_7649_/A``), which the flow's own report, taken over its SS and FF
corners, lists as well. The kit's FF Liberty files that the flow reads carry another
release date (250407) than its SS files (211120). The cause was not analysed further.

Every other check passed with the figures of *Fifth pass*, which this ECO did not
move: routing 0 violations, 0 opens and 0 shorts; DRC 0 violations (the deck ran on
69 of the die's 345 windows); LVS 0 shorts and 0 opens; clocks with port skew 35.6 ps
on ``clk`` at SS (0 of 1,546 port registers over) and 6.6 ps on ``pclk``, clock pin
slew 28.9 ps at TT; static IR drop 0.63% (4.43 mV) on ``VDD`` and 1.96% (13.7 mV) on
``VSS``; power 65.6 mW on the bench workload; 24 of 24 netlist bench runs, equivalence
and crossings on the final netlist; ``bench_block16_cycles`` 213 and
``bench_strip_samples_per_cycle`` 2.0.

Own checks
----------

The same ``make signoff`` then ran the project's own checks on the final database and
netlist after the ECO. All six steps passed (``signoff: failed steps: none``):

- scan shift: ``SCAN PASS: 16 chains, 14899 flops, 1214 clk and 2428 pclk shift cycles``
  (chains 0 to 14 of 950 flip-flops on ``clk``, chain 15 of 649 on ``pclk``);
- four-state run: ``XSIM PASS``;
- row file region, on ``build/flow/6_final.odb``::

     region: u_rowfile has 8207 cells, u_vfilter has 15715
     region: rowfile_fence area 3767.0 um2, core 32758.2 um2, 11.50% (limit 12%)
     region: 0 of 8207 row file cells outside the region
     region: 515 cells of other units inside the region
     region: nearest u_vfilter cell 0.00 um from the region (u_vfilter/g_lane\[0\].lane_sample\[103\]$_DFF_P_), 133 within 2.0 um, 7 inside
     region: centre of the u_vfilter cells outside (73.30, 128.62) um, 66.67 um from the region
     region: PASS

- SLVT share: ``vt: SLVT share 20.66% of 95374 cells (limit 35%)``, PASS (20.63% before
  the ECO's 31 swaps);
- floorplan and scan check: ``FLOORPLAN PASS: 24 items``.

Views trial
-----------

``make views`` ran on the same finished database while the own checks ran (commit
33889c3; the work tree held edits to documents only). The SS session took 209 s and
2.3 GB, the FF session 148 s and 1.9 GB, and ``make views-check`` reported
``views: 0 failed``: signal pins M5 628, M4 826 and M6 230 on the outline with none off
the edge, ``VDD`` and ``VSS`` on M8 and M9, obstructions on M1 to M7, and in each
Liberty file 2,439 arcs from ``clk`` and 140 from ``pclk``. The manifest lists 12 files;
the final database's SHA-256 begins ``ec3cf87c``. The views are not committed, because
the database is not signed off.

Stage times of this run
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - ECO extraction
     - 116 s
     - 1.1 GB
   * - ECO by swaps
     - 314 s
     - 2.8 GB
   * - finishing
     - 482 s
     - 3.3 GB
   * - sign-off command
     - about 2,510 s (last check at 2,503 s)
     - not measured in this run (12.5 GB in *Fifth pass*)
   * - own checks
     - about 10 min
     -
   * - views, SS and FF
     - 209 s and 148 s
     - 2.3 and 1.9 GB

The stages before the ECO were not rerun; their times are in *Fifth pass* and its
predecessors (placement 1,050 s, clock tree 645 s, global route 2,086 s, detailed
route 15,486 s).

Run with the release bars
-------------------------

``make release`` then ran on the same database. Its first try stopped at once, because
the Makefile passed ``--record`` and ``--release`` together and the sign-off command
refuses them (``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``); the Makefile now passes ``--release`` in place of
``--record``. The second try (views up to date, ``views: 0 failed``, then
``signoff run signoff/rpr.toml --release``, its last check at 2,730 s) gave::

   SIGNOFF FAIL rpr (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the open slew is a failure. The record check compared the run's
figures with ``runs/signoff.csv`` from the ``make signoff`` above and passed 17 of 17.
Every other check passed as in that run. No Liberty file is committed, so the rebuilt
check had nothing to compare. The own checks of the same ``make release`` passed 5 of 5
(scan shift, four-state run, region, SLVT share 20.66%, floorplan and scan), and the
target failed on its sign-off step alone (``signoff: failed steps: signoff-run``).

Open
----

- Slew: 58 pins at SS, 46 at TT and 76 at FF, on 15 nets whose drivers are SL already.
  They need buffers or larger drivers and a detailed route after them. An ECO with
  buffers needs about 3 to 4 hours of detailed routing at fourteen threads, and the
  one tried here stopped with DRT-1231. A slew margin in the global route's repair
  would catch these nets earlier, at the cost of the whole route.
- Until slew passes there is no SIGNOFF PASS, no committed view and no release.

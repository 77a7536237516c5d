Release 1.0
===========

This record holds the two runs that release 1.0 rests on: ``make signoff`` at commit
1abbbe0, which wrote ``runs/signoff.csv``, and ``make release`` at commit 0514c47,
which judged the same database under the release bars. Both ran on the flow's default
path: the fifth pass's routed database (*Fifth pass*) after the timing ECO by
threshold-voltage swaps (*Fifth pass, timing ECO*), finished from ``5_eco.odb``.

How the runs were made
----------------------

Both runs started from a clean checkout (no local changes; while the release run's
sign-off command ran, documents of the work tree were edited, and nothing that the
build or the checks read) over the build folder kept from the earlier runs. Every stage up to finishing was up to date by its content stamps, so
``make`` did not rerun synthesis, placement, the clock tree, the routes, the ECO or
finishing. It removed nothing but the views, which both runs built again from
``build/flow/6_final.odb``. A run from an empty build folder was **not** made: its
detailed route alone took 4.3 hours at fourteen threads, and the whole run would take
about seven hours (stage times below), which did not fit in the time set for these
runs. The stages whose databases these runs judged were built by the
committed scripts at their pinned thread counts; their runs are named in the table of
stage times.

Sign-off run with the record (``make signoff``, commit 1abbbe0)
---------------------------------------------------------------

The views were built first (SS session 133 s and 2.3 GB, FF session 112 s and 1.9 GB,
``views: 0 failed``). The sign-off command then gave (``runs/release_record_signoff.txt``)::

   SIGNOFF OPEN rpr (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

and wrote ``runs/signoff.csv``, whose 15 figures came out equal to the committed
file's. The rebuilt check passed 2 of 2: the SS and FF Liberty files built in this run
equal the committed ones, which an earlier ``make views`` built from the same
database, except for the commit named in their header. The whole ``make signoff`` took 2,914 s, the
sign-off command's last check ended at 2,149 s, and the largest process peaked at
12.9 GB.

.. list-table:: Slack by mode and corner (sign-off command, extracted parasitics)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - TNS
     - Hold WNS
   * - func, SS
     - +5.6 ps
     - 0
     - +8.8 ps
   * - func, TT
     - +172.3 ps
     - 0
     - +5.4 ps
   * - func, FF
     - +236.7 ps
     - 0
     - +1.6 ps
   * - shift, SS
     - +420.9 ps
     - 0
     - +8.8 ps
   * - shift, TT
     - +626.3 ps
     - 0
     - +5.4 ps
   * - shift, FF
     - +735.4 ps
     - 0
     - +1.6 ps

No endpoint misses in any mode or corner, so every total negative slack is 0. The
worst setup path at SS is ``u_window/u_request/fill_ptr[1]`` to
``u_window/u_banks/g_bank[7].addr[5]``; the worst hold path at every corner is
``u_bus_pipe/bus_out[291]`` into the scan input of ``u_hfilter/h1_sample[21]``. Output
setup slack is at least +177.3 ps and output hold at least +23.5 ps.

Other figures of the same run:

- routing: 0 violations, 0 of 95,871 signal nets open, 0 shorts; the global route of
  the fifth pass had no overflow (*Fifth pass*, *Fourth pass*);
- DRC: 0 violations on the 69 of the die's 345 windows that the deck ran on (52,061
  markers in 16 rules that stock blocks break too are not judged by the command);
- LVS: 0 shorts, 0 of 95,873 nets open, 0 of 1,686 ports without a label (the kit has
  no LVS deck; the command traced the GDS's metal and vias to the cells' pins);
- static IR drop: ``VDD`` 0.63% (4.43 mV), ``VSS`` 1.96% (13.7 mV), against 3%, with
  ideal supplies over the 21 pin shapes of each rail on M9;
- power: 65.6 mW on the bench workload at TT, 46.9 mW of it in the eight banks (their
  Liberty power plus the 3 mW each that the specification gives, ``doc/integration.rst``);
- clocks: port register skew 35.6 ps on ``clk`` at SS (0 of 1,546 port registers
  over the 50 ps bar) and 6.6 ps on ``pclk``; clock pin slew 28.9 ps at TT;
- placed cells 95,374 (84,097 synthesized); cell area 13,999.7 um2, utilisation 60.3%;
- bench figures ``bench_block16_cycles`` 213 and ``bench_strip_samples_per_cycle``
  2.0, also on the final netlist (24 of 24 netlist bench runs);
- electrical, open on ``signoff/pending``: slew over 320 ps on 58 pins at SS (worst
  352.6 ps, ``u_window/u_banks/g_bank[1].wdata[27]`` D), 46 at TT and 76 at FF, the
  same in both modes.

Own checks of the same run
--------------------------

All six steps passed (``signoff: failed steps: none``):

- scan shift on the final netlist: ``SCAN PASS: 16 chains, 14899 flops, 1214 clk and
  2428 pclk shift cycles``;
- four-state run: ``XSIM PASS``;
- row file region (``scripts/check_region.tcl`` on ``build/flow/6_final.odb``)::

     region: u_rowfile has 8207 cells, u_vfilter has 15715
     region: rowfile_fence area 3767.0 um2, core 32758.2 um2, 11.50% (limit 12%)
     region: 0 of 8207 row file cells outside the region
     region: 515 cells of other units inside the region
     region: nearest u_vfilter cell 0.00 um from the region (u_vfilter/g_lane\[0\].lane_sample\[103\]$_DFF_P_), 133 within 2.0 um, 7 inside
     region: centre of the u_vfilter cells outside (73.30, 128.62) um, 66.67 um from the region
     region: PASS

  The script's recorded run on a bad input, where it fails, is in *Row file region
  check*;
- SLVT share: ``vt: SLVT share 20.66% of 95374 cells (limit 35%)`` (L 31.95%, R
  47.39%);
- floorplan and scan check: ``FLOORPLAN PASS: 24 items``, 16 chains (15 of 950
  flip-flops on ``clk``, one of 649 on ``pclk``), none ending on a synchronizer's first
  stage.

Hold cells
----------

The clock tree stage of the build folder (``build/flow/logs/4_cts.log``) inserted 550
hold buffers in its last repair and ended with 2,967 hold cells (2,966 HB4xp67, one
BUFx2):

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan links
     - Data
     - Other
     - Total
   * - ``clk``
     - 411
     - 1,372
     - 675
     - 2,458
   * - ``pclk``
     - 2
     - 113
     - 280
     - 395
   * - both
     - 0
     - 0
     - 114
     - 114

The global route's repair added 3 hold buffers, and neither the detailed route nor the
timing ECO added any. 413 hold cells feed scan inputs, against about 5,800 in the
second pass.

Run with the release bars (``make release``, commit 0514c47)
------------------------------------------------------------

``make release`` removed the views and built them again from the same database (SS
session 137 s and 2.3 GB, FF session 111 s and 1.9 GB, ``views: 0 failed``), then ran
every step of ``make signoff`` with ``--release`` in place of ``--record``. The sign-off
command gave (``runs/release_signoff.txt``)::

   SIGNOFF FAIL rpr (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

Under the release bars nothing may be open, so the slew on ``signoff/pending`` is a
failure here; its items are the same as in the record run (58 pins at SS, 46 at TT, 76
at FF). The record check passed 17 of 17: every figure lies within 2% of
``runs/signoff.csv`` from the record run. The rebuilt check passed 2 of 2: the SS and
FF Liberty files built in this run equal the committed ones from the record run except
for the commit in their header. Every other check passed with the record run's
figures. The sign-off command's last check ended at 2,371 s.

The sign-off command's bench on the final netlist (its gatesim check, 24 of 24 runs)
printed ``FIGURE block16_cycles 213`` and ``FIGURE strip_samples_per_cycle 2.000`` in
each of its four ``test=workload`` runs (``run.test=workload.ones.log`` and
``run.test=workload.seed1.log`` to ``seed3`` under ``build/signoff/rpr/gatesim/final/``).

The own checks of the same ``make release`` passed 5 of 5 with the record run's
output (scan shift, four-state run, region ``PASS`` at 11.50%, SLVT share 20.66%,
floorplan and scan ``PASS: 24 items``), and the target failed on its sign-off step
alone (``signoff: failed steps: signoff-run``, exit status 2). The whole
``make release`` took 3,068 s, and its largest process peaked at 12.8 GB.

Hand-off views
--------------

``make release`` wrote the views into ``build/flow/views/`` with this manifest
(``rpr_manifest.tsv``; commit 0514c47, input database ``build/flow/6_final.odb``,
255,530,479 bytes, SHA-256 ``ec3cf87ceaf19898df0f1fbd5c4e03fa3403d3869bb5bc58e9e6c3aeebd7e688``).
Every file but the GDS was written by ``flow/views.tcl`` in the session of its corner;
the GDS is a copy of ``build/flow/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``rpr.gds``
     - 169,894,444
     - ``ebf81ee2c0b30960b0e030997a8f270b5697e8bdd323354c324c45a2797e1bb6``
   * - ``rpr.lef``
     - 258,292
     - ``0b9cf58107a3beb0d8a87b770737c6e6820de78788111fc763b6e8d5e8994016``
   * - ``rpr.v``
     - 19,526,469
     - ``59c3e6490810d4ec2a8a0d8037d557689cca269ba75d1edc383adb1757b37b01``
   * - ``rpr_ff.lib``
     - 1,284,282
     - ``93beacd1e123a3213702bdf2e033bdf50b572f328e2f91aeb84f6221ad7169e6``
   * - ``rpr_ff.spef``
     - 177,337,478
     - ``3896fb7a9f0656f5b381a1a88422dd0dad8003b160a23dfa404988a82ce9ad35``
   * - ``rpr_func.sdc``
     - 6,319
     - ``e22fa589a80cc211835a18716f6d280b99c27ecf86038eb812753e8656ed146a``
   * - ``rpr_pg.v``
     - 51,385,271
     - ``5e7be8dad6bf634fa5fd5585aa55ed4a52bca1f6298474343cd89c07f4a72ec0``
   * - ``rpr_pins.csv``
     - 70,299
     - ``a881b32d45b0f80c0bef7841e04e747e9ac495992a2390fa521298399ee83955``
   * - ``rpr_pins.rst``
     - 1,806
     - ``0e42c9aaf51f084f7f9c368253cfe598f0a9c9722a288c1d71cfe715f828d113``
   * - ``rpr_shift.sdc``
     - 6,192
     - ``c0375e371f824d6decd8efe91a4d290398916c71f6cdd3357b7fb3e88d8fddd5``
   * - ``rpr_ss.lib``
     - 1,286,995
     - ``0e86b2a01ae37a3be2667dd5cc048ae7fe4dd3a7f8386afbd548a0ece48f1d4c``
   * - ``rpr_ss.spef``
     - 177,337,478
     - ``3896fb7a9f0656f5b381a1a88422dd0dad8003b160a23dfa404988a82ce9ad35``

The two SPEF files are equal, because the kit has one set of extraction rules. The
Liberty files ``rpr_ss.lib`` and ``rpr_ff.lib`` are committed in ``views/`` from the
record run; the ones in this manifest differ from them only in the commit line of
their header.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Run
   * - synthesis
     - 262 s
     - 0.5 GB
     - build folder, this commit's scripts
   * - floorplan, power grid, scan
     - 26 s, 116 s, 99 s
     - not recorded
     - same
   * - placement
     - 1,050 s
     - not recorded
     - same
   * - clock tree
     - 645 s
     - 2.4 GB
     - *Fourth pass*, "Clock tree for the next run"
   * - global route with repair
     - 2,086 s
     - 3.5 GB
     - *Fourth pass*, "Global route for the next run"
   * - detailed route, 14 threads
     - 15,486 s
     - 37.2 GB
     - *Fifth pass*
   * - ECO extraction and swaps
     - 68 s and 241 s
     - 1.1 and 2.8 GB
     - *Fifth pass, timing ECO* (memory), build folder logs (times)
   * - finishing
     - 487 s
     - 3.3 GB
     - build folder log; memory from *Fifth pass, timing ECO*
   * - views, SS and FF
     - 133 s and 112 s
     - 2.3 and 1.9 GB
     - this record
   * - sign-off command, 14 jobs
     - 2,149 s to its last check
     - 12.9 GB (largest process of ``make signoff``)
     - this record
   * - own checks
     - about 12 minutes
     -
     - this record

Open
----

- Electrical (slew), the only open item. Four attempts are recorded (*Fifth pass,
  timing ECO*, *Slew ECO*). The nets over the limit are long; at FF their slew is
  about what it is at SS (``u_window/u_request/_7649_/A`` 341.0 ps at FF), so the
  wire's resistance and capacitance set it more than the driver, whose threshold
  voltage is already SL. What the next attempt needs is listed in *Slew ECO*.
- The build folder was not empty, as said above.

Release 1.1
===========

Release 1.1 rests on two runs over one build folder. ``make signoff`` at commit
3674df9 rebuilt every stage from an empty build folder, ran the sign-off command with
``--record`` and passed the own checks. ``make release`` at commit 05d2304, which adds
that run's Liberty views, their ``[[rebuilt]]`` entries and its ``runs/signoff.csv``
and changes no stamped input, then judged the same database under the release bars.
The flow is the one of *Closure for release 1.1*; the RTL is frozen at 1f472f5.

How the runs were made
----------------------

The record run started from a fresh clone of commit 3674df9 with no local changes,
and its ``build/`` a link to a new, empty folder. It ran alone on the machine (15 cores,
47 GB), at the flow's pinned thread counts: 8 threads for placement, the clock tree,
the global route and finishing, 14 for the detailed route and the ECO, 4 for each
view session and 14 jobs for the sign-off command. A sampler read the machine's used
memory every 20 s.

The release run used a second fresh clone, of commit 05d2304, with ``build/`` linked
to the same folder. Every stage's content stamp matched, so ``make release`` rebuilt
only the views and the final netlist of the own checks.

Record run (``make signoff``, commit 3674df9, empty build folder)
-----------------------------------------------------------------

The whole ``make signoff`` took 14,407 s (4 hours 0 minutes), from 22:44:32 to
02:44:38 UTC, and ended with exit status 0. The largest process, the detailed route,
peaked at 35.9 GB (35,910,836 kB, ``/usr/bin/time``); the machine's used memory
peaked at 35.7 GB during the detailed route's 1st iteration. The sign-off command gave
(``runs/release_1_1_record_signoff.txt``)::

   SIGNOFF PASS rpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Its lock check was not applicable because this
checkout had no locked copy of the specification's limits beside it; the locked limits
file in ``signoff/`` was unchanged, and the release run compared it. The rebuilt check
had no ``[[rebuilt]]`` entry to judge, since the entries came back with the views in
05d2304.

.. list-table:: Stage times of the record run
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Peak memory
   * - synthesis
     - 4 (ABC)
     - 277 s
     - not recorded
   * - floorplan
     - 8
     - 16 s
     - 0.7 GB
   * - power grid
     - 8
     - 88 s
     - 1.5 GB
   * - scan
     - 8
     - 62 s
     - 0.9 GB
   * - placement
     - 8
     - 806 s
     - 3.2 GB
   * - clock tree
     - 8
     - 455 s
     - 2.3 GB
   * - global route with repair
     - 8
     - 2,030 s
     - 3.7 GB
   * - detailed route
     - 14
     - 7,150 s
     - 35.9 GB
   * - ECO extraction, timing ECO
     - 14
     - 72 s, 215 s
     - 1.1 GB, 2.8 GB
   * - finishing
     - 8
     - 313 s
     - 3.2 GB
   * - views, SS and FF sessions
     - 4
     - 127 s, 112 s
     - 2.3 GB, 1.9 GB
   * - sign-off command
     - 14 jobs
     - 2,062 s to its last check
     - not recorded per process
   * - own checks
     -
     - 594 s
     - not recorded
   * - whole run
     -
     - 14,407 s
     - 35.9 GB

The detailed route is the only stage over an hour. It took 1.99 hours, inside the two
hours that C15 aimed at, and 20% longer than run B's 5,974 s with the same markers in
every iteration (next section).

Flow figures
~~~~~~~~~~~~

The run repeated run B of *Closure for release 1.1* wherever the two were compared:
the nine placement and clock tree reports are byte for byte the same, and so is
every slack, pin count and cell count in the global route's log, and the marker count after each detailed route
iteration. The final database and the sign-off figures are the same too.

- Placement repair, new cells by reason: 3 for the Liberty limits, 0 for the 160 um
  wire length, 3 for the 20% slew and capacitance margins, all in ``u_rowfile``; one
  repeater outside the row file fence was renamed ``rowfile_repeater_N``.
- Cells (taps, fill and banks aside): 83,824 placed, 90,768 after the clock tree,
  92,610 after the global route, and 92,610 in the final database; 4,252 taps. 82,344
  cells came out of synthesis.
- Hold cells after the clock tree (``build/flow/logs/4_cts.log``), 3,098 in all
  (3,097 HB4xp67, one BUFx2):

  .. list-table::
     :header-rows: 1

     * - Domain
       - Scan links
       - Data
       - Other
       - Total
     * - ``clk``
       - 315
       - 1,493
       - 708
       - 2,516
     * - ``pclk``
       - 2
       - 131
       - 322
       - 455
     * - both
       - 0
       - 0
       - 127
       - 127

- Global route: 0 overflow in the congestion report; the incremental routes after
  each repair gave no overflow warning.

  .. list-table::
     :header-rows: 1

     * - Step
       - SS setup (ps)
       - FF hold (ps)
       - Pins over 320 / 256 ps
       - New cells
     * - before repair
       - +7.6
       - -55.7
       - 23 / 229
       -
     * - first round
       - +18.6
       - +4.3
       - 0 / 16
       - 5 limit, 4 wire length, 22 margin; 1,777 hold (``clk`` 1,745, ``pclk`` 29, both 3)
     * - second round
       - +18.6
       - +14.8
       - 0 / 0
       - 14 hold (``clk``)

- Detailed route, 14 threads, 0 markers and 0 antenna violations at the end:

  .. list-table::
     :header-rows: 1

     * - Iteration
       - Minutes
       - Markers after
     * - pin access and set-up
       - 2.8
       -
     * - 0th
       - 29.3
       - 28,038
     * - 1st
       - 43.8
       - 3,365
     * - 2nd
       - 25.5
       - 2,226
     * - 3rd
       - 11.4
       - 66
     * - 4th to 6th
       - 5.1
       - 0
     * - whole stage
       - 119.2
       - 0

  The router's own total was 1 hour 55 minutes and its peak 35.1 GB; the stage adds
  reading, writing and the SPEF. Run B's iterations took 26.4, 35.1, 20.4, 9.6 and
  4.5 minutes for the same marker counts; no cause for the difference was found.
- Timing ECO on the extracted route: SS setup +15.0 ps, FF hold +4.6 ps, 0 pins over
  the slew limit, so it swapped no cell.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table:: Slack by mode and corner (sign-off command, extracted parasitics, 5% OCV)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - TNS
     - Hold WNS
   * - func, SS
     - +15.0 ps
     - 0
     - +9.8 ps
   * - func, TT
     - +182.7 ps
     - 0
     - +7.4 ps
   * - func, FF
     - +237.6 ps
     - 0
     - +4.6 ps
   * - shift, SS
     - +413.5 ps
     - 0
     - +9.8 ps
   * - shift, TT
     - +621.1 ps
     - 0
     - +7.4 ps
   * - shift, FF
     - +732.2 ps
     - 0
     - +4.6 ps

The worst setup path at SS runs from ``u_window/u_request/fill_ptr[1]`` to
``u_window/u_banks/g_bank[1].addr[0]``. The worst hold path at FF runs from
``u_window/u_banks/w2_lane[17]`` to ``u_window/u_banks/seg_lane[17]``, and at SS from
``scan_in[6]`` to the scan input of ``u_window/u_request/write_data[103]``. Output
setup slack is at least +165.4 ps (SS) and output hold slack at least +25.6 ps (FF).

.. list-table:: Other items of the same run
   :header-rows: 1

   * - Item
     - Figure
   * - slew
     - 0 pins over 320 ps at SS, TT and FF; worst 285.5 ps at SS and 265.0 ps at TT
       (``clone_1_u_cmd/u_position_y/u_c1_gate/u_icg`` SE), 261.5 ps at FF
       (``u_rowfile/_15483_`` B)
   * - capacitance
     - 0 pins over; worst 12.2 fF against 23.04 fF
   * - port register skew
     - ``clk`` 41.3 ps at SS, 28.1 ps at TT, 24.6 ps at FF (0 of 1,542 port registers
       over 50 ps); ``pclk`` 9.5 ps at SS (0 of 85)
   * - clock pin slew
     - 25.2 ps at TT, 0 of 14,650 pins over 60 ps
   * - mean clock arrival at the registers
     - ``clk`` 435.8 ps at SS, 272.1 ps at FF; ``pclk`` 211.5 ps at SS, 120.3 ps at FF
   * - routing
     - 0 violations, 0 of 93,095 signal nets open, 0 shorts, no net above M7
   * - DRC
     - 0 violations on the 69 of the die's 345 windows that the deck ran on (258 rules;
       46,748 markers in 16 rules that stock blocks break too are not judged)
   * - LVS
     - 0 shorts, 0 of 93,097 nets open, 0 of 1,686 ports without a label (the kit has
       no LVS deck; the command traced the GDS's metal and vias to the cells' pins)
   * - static IR drop
     - ``VDD`` 0.57% (3.96 mV, at bank 1), ``VSS`` 1.73% (12.1 mV, at
       ``delaybuf_133_clk``), against 3%
   * - power
     - 65.54 mW on the bench workload at TT, 46.87 mW of it in the eight banks
       (estimate: their Liberty power plus the 3 mW each that the specification gives)
   * - cells and area
     - 92,610 placed cells, cell area 13,581.6 um2, banks 5,617.9 um2, utilisation 59.0%
   * - bench
     - ``bench_block16_cycles`` 213, ``bench_strip_samples_per_cycle`` 2.0, on the RTL
       and the final netlist (gatesim 24 of 24)

Own checks
~~~~~~~~~~

All five own steps passed (``signoff: failed steps: none``, ``6 passed, 0 failed``
with the sign-off step):

- scan shift on the final netlist:
  ``SCAN PASS: 16 chains, 14650 flops, 1198 clk and 2396 pclk shift cycles``;
- four-state run: ``XSIM PASS``;
- row file region on ``build/flow/6_final.odb``::

     region: u_rowfile has 8278 cells, u_vfilter has 13963
     region: rowfile_fence area 3764.8 um2, core 32758.2 um2, 11.49% (limit 12%)
     region: 0 of 8278 row file cells outside the region
     region: nearest u_vfilter cell 0.00 um from the region (u_vfilter/rd_slot\[28\]$_DFF_P_), 80 within 2.0 um, 5 inside
     region: PASS

- SLVT share: ``vt: SLVT share 17.94% of 92610 cells (limit 35%)`` (L 30.59%,
  R 51.47%);
- floorplan and scan check: ``FLOORPLAN PASS: 25 items``.

Release run (``make release``, commit 05d2304)
----------------------------------------------

``make release`` removed the views and built them again from the same database (SS
session 124 s and 2.3 GB, FF session 109 s and 1.9 GB, ``views: 0 failed``), then ran
every step of ``make signoff`` with ``--release`` in place of ``--record``. The sign-off
command gave (``runs/release_1_1_signoff.txt``)::

   SIGNOFF PASS rpr: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check passed 2 of 2, so the limits file in ``signoff/`` equals the locked
copy. The rebuilt check passed 2 of 2: the SS and FF Liberty files built in this run
equal the committed ones of the record run, and the two differ only in the commit line
of their header. The record check passed 17 of 17 against ``runs/signoff.csv``. All 94
figures of the sign-off command's report equal the record run's, except the time of
its RTL simulation (13.7 s against 13.2 s). The own checks passed 5 of 5 with the
record run's output (``signoff: failed steps: none``). The whole ``make release``
took 2,804 s, and its largest process peaked at 12.4 GB (``/usr/bin/time``).

Hand-off views
--------------

``make release`` wrote the views into ``build/flow/views/`` with this manifest
(``rpr_manifest.tsv``; commit 05d2304, input database ``build/flow/6_final.odb``,
254,058,175 bytes, SHA-256 ``2e3376715bf071d5900b1c1b837c79deee2dc174a44bf04292c417648a1c682b``).
Every file but the GDS was written by ``flow/views.tcl`` in the session of its corner
(SS 124 s, FF 109 s at 4 threads); the GDS is a copy of ``build/flow/6_final.gds``.
The record run's views were byte for byte the same except the commit line of the
two Liberty headers, so their manifest differs only in those two files' hashes.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``rpr.gds``
     - 163,219,190
     - ``cd5b4e108de25ef76314d0c3a09bff8b108b14c270c4b401a662d0adfcb481f6``
   * - ``rpr.lef``
     - 258,364
     - ``2fe4b784229fd20b88179770c49fe5e2c851142859909f7fae34bd2c545c8075``
   * - ``rpr.v``
     - 18,684,768
     - ``a29d4ac6b26ad7c2b82b6f05b47d9c8e8be28ea1b6b3b87431c35f062ca9abe0``
   * - ``rpr_ff.lib``
     - 1,284,121
     - ``0a627b511e15bf4b1dc14c3a2f364d016fdb59a242dd3d462f3aa5f0054559bb``
   * - ``rpr_ff.spef``
     - 160,829,375
     - ``f835d80fa6793a55d8e7be19bc9633ddfacf45dd62e2d8dc173154d1665e010a``
   * - ``rpr_func.sdc``
     - 6,319
     - ``e22fa589a80cc211835a18716f6d280b99c27ecf86038eb812753e8656ed146a``
   * - ``rpr_pg.v``
     - 51,506,677
     - ``52627003c8c8814a7df6b117684cf508d9191067cee313335fda1b838d827a44``
   * - ``rpr_pins.csv``
     - 70,293
     - ``67fa5bfc90c868c31110bbaaf6249f2b857d353cd22289ef5a0aba96b0fb1308``
   * - ``rpr_pins.rst``
     - 1,806
     - ``0e42c9aaf51f084f7f9c368253cfe598f0a9c9722a288c1d71cfe715f828d113``
   * - ``rpr_shift.sdc``
     - 6,192
     - ``c0375e371f824d6decd8efe91a4d290398916c71f6cdd3357b7fb3e88d8fddd5``
   * - ``rpr_ss.lib``
     - 1,286,851
     - ``62b25f8f830761c625e071800a9230e3cac5a504a6f0fab826743f4dc08624dd``
   * - ``rpr_ss.spef``
     - 160,829,375
     - ``f835d80fa6793a55d8e7be19bc9633ddfacf45dd62e2d8dc173154d1665e010a``

Routed ECO on the release database
----------------------------------

``make eco-route ECO_DEMO_BUFFERS=12`` (``flow/eco_route.tcl``, outside the default
path) ran at commit 05d2304 over the same build folder, alone on the machine at 14
threads, from 03:35:13 UTC, after the release run. It read ``5_eco.odb``, chose the 12
nets with the worst slew at SS on the extracted parasitics of ``5_route.spef``, and
put a ``BUFx4_ASAP7_75t_L`` on each (``build/flow/5_eco_route_changes.txt``; one net
has 16 loads, the others one or two). It legalized the 12 new cells in 10.7 s with
the 92,610 others held, unrouted 24 nets and routed them globally in 0.1 s. The
detailed route then worked on the whole die, as release 1.0's ECO with buffers had:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Markers after
   * - reading, choice of nets, legalization, unrouting, global route
     - about 3
     -
   * - pin access and set-up
     - 2.7
     -
   * - 0th iteration
     - 31.0
     - 2,856
   * - 1st iteration, stopped at 50% of the die
     - about 18
     - 2,750 so far

The router peaked at 37.1 GB, and the machine's used memory at 38.1 GB. The run was
stopped at 04:29:33 UTC, 54 minutes after it began, to leave the session's remaining
time for this record, so it wrote no database, and no DRC ran on its result. The
rerun after DRT-1231 was not reached.

The measurement shows that this incremental route costs about as much per iteration
as the full route (29.3 minutes for the full route's 0th iteration), because each
iteration visits every window of the die. The 2,856 markers after the 0th iteration,
against 0 before the ECO, suggest that the router rerouted many nets besides the 24
changed ones; the log does not name them. The routed ECO therefore does not yet meet
its aim of a change that costs much less than a full route.

Known weaknesses
----------------

- The resizer names the two clock gates that placement cloned in the command unit
  ``clone_1_u_cmd/u_c1_gate/u_icg`` and ``clone_1_u_cmd/u_position_y/u_c1_gate/u_icg``,
  with their output nets ``clonenet_1_u_cmd/...``. OpenROAD's ``write_spef`` writes
  these names without escaping the slashes, so its own ``read_spef`` does not find
  them (STA-1650 and STA-1648, 29 warnings in each view session and 72 in finishing).
  The flow's timing after extraction (ECO, finishing) and the two Liberty views
  therefore lack the parasitics of those two nets, 0.13 and 0.20 fF, and 20 coupling
  entries of their neighbours. The sign-off command extracts on its own and found
  parasitics on all 93,033 loaded nets. The flow does not rename the clones yet.
- The detailed route ran 20% slower than in run B for the same work, and that was not
  explained, so the 4-hour run time has less margin than run B suggested.
- The routed ECO stage costs about a full detailed route on this block (previous
  section), and its result and the rerun after DRT-1231 are unmeasured.

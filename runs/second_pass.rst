Second pass
===========

This pass rebuilt the design from an empty ``build/`` with three changes that the first
pass called for: the pclk hold cells are placed before the placer spreads the cells,
every cell outside the row file fence keeps a free site on each side, and the
placer runs in its routability mode. Synthesis, floorplan, power grid and scan gave
the same databases as before (84,097 synthesized cells). Placement ran with seven
threads, the clock tree with seven, global route with four and detailed routing with
twelve.

Placement
---------

``flow/place.tcl`` now repairs hold on ``pclk`` on the scan stage's rough placement,
with ``clk`` taken out by a negative hold uncertainty, and holds those cells with
``dont_touch`` through global placement. Without that, global placement's own repair
had removed all but 52 of them in a trial. All but two stayed::

   Hold cells by domain: clk 0 pclk 1850 both 556 none 12
   2416 HB delay cells after legalization, 2418 cells from the early hold repair

Two placements were made side by side from the same scan database, one without
padding and one with a site of padding on each side in global placement and
legalization (``pad_cells``). Their figures at placement, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Area (um2)
     - Densest 10 um window outside the fence
   * - no padding
     - 74.5
     - -74.4
     - 18,424
     - 77.8%
   * - one site of padding
     - 60.2
     - -55.7
     - 18,420
     - 78.4%

The APB corner at the south edge, which the first pass packed to 84-93%, now peaks at
62% in any 10 um window, with 154 hold cells in its densest window. The densest windows
are now the row file fence (81-88%) and the area east of it.

Clock tree
----------

The clock tree stage failed twice on the padded and the unpadded placement alike. The
first failure was a script error in ``join_fence`` (a method name). The second was
``DPL-0036`` on a slot tree buffer and a dummy load of the row file::

   [INFO DPL-0035]  clkbuf_2_3__f_u_rowfile\/g_slot\[9\].slot_clk
   [INFO DPL-0035]  clkload698
   [ERROR DPL-0036] Detailed placement failed.

The stage now writes ``4_cts_failed.odb`` when legalization fails. In it, ``clkload698``
lay at y = 148.975 um, above the core's top edge at 148.5 um and over the fence, which
runs along that edge. It was not counted as inside the fence, so legalization had to
move it out of the fence, more than its displacement limit allows. ``join_fence`` now
counts such cells from the nearest core site, and the same legalization on the failed
database then passed. After the fix both clock tree stages ran through:

.. list-table::
   :header-rows: 1

   * - Placement
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Hold cells (clk, pclk, both)
   * - no padding
     - 12.4
     - 6.5
     - -2.9
     - 5,283, 431, 108
   * - one site of padding
     - 15.3
     - 7.0
     - -3.0
     - 5,324, 415, 106

With the 2,416 cells from placement, the padded run holds 8,261 hold cells, against
8,803 in the first pass.

Hold cells by endpoint
~~~~~~~~~~~~~~~~~~~~~~

The hold cells were traced on the unpadded clock tree database from the head of each
chain of HB cells to the pins that the chain feeds. About 5,800 of the 8,237 cells lie
on chains that feed a scan input (``SI``), 3,017 of them on chains that feed nothing
else, and about 1,500 on chains from input ports (1,093 to logic, 396 to register
``D`` pins):

.. list-table::
   :header-rows: 1

   * - Chain from
     - Feeds
     - HB cells
   * - register
     - ``SI`` only
     - 3,017
   * - register
     - ``SI`` and logic
     - 2,754
   * - input port
     - logic
     - 1,093
   * - register
     - logic only
     - 788
   * - input port
     - register ``D``
     - 396
   * - other logic
     - any
     - 189

The scan links themselves are short: 14,899 links, 2.7 um from driver to ``SI`` on
average, 13,146 of them under 5 um. Their hold misses come from clock skew between
neighbouring flops on different leaves and gates of the tree. Where a chain starts on a
register output that also feeds logic, the hold cells delay the functional paths as
well. Stitching the chains after the tree, along its leaves, is the next step for the
hold cell count. This was not done in this pass.

Global route
------------

Three layer settings were tried on the clock tree databases. Every one of them
overflowed, where the first pass had none with a quarter of every layer reserved:

.. list-table::
   :header-rows: 1

   * - Placement
     - Reserved for the detailed router
     - Result
   * - no padding
     - half of M2, a quarter of the others
     - overflow left after 22 extra rounds, stopped
   * - one site of padding
     - half of M2, a quarter of the others
     - overflow left after 30 extra rounds, then clock nets taken off their non-default rule, stopped
   * - no padding
     - 35% of M2, a quarter of the others
     - overflow left after 30 extra rounds and 5 more, stopped
   * - one site of padding
     - a quarter of every layer
     - 6 overflowed edges after 30 extra rounds (1,917 s), stopped by the tool (``GRT-0116``)

A run of ten extra rounds on the last setting went on taking clock nets off their
non-default rule, ten rounds at a time, and was stopped after 25 minutes. The routing
stage now allows the overflow that two extra rounds leave and hands the rest to the
detailed router. That run took 37 clock nets off their rule and left 1,862 overflowed
edges, most of them on the horizontal layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665945        345875           51.94%             5 /  0 / 515
   M3              959234        365945           38.15%             1 /  2 / 38
   M4              738571        311412           42.16%             6 /  0 / 638
   M5              758326        128281           16.92%             1 /  2 / 32
   M6              544177        205576           37.78%             4 /  0 / 613
   M7              549924         27199            4.95%             1 /  2 / 26
   Total          4216177       1384288           32.83%            18 /  6 / 1862

The routed estimates cost 135 ps of setup against the clock tree stage before repair::

   5_groute ss setup: worst slack -120.1 ps, total negative slack -2795.4 ps
   5_groute ff hold: worst slack -75.9 ps, total negative slack -8323.8 ps

The repair that follows global routing ran ``repair_design``'s first round for over 30
minutes, in which the incremental global router repeated its congestion rounds and took
more clock nets off their rule, and it was stopped at 15:51. The stage without the
repair, as ``GROUTE_REPAIR=0`` now runs it, had been started beside it on a copy of the
clock tree database and wrote ``5_groute.odb`` in 938 s. Detailed routing started from
that database, so this pass carries the setup and hold misses of the table above into
detailed routing, and the repair falls to the ECO stage on the routed database.

Detailed route
--------------

Detailed routing ran with twelve threads and ``DROUTE_END_ITER=0``, so that the router
wrote its database after the 0th iteration, which fitted the time left for finishing
and the sign-off run. It took 4,988 s and 34.7 GB, and left more than twice the
violations of the first pass's 0th iteration (39,507)::

   Completing 100% with 72351 violations.
   [INFO DRT-0199]   Number of violations = 84506.
   Router DRC markers: 50785
   Antenna violations: 0

Counted in 20 um windows, the markers crowd into the row file fence and its edge
(x 140 to 220 um, y 100 to 150 um), which hold 30,437 of the 50,785, and the
densest window (x 140 to 160, y 120 to 140) alone holds 7,410. The fence's cells are
the only ones left unpadded, they fill 81-88% of its densest 10 um windows with over
4,000 pins in each, and the global route overflow lies on the horizontal layers that
cross it. Most markers are M2 to M4 end-of-line, short and spacing markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
   * - end-of-line keep-out
     - 5,094
     - 1,732
     - 2,272
   * - end-of-line spacing
     - 3,374
     - 1,817
     - 
   * - short
     - 5,069
     - 2,203
     - 2,034
   * - metal spacing
     - 1,996
     - 3,876
     - 1,845

The APB corner, the worst window of the first pass with 802 markers, no longer stands
out. The next floorplan widens the row file fence towards the 12% of the core that
the specification allows (it uses 7.05%) and pads its cells too.

Finishing and sign-off
----------------------

``make signoff GROUTE_REPAIR=0 DROUTE_END_ITER=0`` found every stage up to date, ran
the finishing stage (346 s) and then the sign-off command. The finishing stage's own
report, with the extracted SPEF read at both corners::

   6_final ss setup: worst slack -193.7 ps, total negative slack -10106.6 ps
   6_final ss hold: worst slack -56.4 ps, total negative slack -2204.9 ps
   6_final ff hold: worst slack -68.6 ps, total negative slack -8183.9 ps

The sign-off command agrees on the worst paths::

   fail setup/func/SS: -0.19369 ns (at least 0), u_vfilter/rd_slot[28]$_DFF_P_/QN to
        u_vfilter/g_lane[0].lane_sample[20]$_DFF_P_/D; 172 of 30543 endpoints miss
   fail output_setup/func/SS: -0.030387 ns (at least 0), u_bus_pipe/bus_out[357]$_DFF_P_/QN
        to bus_out[357]; 3 of 681 endpoints miss
   fail hold/func/FF: -0.068635 ns (at least 0), u_bus_pipe/bus_out[160]$_DFF_P_/QN to
        u_hfilter/h1_coef[57]$_DFF_P_/SI; 461 of 29986 endpoints miss
   fail slew/func/SS: 1244 pins over; worst u_rowfile/_09079_/A2 0.6314 ns (at most 0.32)
   fail shorts: 1941 shorts
   OPEN  drc          3 of 21 items passed, 1095 s

The functional checks passed on the final netlist (bench on the synthesized and final
netlists 24 of 24, equivalence, the RTL match, structure, crossings), as did placement,
macros, grid, power, corners, parasitics and IR drop::

   Total power      : 6.62e-02 W
   Worstcase IR drop: 3.95e-03 V   (VDD, 0.56 %)
   Worstcase IR drop: 1.00e-02 V   (VSS, 1.43 %)

Those checks still failed in this run, on their stale rows in ``signoff/pending``
(``nothing fails under the pending row``), which were written before a final
database existed. The rows were removed after the run. Port registers lay within the
bar (43.7 ps worst on ``clk`` at SS, 0 of 1,539 over), and 8 of 14,899 clock pins
were over the 60 ps clock slew limit at TT (61.8 ps). The verdict line::

   SIGNOFF FAIL rpr (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
   constrained, exceptions, goals, record; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults

With the stale rows gone, these results would leave routing, DRC, LVS, slack, clocks
and electrical open, each on its row in ``signoff/pending``; the run was not repeated. It wrote
``runs/signoff.csv``.

Own checks
----------

``make signoff`` then ran the project's own checks on the final database::

   SCAN PASS: 16 chains, 14899 flops, 1214 clk and 2428 pclk shift cycles
   XSIM PASS
   region: 0 of 8220 row file cells outside the region
   region: PASS
   vt: SLVT share 22.15% of 86934 cells (limit 35%)
   FAIL  max routing layer M7               flow M7, database 10
   FLOORPLAN FAIL: 1 of 24 items
   signoff: failed steps: signoff-run floorplan-check
   4 passed, 2 failed

The floorplan check failed because ``flow/place.tcl`` of this pass no longer set the
routing layers on its database, after the trial of the global router's congestion
estimate was taken out. Placement now sources the routing stage's layers before global
placement, which no full pass has run with yet.

What is open
------------

- Global routing overflows on this placement, and the detailed route stops after its
  0th iteration, so the GDS of this pass is not clean.
- The repair at global route was skipped, so the routed database carries the setup and
  hold misses of the global route table into finishing. The ECO stage, which repairs on
  the routed database, was not run in this pass.
- About 70% of the hold cells lie on scan links. Stitching the chains along the tree's
  leaves after the tree is built was not tried.

First full pass
===============

This run took the frozen RTL (commit 1f472f5) from an empty ``build/`` through every
stage of the flow to the GDS, with eight threads for the clock tree and global route
and ten for detailed routing. Synthesis, floorplan, power grid, scan and placement gave
the same database as the earlier placement runs (WNS +93.94 ps, 18,170 um2, 55%), so
those stages repeat exactly.

Clock tree
----------

``flow/cts.tcl`` took the eight bank clock pins off ``clk``, built both trees, added 51
buffers beside far clock pins, and hung each bank on the net that clocks the gate of
its address registers. Hold repair at SS and FF then added 8,801 HB4xp67 cells and
2 BUFx2::

   Took 8 bank clock pins off clk
   Added 51 buffers for far clock pins
   Hold cells by domain: clk 5868 pclk 2264 both 671
   Hold cells by master: HB4xp67_ASAP7_75t_R 8801 BUFx2_ASAP7_75t_R 2

Global route
------------

Global routing on M2 to M7 had no overflow on any layer (29.0% of the tracks used, M2
the fullest at 47.4%). The routed estimates first cost 66 ps of setup against the
clock tree stage, and repair at global route recovered it::

   5_groute ss setup: worst slack -60.1 ps, total negative slack -293.6 ps
   5_groute_repaired ss setup: worst slack 6.4 ps, total negative slack 0.0 ps
   5_groute_repaired ff hold: worst slack -3.8 ps, total negative slack -3.8 ps

Port registers on ``clk`` lay up to 50.3 ps from the mean arrival at SS, five of them
over the 50 ps bar (``flow/cts_skew.tcl``, ``build/flow/reports/5_groute_skew_repaired.txt``)::

   clock corner  sinks  mean_ps   min_ps   max_ps  ports port_min port_max worst_off  over
   clk   ss      14250    489.4    426.8    542.8   1539    439.1    527.0     50.3     5
   clk   ff      14250    309.4    275.0    350.1   1539    275.0    337.0     34.4     0

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Design area (um2)
   * - tree built, before repair
     - 9.1
     - -184.0
     - -168.5
     - 18,170
   * - clock tree stage, repaired
     - 26.2
     - -2.9
     - -1.9
     - 19,889
   * - global route, before repair
     - -60.1
     - -23.6
     - -34.5
     - 19,889
   * - global route, repaired
     - 6.4
     - 10.5
     - -3.8
     - 19,949

Detailed route
--------------

The first detailed route ran at ten threads with up to 64 iterations. Its 0th iteration
took about an hour and 30 GB and left 39,507 violations, and the 1st iteration had
reached only 30% after another 29 minutes, at 33 GB::

   [INFO DRT-0199]   Number of violations = 39507.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 29563 violations.
       elapsed time = 00:28:45, memory = 33430.90 (MB).

At that rate the router would not have written a database within the time at hand, so
the run was stopped. ``flow/route.tcl`` now takes ``DROUTE_END_ITER``, and a second run
at twelve threads was started with ``DROUTE_END_ITER=1``. The router counts that as the
last iteration's index, so it runs the 0th and the 1st iterations before it writes the
database. The 0th iteration repeated exactly (39,507 violations) in 45 minutes.

Placement density
-----------------

Global routing had no overflow, so the violations do not come from a shortage of
tracks over the die as a whole. The cell area in each 10 x 10 um window of the global
route database shows where the placement is packed. The densest windows lie at the
south edge between x = 160 and 200 um, next to the APB and command pins:

.. list-table::
   :header-rows: 1

   * - Window (y, um)
     - x 160-170
     - x 170-180
     - x 180-190
     - x 190-200
   * - 20-30
     - 78%
     - 90%
     - 89%
     - 61%
   * - 10-20
     - 84%
     - 93%
     - 93%
     - 89%
   * - 0-10
     - 83%
     - 89%
     - 90%
     - 90%

The rest of the core lies between 40% and 75%. The 40 x 30 um corner holds 2,623 hold
cells, 2,239 cells of ``u_apb_regs``, 969 of ``u_cfg_shadow`` and 821 of ``u_cmd``. Most
of the hold cells serve ``pclk``, whose 150 ps hold uncertainty needs two or three
HB4xp67 cells on every short register-to-register path, and the placer keeps them next
to the APB registers that they feed. The channels between the bank pairs are 10 um
wide and carry the 141 pins of each of two banks on M4, with the cells that drive them
at 47% to 59%.

Routed database
---------------

The second run wrote ``5_route.odb`` after 8,360 s with 7,060 violations left, and no
antenna violation (the kit's LEF has no antenna rules)::

   [INFO DRT-0199]   Number of violations = 39507.
   [INFO DRT-0199]   Number of violations = 7060.
   Router DRC markers: 7060
   Antenna violations: 0

Most of the markers are end-of-line and spacing rules on M2 to M4, where cells' pins
are reached:

.. list-table::
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
   * - end-of-line keep-out
     - 2,172
     - 368
     - 460
   * - end-of-line spacing
     - 460
     - 98
     - 103
   * - metal spacing
     - 167
     - 862
     - 207
   * - short
     - 356
     - 178
     - 132
   * - recheck
     - 531
     - 391
     - 62

The other 569 are on M1, M5 and the cut layers. Counted in windows of 22.4 x 15 um,
the APB corner (x 179 to 202 um, y 0 to 15 um) holds 802, the most of any window, and
its two neighbours 193 and 168. A band just north of the banks (x 67 to 135 um,
y 105 to 120 um) holds another 993. The router's report is
``build/flow/reports/5_route_drc.rpt``.

Finishing and timing
--------------------

``flow/finish.tcl`` first stopped at ``filler_placement`` with ``[ERROR DPL-0050] No
fillers found for RVTN``, because it offered only the LVT fillers and the rows hold
cells of all three flavours. It now offers the fillers of each flavour, and the stage
wrote ``6_final.odb``, the DEF, the GDS and the SPEF in 434 s. Its own report, with the
extracted SPEF read at both corners::

   6_final ss setup: worst slack -32.1 ps, total negative slack -169.1 ps
   6_final ff hold: worst slack -11.9 ps, total negative slack -56.3 ps

The sign-off command's slack and electrical checks, run on ``5_route.odb`` with its
own extraction (``--only slack,clocks,electrical``), agree::

   fail setup/func/SS: -0.032086 ns (at least 0), u_window/u_request/fill_ptr[1]$_SDFFE_PP0P_/QN
        to u_window/u_banks/g_bank[0].u_addr_gate/u_icg/ENA; 15 of 30543 endpoints miss
   fail hold/func/FF: -0.011935 ns (at least 0), u_window/u_lookup/u_queue/write_ptr$_SDFFE_PP0P_/QN
        to u_window/u_banks/seg_data[181]$_DFF_P_/SI; 18 of 29986 endpoints miss
   fail slew/func/SS: 97 pins over; worst u_window/u_banks/g_bank[3].wdata[33]$_DFF_P_/D 0.4141 ns (at most 0.32)

These figures come from a database with 7,060 router violations, whose detours and
shorts change the wires, so they are not sign-off figures. The clocks check had not
finished when this record was written. The picture ``6_final_layout.png`` is the GDS of
this pass, with M2 to M7 over the cell outlines.

Next step
---------

The APB corner is confirmed as the worst place. The next floorplan gives the APB
registers, the configuration shadow and their hold cells a region of their own with
room to spread, away from the command and fill pins, and limits the placement density
north of the banks. These changes are judged at global route by the density map and at
the router's 0th iteration by the count of markers, before a full detailed route.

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

The detailed router's report (``build/flow/reports/5_route_drc.rpt``) will tell where
the violations lie. If they gather in the APB corner, the next floorplan gives the APB
registers and their hold cells a region of their own with room to spread, away from
the command and fill pins. The bank channels are the second candidate.

Clock trees and global route
============================

The clock tree stage (``make cts``, ``flow/cts.tcl``) builds the trees for ``clk`` and
``pclk`` on the placed database, with clock wires estimated on M5. It takes the eight
bank clock pins off ``clk`` before the tree is built and hangs them on the register
tree afterwards, so that the banks are not clocked ahead of their registers
(``Took 8 bank clock pins off clk``). The stage then sources the SDC again with
``clock_tree_built`` set, repairs setup, and repairs hold at SS and FF with the HB delay
cells freed for that step only. The global route stage (``make route``, global step)
routes on M2 to M7 and repairs again from the routed estimates.

Figures come from the stage logs and reports of the second clock tree run (21:04) and
the global route that followed it. Parasitics are estimated, not extracted, so these are
not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Hold cells
   * - tree built, before repair
     - 9.1
     - -184.0
     - -168.5
     - 0
   * - after hold repair
     - 6.6
     - -1.9
     - -3.1
     - 8,732 (clk 5,797, pclk 2,264, both 671)
   * - after global route and repair
     - -3.1
     - 
     - 2.6
     - 

The two setup misses after global route are the enables of the write-data clock gates
of banks 0 and 1 (``u_window/u_banks/g_bank[1].u_wdata_gate/u_icg/ENA``, -3.1 ps), which
the registered fill beat drives across the bank row. An earlier global route run, on the
first clock tree (8,722 hold cells), gave +4.3 ps setup, +2.5 ps hold at FF and an
overflow of 0 on every layer::

   Total          4215945       1231795           29.22%             0 /  0 /  0

Clock arrival at the registers on port paths, after global route and repair
(``build/flow/reports/5_groute_skew_repaired.txt``)::

   clock corner  sinks  mean_ps   min_ps   max_ps  ports port_min port_max worst_off  over
   pclk  ss        649    226.7    219.8    235.6     84    223.8    234.8      8.1     0
   clk   ss      14250    483.5    427.9    568.7   1539    441.7    539.7     56.2     1
   clk   ff      14250    304.4    272.9    370.2   1539    276.2    348.4     44.0     0

One ``clk`` port register at SS lies 56.2 ps from the mean, against the 50 ps bar
(5% of the period), so port skew is not met yet. The worst clock pin slew is 57.2 ps at
SS, which bounds the typical-corner slew under the 60 ps limit.

Not finished: detailed routing (started at 21:14 with 8 threads) had completed only its
0th iteration by 22:00, with ``Number of violations = 38989``, so the run's end is not
known. Fill, GDS, extraction and the sign-off run have not run. The hold cell count of 8,732 is far above
the plan's 3,000 to 5,000, with 2,264 cells on the ``pclk`` domain alone, where the
150 ps hold uncertainty applies to every short link and to scan chain 15.

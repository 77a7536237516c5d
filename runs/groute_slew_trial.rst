Trial: a slew margin in the global route's repair
=================================================

The slew that stays open in release 1.0 lies on long nets that the global route's
repair did not see: on extracted parasitics their pins are over the 320 ps limit, but
the estimates at global route put them under it. This trial judges, at global route,
whether a margin in that repair would catch them and what it costs. It is not a stage
of the flow; the flow's global route stage (``flow/route.tcl``) is unchanged, so the
build folder's later stages stay valid.

What was run
------------

``flow/trial_groute_slew.tcl`` repeats the global route stage on the build folder's
clock tree database (``4_cts.odb``, copied into a folder of its own) with
``repair_design -slew_margin 20``, at eight threads. Before and after the repair it
counts the pins over 320 ps and over 256 ps (the limit less 20%), and says which of
the 15 drivers of the nets that the release database has over the limit after
extraction (its timing ECO's list of the nets left) feed any of them. Commit of the
script: the one that adds it; the other inputs are those of release 1.0.

What it gave
------------

Before the repair, on the global route's estimates, and equal to the flow's own global
route of the same clock tree (SS setup -129.2 ps, FF hold -14.7 ps)::

   trial: before: 124 pins over 320 ps on 17 nets
   trial: before: 0 of 15 watched drivers have pins over 320 ps
   trial: before: 736 pins over 256 ps on 134 nets
   trial: before: 14 of 15 watched drivers have pins over 256 ps

So the flow's repair, which works to 320 ps, could not see any of the 15 nets, and a
20% margin would have reached 14 of them: among them the request queue's entry data
bit 32 (``u_window/u_request/place13639``, 40 pins over 256 ps), the row file net of
``u_rowfile/place12257`` (26) and the horizontal filter nets of ``place14085`` (13)
and ``place14269`` (12). The one it misses, ``place12508``, had one pin over the limit
after extraction.

The repair with the margin resized 7 cells and inserted 202 buffers on 131 nets for
slew (the flow's own repair: 26 buffers on 17 nets); the setup and hold repairs that
follow were the flow's. In the incremental global route after them the router took
the non-default rule off clock nets to relieve congestion (``GRT-0273``), twelve of
them within an hour, which the flow's own global route of the same clock tree never
did. The legalization put 86 new cells into the row file fence (the flow's: 54),
which left it 30.0% full (29.8%).

The run was stopped after 73 minutes, still in the incremental global route's
congestion rounds (the flow's whole global route stage takes 35 minutes), with 17
clock nets taken off their rule: 16 of them the row file's slot and skid clock nets
(``clknet_0_u_rowfile/g_slot[*].slot_clk``, ``g_skid[*].entry_clk``) and one
horizontal filter stage clock. It wrote no database, so the slack and the slew after
the repair were not measured.

Margins of 10% and 15%
----------------------

The same script then ran twice side by side at seven threads each, with
``GROUTE_SLEW_MARGIN`` 10 and 15, from the same clock tree. Both ended in about
38 minutes (2,288 s and 2,307 s, 3.5 GB each), and neither took a clock net off its
rule.

.. list-table::
   :header-rows: 1

   * - Figure (global route estimates)
     - Flow (no margin)
     - 10% (288 ps)
     - 15% (272 ps)
     - 20% (256 ps)
   * - pins over the margin's limit before the repair
     - 124 over 320 ps
     - 257 on 55 nets
     - 465 on 87 nets
     - 736 on 134 nets
   * - watched drivers reached before the repair
     - 0 of 15
     - 11 of 15
     - 12 of 15
     - 14 of 15
   * - slew repair
     - 26 buffers on 17 nets
     - 91 buffers on 55 nets
     - 129 buffers on 88 nets
     - 202 buffers on 131 nets, 7 resized
   * - hold buffers
     - 3
     - 1,028
     - 3, with ``RSZ-0064`` (hold not repaired within its margin)
     - not reached
   * - cells added by the stage's repairs
     - 
     - 1,162
     - 1,199
     - not reached
   * - SS setup after the repair
     - +3.8 ps
     - -4.9 ps (TNS -4.9 ps)
     - -11.1 ps (TNS -23.2 ps)
     - not reached
   * - FF hold after the repair
     - +9.2 ps
     - +8.5 ps
     - -25.4 ps (TNS -298.9 ps)
     - not reached
   * - pins over 320 ps after the repair and the incremental route
     - 1 (``place15146/A``, 398.2 ps)
     - 32 on 11 nets
     - 17 on 3 nets
     - not reached
   * - watched drivers over the margin's limit after the repair
     - 
     - 0 of 15
     - 0 of 15
     - not reached

The flow's figures are those of its own global route stage in the build folder
(``build/flow/logs/5_groute.log``). The 10% margin misses the request queue's entry
data bit 32 (``place13639``, the largest of the nets), the horizontal filter net of
``place14085``, ``u_rowfile/_13672_`` and ``place12508``; the 15% margin misses the
last three.

What it means for the next run
------------------------------

A slew margin at global route is the fix at the cause: it reaches the nets before the
detailed route, where a change costs no second route. The trials show that it has to
be about 20% to reach nearly all of them, and that the stage around it needs work
before it can carry that margin:

- At 20% the extra buffers crowd the row file fence's clock nets, and the incremental
  global route does not settle.
- The repairs that follow the slew repair behave unevenly: at 10% the hold repair
  added 1,028 buffers, and at 15% it left FF hold at -25.4 ps. Setup missed by 4.9 and
  11.1 ps.
- After the incremental route more pins are over 320 ps than before it (17 to 32
  against the flow's 1), so the slew repair would need to run again after that route,
  or on the final estimates.

Each of these needs a trial at global route (about 38 minutes), and the change then
needs the whole detailed route after it (4.3 hours at fourteen threads in *Fifth
pass*).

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

What it means for the next run
------------------------------

A slew margin at global route is the fix at the cause: it reaches the nets before the
detailed route, where a change costs no second route. At 20% it costs about 180 more
buffers than the flow's repair, and the row file fence, where the new buffers crowd
the clock nets, is where it strains the global route. A next run would try a smaller
margin (the largest shortfall of the estimates seen on these nets was 58 ps, 18%) or
apply the margin outside the fence, and needs the whole detailed route after it
(4.3 hours at fourteen threads in *Fifth pass*).

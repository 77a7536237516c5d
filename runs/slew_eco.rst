Slew ECO with buffers, routing only the changed nets
====================================================

This record continues *Fifth pass, timing ECO*. It starts from the same routed
database (``5_route.odb`` of commit d6c0fed, in the same build folder) and the
threshold-voltage ECO on it (``5_eco.odb``), which left 97 pins over the 320 ps slew
limit at SS or FF on 15 nets whose drivers are SL already. It is the fourth attempt at
that slew: the first three were the repair at global route, an ECO with buffers whose
detailed route of the whole die stopped with DRT-1231 after 2.5 hours, and the
threshold-voltage swaps.

Why the earlier buffer ECO was slow
-----------------------------------

The detailed router works on every regular net of the database it is given. After
the earlier buffer ECO, whose repair had destroyed only 509 wires, its 0th iteration
went over the whole die for 68.9 minutes and left 6,196 violations, and the error
that ended it named a scan input of a flip-flop that the repair had not touched
(DRT-1231). The sign-off command's notes on closing say the same of such routes, and
that marking wires ``FIXED`` or ``dont_touch`` does not stop it; that was not tried
here. Special nets the router does not route: their wires are fixed shapes to it.

The stage
---------

``make slew`` (``flow/eco_slew.tcl``, ``flow/eco_slew_route.tcl``,
``flow/eco_slew_splice.py``) therefore routes the changed nets in a scratch database in
which every other net is special:

1. *prep*: ``repair_design -slew_margin 10`` on ``5_eco.odb``, with the extracted
   parasitics of the routed wires (``5_route.spef``) for every net that it does not
   change. Registers, clock gates and banks keep their masters, because a new footprint
   would move the clock pin and its clock net. The new and resized cells are legalized
   with every other cell locked, and the wires of the nets whose pins changed are
   destroyed. It writes the database, its DEF, the list of those nets and of the
   changed cells, and the timing before.
2. *route*: the DEF goes into a fresh database (technology LEF first, so that layers
   and vias keep their numbers). Every routed net that is not to be routed again
   becomes a special net whose special wire holds each segment, via and patch of its
   route. The path iterator of the database leaves out the router's patches (RECT ops),
   so those are read with the wire decoder. Held nets with shapes on M1, M2 or their
   vias within 0.1 um of a new or resized cell are freed and routed again too. The
   global and detailed route (12 iterations) then route only the regular nets. If
   markers are left, the held nets among their sources are written down and the step
   ends with status 3, and the flow runs it again with those nets freed as well, up to
   three rounds.
3. *splice*: the wires of the changed and freed nets are copied from the scratch
   database into the prep step's database (``dbWire::append``), and each copy is
   decoded again and compared with its source op by op, by layer, point, via name and
   patch.
4. *check*: every changed and freed net must have a wire; antennas are checked; the
   result is extracted and timed; the stage fails if any corner's worst or total slack
   is worse than before or if the slew misses did not fall, and only then writes
   ``5_slew.odb``.

``make slew-vt`` (``flow/eco_slew_vt.tcl``) then swaps the drivers of nets still over
the limit to SL and writes ``5_slew_vt.odb``, which ``FINISH_INPUT=5_slew_vt.odb``
hands to the finishing stage (not the default; see the sign-off run below).

What the runs gave
------------------

The prep step (``5_slew_prep.log``) found 97 pins over the limit at SS or FF on 15 nets.
``repair_design`` with the 10% margin reported 76 slew violations on its estimates,
inserted 100 buffers on 75 nets and resized two gates (``u_rowfile/_13672_``
AO21x1 SL to AO21x2 R, ``u_window/u_request/_8263_`` INVx1 to INVx2). Legalization
with the other 95,372 cells locked moved none of those. 180 nets lost their wires.

Two earlier tries of the prep step stopped on their own checks and wrote nothing: the
first counted every net of a register whose data input got a buffer as changed, its
clock net too, and stopped on ``the repair changed clock net``; only the nets on pins
that changed are counted now. The second marked the registers ``dont_touch`` and the
repair stopped with RSZ-3006 on the banks' read data nets; their masters are now put
back after the repair instead (the repair resized none of them).

A first run of the routing step, without freeing held nets, stood at 8 to 13 markers,
all on M2, from its 3rd iteration to its 20th, when it was stopped. The rule that
frees held nets within 0.1 um of a changed cell came from it.
The stage as committed then ran three rounds at fourteen threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Markers after the 0th iteration
     - Markers at the end
     - Time (s)
     - Peak memory (GB)
   * - 1
     - 180 changed, 682 freed
     - 7,365
     - 14, on 4 held nets (12 iterations)
     - 2,872
     - 29.9
   * - 2
     - 180 changed, 686 freed
     - 7,407
     - 1, on 1 held net (12 iterations)
     - 2,910
     - 32.6
   * - 3
     - 180 changed, 687 freed
     - 7,415
     - 0 (after the 6th iteration)
     - 2,595
     - 29.8

Each round spends 11 to 13 minutes in the router's 0th iteration, which goes over the
whole die although only the regular nets are routed, and 69 to 98 s reading the DEF
and converting 95,029 nets to special nets with 1.92 million shapes. Two steps of
about 5 minutes each come before the routing: the ``pin_access`` that the step calls
ahead of the global route, and a second pass of the router's own. The splice copied
the wires of all 867 nets in 8 s, and each copy decoded equal to its source. The check step (276 s, 2.8 GB)
found every changed and freed net routed, 0 antenna violations, and on the extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (functional mode)
     - After the threshold-voltage ECO
     - After the slew ECO
   * - SS setup, worst (total)
     - +5.6 ps (0)
     - +7.8 ps (0)
   * - SS hold
     - +8.8 ps
     - +10.2 ps
   * - FF setup
     - +235.0 ps
     - +234.4 ps
   * - FF hold, worst (total)
     - +1.6 ps (0)
     - +2.6 ps (0)
   * - pins over the slew limit (SS or FF)
     - 97 on 15 nets, worst 352.6 ps
     - 34 on 3 nets, worst 339.5 ps

None of the 15 nets is left over the limit. The three nets over it are new: their
drivers (``u_rowfile/place12381`` BUFx5 L, ``u_vfilter/_2689_`` INVx4 R,
``u_rowfile/place12398`` BUFx6f L) were not SL, and ``u_rowfile/net12365``, driven by
the first, is one of the freed nets: it had 211.8 um of wire and was under the limit
before, and has 206.7 um and is over it after its new route.

Threshold-voltage swaps after it
--------------------------------

``make slew-vt`` (``flow/eco_slew_vt.tcl``, 191 s) then moved the three drivers to SL,
which keeps every wire. Slack did not change (SS setup +7.8 ps, FF hold +2.6 ps).
Slew at SS or FF fell from 34 pins to 11, worst 328.1 ps, all on
``u_rowfile/net12365`` (50 pins). That net needs a buffer: a further run of the slew
ECO would give it one, and should not free a net that is within a few percent of the
limit, or should repair the freed nets too.

Sign-off run
------------

``make signoff`` at commit 56c012d, whose ``FINISH_INPUT`` was ``5_slew_vt.odb``, finished
that database (370 s), built the views (0 failed) and ran the sign-off command with
``--record``. Its verdict line:

``SIGNOFF FAIL rpr (not signed off): 25 passed; failed: routing, drc; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record``

The sign-off command's figures of that run (``build/signoff/rpr/report.json``;
extracted parasitics, functional mode unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the slew ECO
     - After the threshold-voltage ECO (commit 33889c3)
   * - Setup WNS at SS / TT / FF
     - +7.8 / +172.6 / +236.5 ps
     - +5.6 / +172.3 / +236.7 ps
   * - Hold WNS at SS / TT / FF
     - +10.2 / +6.5 / +2.6 ps
     - +8.8 / +5.4 / +1.6 ps
   * - Shift mode setup at SS / TT / FF
     - +420.9 / +626.3 / +735.4 ps
     - +420.9 / +626.3 / +735.4 ps
   * - Slew pins over 320 ps at SS / TT / FF
     - 11 (worst 328.1 ps) / 0 / 0
     - 58 (worst 352.6 ps) / 46 / 76
   * - Routing check (router's rule check, whole die)
     - 647 markers, all corner spacing (fail)
     - 0 (pass)
   * - DRC, 69 of 345 windows
     - 203 (fail)
     - 0 (pass)
   * - LVS, IR drop, power
     - pass; worst rail 2.19% (15.3 mV); 65.6 mW
     - pass; worst rail 1.96% (13.7 mV); 65.6 mW
   * - Port register skew, clock pin slew
     - 35.5 ps, 28.9 ps (clocks pass)
     - 35.6 ps, 28.9 ps (clocks pass)
   * - Placed cells
     - 95,474
     - 95,374

Slack, corners, parasitics, clocks, LVS, IR drop, power, the benches on the netlists
and equivalence passed. The run took 2,008 s to its last check. The project's own
checks, which ``make signoff`` runs after the command, were stopped unrun, because the
database was not to be kept.

The DRC check failed on 57 markers of ``M2.S.6`` and 146 of ``M3.S.6`` (corner-to-corner
spacing under 20 nm) in the 69 of the die's 345 windows that the deck ran on. The
sign-off run of ``5_eco.odb`` at commit 33889c3 passed the same check, also on 69
windows. The first twelve were traced in the final database (M2 and M3 wire segments
within 25 nm of each marker): ten lie between a wire of a freed net, routed again in
the routing step, and a wire of a held net; at the other two, the segments of only
one net were found that near, so a via enclosure or patch of the other is likely. The kit's LEF gives this rule as ``LEF58_CORNERSPACING`` (``CONVEXCORNER
SPACING 0.02``); the router kept it between regular nets in the full route, but not
between a regular net and the held special nets of the routing step. The router's
own markers were 0 at the end of the third round. The sign-off command's routing
check, which runs the router's rule check over the whole die, failed on the same rule:
175 corner-spacing markers on M2, 471 on M3 and 1 on M4, every named pair between two
nets (the first three: ``clknet_2_0__leaf_u_window/u_lookup/g_tag[39].row_clk`` and
``net12979`` at 99.714, 33.039 um; ``clknet_2_1__leaf_u_window/u_lookup/g_tag[34].row_clk``
and ``u_window/u_lookup/_02367_``; ``clknet_leaf_3_u_window/u_banks/seg_data_clk`` and
``u_window/u_banks/_0770_``).

So the slew ECO, as it stands, trades 47 of the 58 slew pins at SS for corner-spacing
violations, and it is not in the flow's default path: ``FINISH_INPUT`` is
``5_eco.odb`` again, and ``make signoff`` finishes the threshold-voltage ECO's
database, whose sign-off run is in *Fifth pass, timing ECO*. ``runs/signoff.csv``
keeps that run's figures; the record that this run wrote was not kept. The stages
stay, with ``make slew slew-vt`` and ``FINISH_INPUT=5_slew_vt.odb`` to run them.

What a next attempt needs
-------------------------

- The corner-spacing rule between new and held wires. Ways to try: hold only the nets
  whose wires lie away from the new cells and free none by rule, so that fewer new
  wires meet held ones; check the routing step's result with the kit's deck on the
  changed area and free the nets of each marker for another round; or give the router
  the held wires as regular nets and keep them by other means.
- The freed net over the slew limit: repair the slew of every freed net in the check
  step, or do not free nets within a few percent of the limit.
- Time: each round's 0th iteration goes over the whole die (11 to 13 minutes), and pin
  access runs twice (about 5 minutes each).
- A check of the spliced database by the router's own checker: ``drt::check_drc``
  over the whole die of ``5_slew.odb``, in one thread, had grown to 30.0 GB after
  746 s and was ended by the kernel's out-of-memory killer, with a sign-off run
  beside it, before it printed a marker. Such a check has to run on boxes around the
  changed nets.

Known weaknesses
----------------

- In the routing step the held clock nets are special nets, so the router does not
  apply their non-default rule (double spacing, default width) to the new wires, which
  keep only the default spacing from them. The distance of the new wires to the clock
  wires was not measured.
- Nets within 0.1 um of a changed cell are freed by rule, not by need: 682 of them in
  these runs. Their timing is in the check step's comparison, which covers every path,
  but their slew is not repaired: one of them, ``u_rowfile/net12365``, came out over
  the limit.
- Each round of the routing step takes about 45 minutes, most of it in the router's
  0th iteration over the whole die; the three rounds and the prep and check steps took
  2.6 hours.

Held-wire route of changed nets
===============================

This record follows *Slew ECO with buffers, routing only the changed nets*, whose
held-wire route ended with 0 router markers but left 647 corner-spacing markers in
the sign-off routing check and 203 in DRC (``M2.S.6``, ``M3.S.6``). The runs here
start from release 1.1's ``5_eco.odb`` and use the change of the routed ECO in
*Release 1.1*, which puts a ``BUFx4_ASAP7_75t_L`` on each of the 12 nets with the
worst slew at SS. The change was made in a scratch copy (legalized with 92,610 cells
held), which left 24 nets without wires. Nothing of it is in the flow.

Cause
-----

The routing step held every other net as a special net whose special boxes had the
shape type ``NONE``. The detailed router reads a special box that is not a via as a
path along its long side, and gives a path of type ``NONE`` extended ends of half its
width. The boxes were the wire shapes with their extension already in, so every held
M2 and M3 line end reached 9 nm further for the router than in the layout. Where a
new wire ended beside a held line end, the router saw a parallel run at the 18 nm
spacing, which is legal, while in the layout the two ends met corner to corner under
the 20 nm of ``LEF58_CORNERSPACING``. Any other shape type is read with truncated
ends, which gives the shape as it is.

The held route was run on the change twice, identical but for the box type. Both
routes ended with 0 markers. On the spliced database the router's own checker, run
on boxes around the 24 rerouted wires, found these markers.

.. code-block:: text

   NONE boxes:     6 markers on rerouted nets, all Corner Spacing (5 on M3, 1 on M2)
   COREWIRE boxes: 0 markers on rerouted nets

   violation type: Corner Spacing
       srcs: net:rd_data\[45\] net:u_hfilter/g_mac\[0\].u_mac/_2534_
       bbox = (102.5820, 134.3810) - (102.6000, 134.3810) on Layer M3

At that marker the held net's M3 is a segment from y = 134.334 to 134.373 um (x =
102.600 to 102.618) capped by a ``VIA34`` enclosure to y = 134.381, and the new wire
of ``rd_data[45]`` ends in a patch with its corner at (102.582, 134.381), 18 nm from
the held corner in x and level with it in y. Extended by 9 nm, the held segment
reached y = 134.382 for the router, 1 nm past that corner. The checker also reported
92 markers between held wires alone around the COREWIRE result, and the input gives
the same 92 in the same boxes, so those were there before the change.

The stage
---------

``flow/eco_held_route.py`` runs the route in rounds (``flow/eco_held_round.tcl``),
the splice (``flow/eco_held_splice.py``) and a rule check
(``flow/eco_held_check.tcl``). It is called from the repository's root.

.. code-block:: text

   ECO_ROUTE_IN=in.odb ECO_ROUTE_NETS=nets.txt ECO_ROUTE_CELLS=cells.txt \
   ECO_ROUTE_WORK=folder ECO_ROUTE_OUT=out.odb NUM_CORES=8 python3 flow/eco_held_route.py

A round holds every other net with ``COREWIRE`` boxes, and only its shapes within 1
um of a window, where a window is the box of a routed net's pins or of a changed
cell with a 5 um margin (``ECO_ROUTE_MARGIN``). It then crops the block. Cells near
the windows stay whole and the die grows to cover them, supply shapes are clipped,
tracks are cut to the die, and blockages on M2 to M7 cover the die outside the
windows. Two faults of the tools are worked around. ``pin_access`` stopped with a
segmentation fault in ``dbITerm::setAccessPoint`` while writing over the access
points of the full route, so those are cleared first. The guides that the full route
left on every net stopped the detailed route with DRT-0218 on held nets and then ran
it out of memory (46.7 GB, ended by the kernel), so they are cleared too. The
detailed route keeps the access points of ``pin_access`` (``-no_pin_access``).
Markers left on held nets free those nets for the next round (status 3, up to three
rounds). The splice copies the wires back, decodes each copy against its source, and
compares every wire of the result with the input's. The rule check runs the router's
checker on boxes of at most 30 um around the rerouted wires, because its memory
grows with the area checked at once (27 GB for one box of 9,300 um2), and fails on
any marker with a rerouted net among its sources. The result is written only when
all of this passes, with ``changed.txt`` and ``freed.txt`` in the scratch folder.

What the runs gave
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed ECO in *Release 1.1*
     - Held-wire route of the slew ECO, one round
     - This stage
   * - Change
     - 12 buffers, 24 nets
     - 100 buffers, 180 nets and 682 freed
     - 12 buffers, 24 nets, none freed
   * - Threads
     - 14
     - 14
     - 8
   * - Area the router worked on
     - whole die
     - whole die
     - 179 by 80 um (43% of the die)
   * - Pin access
     - 2.7 min with set-up
     - about 5 min, twice
     - 2.1 s, once
   * - 0th iteration
     - 31.0 min, 2,856 markers
     - 11 to 13 min, 7,365 markers
     - 118 s, 131 markers
   * - Markers by iteration
     - stopped in the 1st
     - 14 after the 12th
     - 131, 12, 13, 11, 11, 0
   * - Round, peak memory
     - stopped after 54 min, 37.1 GB
     - 2,872 s, 29.9 GB
     - 407 s, 5.2 GB
   * - Router's checker on the result
     - not run
     - 647 markers in sign-off
     - 0 on rerouted nets

The stage took 549 s in all. The round took 407 s (holding 51 s, cropping 17 s, pin
access 2 s, global route 0.5 s, detailed route 332 s), the splice 25 s and the rule
check 118 s (nine boxes, 5,888 um2, peak 4.0 GB). The router's 0th, 1st and 5th
iterations went over the whole cropped die (118, 118 and 74 s). Blocking the die
outside the windows did not make that faster. With one window over all the nets
(9,391 um2) and with 24 windows (6,138 um2) on the same die, the detailed route took
261 and 314 s, so its time follows the die's area, which the SRAM banks near the
change set here. A second change of one buffer with two held nets freed by hand
took 78 s for its round (die 53 by 49 um, 3 markers after the 0th iteration, 0
after the 1st), and checked clean.

Sign-off
--------

Both results were finished by ``flow/finish.tcl`` in scratch folders (fill and GDS,
385 s) and judged by ``signoff run ... --only routing,drc`` with copies of the
block's configuration that name them:

.. list-table::
   :header-rows: 1

   * - Check
     - NONE boxes
     - COREWIRE boxes
   * - routing (router's checker, whole die)
     - FAIL, 6 corner-spacing markers (1 on M2, 5 on M3), 1,320 s
     - PASS, 949 s
   * - drc (69 of the die's 345 windows)
     - FAIL, 1 ``M2.S.6`` and 2 ``M3.S.6``, 782 s
     - PASS, 755 s

The six markers of the failing routing check are the six that the stage's own
check found, for example ``u_hfilter/eco_route_net23942 and u_hfilter/net16669 at
105.510 110.061 um`` on M2. The deck's windows held 824 of the 2,254 wire points of
the rerouted nets, in 15 windows, so most of the new wires had the router's checker
only. The sign-off runs peaked at 10.1 and 12.4 GB.

Known weaknesses
----------------

- Held clock wires are special shapes, so the router keeps only the LEF's spacing
  from them, not their non-default rule. On this change 32 pairs of a new shape and
  a held clock shape lie closer than that rule's spacing (8 on M3, 15 on M4, 6 on
  M5, 3 on M6), the closest 18 nm apart on M3 where the rule asks 36. Sign-off does
  not judge this.
- The rounds that free held nets were run once, with the router stopped after its
  1st iteration. Round 1 ended with 12 markers and freed ``u_hfilter/gathered[86]``,
  and round 2 ended with 7 markers on no held net, so the stage stopped with status
  1 and wrote no result. A full run that needs a second round has not been seen.
- The round's time is set by the cropped die. A change whose windows fall apart
  into distant groups could be routed in one crop for each group, which was not
  tried. Holding decodes every wire of the block once (about 30 s) however small
  the change.
- DRC ran on 69 of 345 windows, and the rest of the rerouted wires were checked by
  the router's checker only.

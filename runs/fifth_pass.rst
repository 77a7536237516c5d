Fifth pass
==========

This pass ran ``make signoff`` at commit d6c0fed over a build folder whose stages up to
global routing had been built with that commit's scripts at their pinned thread
counts (placement from the CI run of 8c5d620, whose placement inputs are the same; the
clock tree and global route of the fourth pass's record, "Clock tree change" and
"Repair margins"). The content stamps matched, so ``make`` started at the detailed
route, at fourteen threads.

The detailed route converged to no violations in five iterations and 4.3 hours. The
timing ECO then found one setup miss, one hold miss and 131 pins over the slew limit on
the extracted parasitics, and repaired them with 39 new cells and one resized cell.
The ECO's detailed route went over the whole die again, as the fourth pass had
predicted, and was stopped during its 0th iteration because it could not have ended
within the session. The routed database before the ECO was then finished and judged
by the sign-off command in a separate clone, so that every other check has a figure
on this layout.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations after
     - Memory at the end (GB)
   * - pin access and set-up
     - 5.6
     -
     - 3.8
   * - 0th
     - 54.7
     - 33,143
     - 29.9
   * - 1st
     - 85.3
     - 5,296
     - 32.3
   * - 2nd
     - 65.7
     - 3,679
     - 32.2
   * - 3rd
     - 35.5
     - 101
     - 31.8
   * - 4th
     - 9.6
     - 0
     - 31.7

The stage took 15,495 s in all and peaked at 37.2 GB (``/usr/bin/time``), on 14
threads of the 15 cores. The 1st iteration's markers (``scripts/marker_map.py``) were
spread as in the fourth pass: 5,296 markers, 359 of them (6.8%) in the row file
fence, M2 2,755, densest in the row bands from y = 20 to 60 um and 100 to 120 um.

Wire length by layer after the route (um): M2 133,042, M3 218,093, M4 214,427, M5
58,960, M6 140,094, M7 14,156.

Timing ECO
----------

Extraction in a session of its own took 111 s (1.1 GB). On the extracted parasitics::

   5_eco_before ss setup: worst slack -12.2 ps, total negative slack -12.2 ps
   5_eco_before ss hold: worst slack 8.8 ps, total negative slack 0.0 ps
   5_eco_before ff setup: worst slack 235.0 ps, total negative slack 0.0 ps
   5_eco_before ff hold: worst slack -0.5 ps, total negative slack -0.5 ps

- The setup miss is ``u_window/u_lookup/lk_row[1]`` to ``u_window/u_lookup/k1_tag[15]``:
  the row register drives three BUFx5 in series (fan-outs 50, 60 and 69, 273 ps),
  then six gates of the tag compare. It had met with margin at global route. The
  bank 7 address clock gate enable, which kept only 3.8 ps of the 40 ps margin at
  global route, did not miss.
- The hold miss is bank 6's write data bit 49 into the bank (0.5 ps).
- 131 pins were over the 320 ps slew limit at SS, the worst 378.4 ps on the request
  queue's entry data bit 32 registers. The others lie on nets of the horizontal
  filter (42 pins), the request queue (38), the row file (17) and the lookup. The
  global route's estimates had found none of them.

The repair inserted 37 buffers on 26 nets for slew, upsized one cell for setup and
inserted 2 hold buffers. Legalization held the other 95,373 cells in place. The
stage then destroyed the wires of 509 of the 583 nets whose pins had changed, and
kept the routes of 95,255 nets.

The ECO's detailed route took 5.8 minutes for pin access and then began a 0th
iteration over the whole die. After 43 minutes it was at 60% with 3,399 violations and
37.8 GB, so it was on course to take about as long as the first route. Part of that
time it shared the machine with the side run below. It was stopped, because the rest
of the route, finishing and the sign-off run could not have ended within the session.
The ECO's database is therefore not built, and ``make signoff`` did not reach the
sign-off command.

Sign-off of the routed database before the ECO
----------------------------------------------

To judge every other check on this layout, a clone of d6c0fed with the
``signoff/pending`` rows of this record took the detailed route's ``5_route.odb``
through the finishing stage (``FINISH_INPUT=5_route.odb``, two threads, 591 s, 3.3
GB) and ran ``signoff run signoff/rpr.toml -j 14 --record``.

A first attempt at ``-j 3`` beside the ECO's route was ended by the kernel's
out-of-memory killer after seven minutes: the route held 38 GB and the sign-off
command 5.5 GB with three OpenROAD sessions beside it. The sign-off run must not share
the machine with a detailed route.

The finishing stage's report on the extracted parasitics::

   6_final ss setup: worst slack -12.2 ps, total negative slack -12.2 ps
   6_final ss hold: worst slack 8.8 ps, total negative slack 0.0 ps
   6_final ff setup: worst slack 235.0 ps, total negative slack 0.0 ps
   6_final ff hold: worst slack -0.5 ps, total negative slack -0.5 ps
   clock corner  sinks  mean_ps   min_ps   max_ps  ports port_min port_max worst_off  over
   pclk  ss        649    207.9    203.6    215.8     84    208.6    214.6      6.6     0
   pclk  ff        649    118.2    114.6    127.5     84    117.1    122.7      4.5     0
   clk   ss      14250    418.2    349.6    464.4   1546    394.5    453.9     35.6     0
   clk   ff      14250    263.7    220.3    292.5   1546    247.5    285.7     22.0     0
   worst clock pin slew 36.0 ps (SS, an upper bound for typical) at u_hfilter/h1_coef[38]$_DFF_P_/CLK

The sign-off command's results:

The run took 2,767 s and peaked at 12.5 GB. Its verdict line::

   SIGNOFF OPEN rpr (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/fifth_pass_signoff.txt`` is an excerpt of its output. Every check passed except
the two on ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on this layout
   * - routing
     - PASS, 0 router violations, 778,774 um of wire, 1,031,300 vias
   * - drc
     - PASS, 0 violations on the 69 of the die's 345 windows that the deck ran on (the
       second pass: 4,191)
   * - lvs
     - PASS, 7 of 7 items (the second pass: 1,941 shorts)
   * - clocks
     - PASS, 16 of 16: port register skew 35.6 ps, clock pin slew 28.9 ps
   * - ir
     - PASS, 1.96% (13.7 mV) of the supply, static, with the supply on the M9 pins
   * - power
     - PASS, 65.6 mW on the bench workload, 46.9 mW of it the banks' estimate
   * - slack
     - OPEN, 33 of 36: SS setup -12.2 ps (1 of 30,543 endpoints), FF hold -0.5 ps (1
       endpoint) in both modes; TT setup +172.3 ps, TT hold +5.4 ps, SS hold +8.8 ps
   * - electrical
     - OPEN, 7 of 13: 121 pins over the slew limit at SS (worst 378.4 ps), 62 at TT, 78
       at FF, in both modes
   * - the rest
     - PASS: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, corners, parasitics, sdc,
       constrained, exceptions, goals

The run wrote its figures to ``runs/signoff.csv`` (``--record``). Placed cells 95,374,
cell area 13,999.7 um2 (60.3% of the core), bench figures 213 cycles for a resident
16 x 16 luma block and 2.000 samples per cycle on a primed strip.

The sign-off command's setup and hold figures equal the flow's to the 0.1 ps, so the
flow's extraction and timing can be trusted for the ECO.

The final layout with every metal layer drawn (``flow/finish_image.py`` on the GDS):

.. image:: fifth_pass_routed.png

The project's own checks ran on the same final database:

- scan shift through the final netlist: SCAN PASS, 16 chains, 14,899 flops (15 x 950
  on ``clk``, 649 on ``pclk``);
- four-state run of the final netlist: XSIM PASS;
- row file region on the final database: 11.50% of the core, 0 of 8,207 row file
  cells outside, the nearest vertical filter cell 0.00 um from the region, PASS;
- SLVT share on the final database: 20.63% of 95,374 cells, PASS;
- floorplan and scan check on the placed database: FLOORPLAN PASS, 24 items.

``make signoff`` now runs the region and SLVT checks on the final database.

Hand-off views tried on this database
-------------------------------------

``make views`` ran in the same clone on the finished database before the ECO (``-o``
kept ``make`` from rebuilding the ECO stage that it depends on). The slow session took
220 s (2.3 GB), the fast one 164 s (1.9 GB), each with one corner loaded, and
``flow/views_check.tcl`` passed all its items (0 failed): the LEF has the signal pins
on the outline (M4 826, M5 628, M6 230, none off the edge), VDD and VSS on M8 and M9,
obstructions over the whole block on M1 to M7; each Liberty names its generator and
has 2,439 arcs from ``clk`` and 140 from ``pclk``, 1,631 of 1,699 pins timed. The
clock-to-output delay of ``bus_out[0]`` is 538 ps at SS and 337 ps at FF at the
smallest load, so the fast view does not carry the slow corner's delays. These views
are a trial only: they come from a database that is not signed off, and none of them
is committed.

Next run
--------

The database from the ECO is the one to sign off. Its detailed route goes over the
whole die, so the next session starts ``make signoff`` over this build folder at once
and lets nothing else run beside it: the ECO's route (expected to take two to four
hours), finishing, the sign-off command, the own checks, then ``make release``.
The slew misses came from global route estimates that were 58 ps short on long
nets. A slew margin in the global route's repair would catch them before the route,
but it changes the global route's stamp and so costs the whole route again; it is
left for a run that has to route again anyway.

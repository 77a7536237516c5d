Runs
====

Each row is one run of the flow on the whole design at ``LANES`` = 2. Timing is at SS
in functional mode with derates and uncertainty. Placement figures use ideal clocks and
estimated parasitics, later stages propagated clocks. Hold is the worst of SS and FF.
A dash means that the stage did not measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Record
   * - first synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,420 (84,105 cells)
     - ``synth_first.rst``
   * - first placement, ``scan_en`` held
     - placement
     - 93.3
     - 0
     - 
     - 
     - 
     - 
     - ``place_first.rst``
   * - placement, ties repaired
     - placement
     - 93.9
     - 0
     - 
     - 
     - 
     - 18,170 (88,698 cells)
     - ``place_first.rst``
   * - placement, row file cells fenced
     - placement
     - 93.9
     - 0
     - 
     - 
     - 
     - 
     - ``region_fence.rst``
   * - first clock tree with hold repair
     - clock tree
     - 26.3
     - 0
     - -5.1
     - 
     - 
     - 19,875
     - ``cts_groute.rst``
   * - global route on the first tree, with repair
     - global route
     - 4.3
     - 0
     - 2.5
     - 0
     - 
     - 
     - ``cts_groute.rst``
   * - second clock tree with hold repair
     - clock tree
     - 6.6
     - 0
     - -3.1
     - 
     - 
     - 
     - ``cts_groute.rst``
   * - global route on the second tree, with repair
     - global route
     - -3.1
     - 
     - 2.6
     - 
     - 
     - 
     - ``cts_groute.rst``
   * - first pass from an empty build, clock tree
     - clock tree
     - 26.2
     - 0
     - -2.9
     - 
     - 
     - 19,889
     - ``first_pass.rst``
   * - first pass, global route with repair
     - global route
     - 6.4
     - 0
     - -3.8
     - 0
     - 
     - 19,949
     - ``first_pass.rst``
   * - first pass, detailed route, 0th iteration
     - detailed route (stopped)
     - 
     - 
     - 
     - 
     - 39,507
     - 
     - ``first_pass.rst``
   * - first pass, detailed route, 0th and 1st iterations
     - detailed route
     - 
     - 
     - 
     - 
     - 7,060
     - 
     - ``first_pass.rst``
   * - first pass, finishing on the two-iteration route
     - GDS (not clean)
     - -32.1
     - -169.1
     - -11.9
     - 0
     - 7,060
     - 19,949
     - ``first_pass.rst``
   * - second pass, placement with early pclk hold and padding
     - placement
     - 60.2
     - 0
     - -55.7
     - 
     - 
     - 18,420
     - ``second_pass.rst``
   * - second pass, clock tree with hold repair
     - clock tree
     - 15.3
     - 0
     - -3.0
     - 
     - 
     - 
     - ``second_pass.rst``
   * - second pass, global route, two extra rounds, no repair
     - global route
     - -120.1
     - -2,795.4
     - -75.9
     - 1,862
     - 
     - 
     - ``second_pass.rst``
   * - third pass, run 1, wide fence with padded cells
     - placement (DPL-0017)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``third_pass.rst``
   * - third pass, run 2, legalizer reach over the fence
     - placement
     - 55.6
     - 0
     - -58.7
     - 
     - 
     - 18,471
     - ``third_pass.rst``
   * - third pass, run 2, clock tree, chains as stitched before placement
     - clock tree
     - 3.8
     - 0
     - -4.8
     - 
     - 
     - 
     - ``third_pass.rst``
   * - third pass, run 2, global route (stopped while overflowing)
     - global route
     - 
     - 
     - 
     - not cleared
     - 
     - 
     - ``third_pass.rst``
   * - third pass, run 4, fence cells spread by a second global placement
     - placement
     - 55.6
     - 0
     - -58.7
     - 
     - 
     - 18,471
     - ``third_pass.rst``
   * - third pass, run 4, clock tree with chains stitched again
     - clock tree
     - 1.1
     - 0
     - -9.6
     - 
     - 
     - 19,638
     - ``third_pass.rst``
   * - third pass, run 4, global route repaired
     - global route
     - 6.5
     - 0
     - 2.8
     - 0
     - 
     - 19,691
     - ``third_pass.rst``
   * - fourth pass, clock tree (placement of the CI run of 8c5d620)
     - clock tree
     - 3.1
     - 0
     - -4.2
     - 
     - 
     - 19,631
     - ``fourth_pass.rst``
   * - fourth pass, global route repaired, half of M2 kept free
     - global route
     - 10.2
     - 0
     - 3.0
     - 0
     - 
     - 19,659
     - ``fourth_pass.rst``
   * - fourth pass, detailed route stopped after the 1st iteration
     - detailed route
     - 
     - 
     - 
     - 
     - 4,912 router markers
     - 
     - ``fourth_pass.rst``
   * - next run's clock tree, committed scripts (bus tree trimmed, far pins buffered)
     - clock tree
     - 13.2
     - 0
     - 4.6
     - 
     - 
     - 19,626
     - ``fourth_pass.rst``
   * - next run's global route, 40 ps setup and 10 ps hold margin
     - global route
     - 3.8
     - 0
     - 9.2
     - 0
     - 
     - 19,742
     - ``fourth_pass.rst``
   * - fifth pass, detailed route (clock tree and global route of the row above)
     - detailed route
     - 
     - 
     - 
     - 
     - 0 router markers after the 4th iteration
     - 
     - ``fifth_pass.rst``
   * - fifth pass, routed database before the ECO, finished, sign-off command
     - final (SIGNOFF OPEN)
     - -12.2
     - -12.2
     - -0.5
     - 0
     - 0 (deck)
     - 19,742
     - ``fifth_pass.rst``
   * - fifth pass, ECO with buffers, second detailed route
     - stopped with DRT-1231 in the 2nd iteration
     - 
     - 
     - 
     - 
     - 2,841 router markers after the 1st iteration
     - 
     - ``fifth_pass_eco.rst``
   * - fifth pass, ECO by threshold-voltage swaps, finished, sign-off command
     - final (SIGNOFF OPEN, slew)
     - 5.6
     - 0
     - 1.6
     - 0
     - 0 (deck)
     - 19,742
     - ``fifth_pass_eco.rst``
   * - slew ECO with buffers, changed nets routed alone, swaps after it, finished, sign-off command
     - final (SIGNOFF FAIL: routing, DRC; slew open), not in the default path
     - 7.8
     - 0
     - 2.6
     - 
     - 203 (deck), 647 router markers
     - 19,764
     - ``slew_eco.rst``
   * - release 1.0, record run (``make signoff`` at 1abbbe0), default path after the timing ECO, build folder kept
     - final (SIGNOFF OPEN, slew)
     - 5.6
     - 0
     - 1.6
     - 
     - 0 (deck)
     - 13,999.7 cells and 5,617.9 banks (sign-off command)
     - ``release_1_0.rst``
   * - release 1.0, release run (``make release`` at 0514c47), same database
     - final (SIGNOFF FAIL under the release bars: slew)
     - 5.6
     - 0
     - 1.6
     - 
     - 0 (deck)
     - same
     - ``release_1_0.rst``
   * - trial: global route of the release's clock tree with a 20% slew margin in its repair (``flow/trial_groute_slew.tcl``), stopped
     - global route, stopped in the incremental rounds after the repair
     - -129.2 (before the repair)
     - -3,730.7 (before the repair)
     - -14.7 (before the repair)
     - not reached
     - 
     - 
     - ``groute_slew_trial.rst``
   * - trial: the same with a 10% slew margin
     - global route
     - -4.9
     - -4.9
     - 8.5
     - 
     - 
     - 
     - ``groute_slew_trial.rst``
   * - trial: the same with a 15% slew margin
     - global route
     - -11.1
     - -23.2
     - -25.4
     - 
     - 
     - 
     - ``groute_slew_trial.rst``
   * - 1.0 rebuild from an empty build folder (scripts of 71b918c), detailed route stopped after its 1st iteration
     - detailed route, 1st iteration
     - 3.8 (global route)
     - 0
     - 9.2 (global route)
     - 0
     - 33,143 router markers after the 0th iteration, 5,296 after the 1st
     - 19,742
     - ``closure_1_1.rst``
   * - trial A: new synthesis, margins and layer shares, placement density 0.6
     - global route; 0th iteration of the detailed route
     - 10.8
     - 0
     - 8.9
     - 0
     - 30,976 router markers after the 0th iteration
     - 
     - ``closure_1_1.rst``
   * - run B: the flow at 16c7809 (placement density 0.5, repair after hold)
     - global route
     - 18.6
     - 0
     - 14.8
     - 0
     - 
     - 19,324
     - ``closure_1_1.rst``
   * - run B, detailed route, timing ECO (nothing to change) and finishing, flow's own extraction
     - final
     - 15.0
     - 0
     - 4.6
     - 0
     - 0 router markers after the 6th iteration
     - 19,324
     - ``closure_1_1.rst``
   * - run B's final database, sign-off command without ``--record``, build folder kept
     - final (SIGNOFF FAIL: record against 1.0's, and the pending row with nothing under it)
     - 15.0
     - 0
     - 4.6
     - 
     - 0 (deck)
     - 13,582 cells and 5,617.9 banks (sign-off command)
     - ``closure_1_1.rst``
   * - release 1.1, record run (``make signoff`` at 3674df9 from an empty build folder, 14,407 s)
     - final (SIGNOFF PASS)
     - 15.0
     - 0
     - 4.6
     - 0
     - 0 (deck); 28,038 router markers after the 0th iteration, 0 after the 6th
     - 13,581.6 cells and 5,617.9 banks (sign-off command)
     - ``release_1_1.rst``
   * - release 1.1, release run (``make release`` at 05d2304), same database
     - final (SIGNOFF PASS under the release bars)
     - 15.0
     - 0
     - 4.6
     -
     - 0 (deck)
     - same
     - ``release_1_1.rst``
   * - routed ECO, 12 buffers on release 1.1's database (``make eco-route ECO_DEMO_BUFFERS=12``), stopped
     - detailed route, 1st iteration (stopped at 50%)
     -
     -
     -
     -
     - 2,856 router markers after the 0th iteration
     -
     - ``release_1_1.rst``
   * - held-wire route, 12 buffers on release 1.1's ``5_eco.odb``, held shapes as ``NONE`` and as ``COREWIRE`` boxes
     - detailed route of the changed nets, finished
     -
     -
     -
     -
     - 6 corner-spacing markers with ``NONE``, 0 with ``COREWIRE`` (routing and DRC checks)
     -
     - ``held_route.rst``
   * - ECO ``counter_clear`` on release 1.1's final database, placed and repaired (``make counter-clear-place``)
     - ECO placement and hold repair
     - +15.0 (estimates on the new nets)
     - 0
     - +4.6 (a fresh session; the repair's own session showed -8.1)
     -
     -
     -
     - ``eco_counter_clear.rst``
   * - ECO ``counter_clear``, ``make signoff`` at 0812373 over 1.1's build folder
     - sign-off, SIGNOFF PASS
     - +15.3
     - 0
     - +5.1
     - 0
     - 0 (deck)
     - 13,597 (92,809 cells)
     - ``eco_counter_clear.rst``
   * - ECO ``counter_clear``, ``make release`` at 4dd10b9 over the same build folder
     - sign-off with the release bars, SIGNOFF PASS
     - +15.3
     - 0
     - +5.1
     - 0
     - 0 (deck)
     - 13,597 (92,809 cells)
     - ``eco_counter_clear.rst``
   * - chain for release 1.3, ``make signoff`` at f10d4e5 from an empty build folder, then the ``strip_fill_wait`` stages at f01cad0 over it; stopped with the session
     - 1.1 final database (detailed route 12,062 s), counter_clear final database, strip_fill_wait placement (SS setup +0.1 ps with estimates); stopped in its held-wire route
     -
     -
     -
     - 0
     - 28,038 router markers after the 0th iteration, as in the 1.1 record
     -
     - ``eco_strip_fill_wait.rst``
   * - release 1.3, the same chain resumed at 408bcea to 16ccef5: held-wire route, setup repair of the fill-wait cone, sign-off command and own checks
     - 1.3 final database; ``SIGNOFF FAIL``, goals (SS hold +9.4 ps against 9.8 ps), every other check and the own checks passing
     - +20.5
     - 0
     - +5.3
     - 0
     - 0
     - 13,622 (93,077 cells)
     - ``eco_strip_fill_wait.rst``
   * - release 1.3, the same chain resumed at 3513c05: hold floor of one corner at FF and SS, finishing; stopped in the views check, which had kept the views of the database before
     - 1.3 final database (one swap, ``input948`` to RVT; SS hold +22.6 ps in the flow's one-corner session)
     - +20.5
     - 0
     - +5.3
     - 0
     -
     - 13,622 (93,077 cells)
     - ``eco_strip_fill_wait.rst``
   * - release 1.3, the same chain resumed at cebad80: views, sign-off command and own checks
     - 1.3 final database; ``SIGNOFF PASS``, 29 passed, and the own checks passing (6 passed, 0 failed)
     - +20.5
     - 0
     - +5.3
     - 0
     - 0
     - 13,622 (93,077 cells)
     - ``eco_strip_fill_wait.rst``
   * - release 1.3, ``make release`` at 0ba62a7 over the same build folder
     - 1.3 final database; ``SIGNOFF PASS``, 31 passed (rebuilt 2 of 2, record 17 of 17), and the own checks passing
     - +20.5
     - 0
     - +5.3
     - 0
     - 0
     - 13,622 (93,077 cells)
     - ``eco_strip_fill_wait.rst``
   * - release 1.2 on the chain's rebuilt database, ``make signoff-1.2`` at 1523de0 over the same build folder
     - 1.2 final database; ``SIGNOFF PASS``, 31 passed (rebuilt 2 of 2, record 17 of 17); own checks not run
     - +15.3
     - 0
     - +5.1
     - 0
     - 0
     - 13,597 (92,809 cells)
     - ``eco_counter_clear.rst``

Design review
=============

The plan was reviewed from the requirements and the plan alone, by readers who had no
part in writing it. Each finding below was shown with a concrete failing case and has been
fixed in the plan. The table names the test or run that covers each one. Findings RR1 to
RR6 come from a second reading of the plan, and SK1 from working the credit loop through
cycle by cycle while the unit interfaces were fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A Cr command at the position, size and motion vector of the Cb command before it
       finds every beat resident, because residency was keyed by row and beat only, and
       is filtered from Cb samples.
     - high
     - Each window row's tag holds the component and the reference picture.
     - bench run ``review``, case ``ycbcr``
   * - DR2
     - Commands from reference pictures P1 and P2 read the same rows, and P2 is filtered
       from P1's samples. The same happens across a picture change.
     - high
     - A 4-bit reference identifier and a flush bit in the command. The identifier is in
       the tag and in ``req_data``.
     - bench run ``review``, case ``refs``
   * - DR3
     - With ``req_ready`` or ``pred_ready`` registered before use, a one-cycle drop of
       ready loses a request and a one-cycle rise repeats one, so fills land in the
       wrong rows.
     - high
     - Ready drives its own port register's load select directly, and a registered copy
       stalls the logic behind a two-entry skid buffer.
     - bench run ``stalls`` (random one-cycle drops of both ready inputs)
   * - DR4
     - A main reset alone with requests outstanding: the cache keeps returning beats,
       which carry no tag, and they are written into the rows of the first request
       after the reset.
     - high
     - ``rst_n`` also resets this instance's queues in the reference cache, and the block
       ignores ``fill_valid`` in reset. Stated in the interface specification.
     - bench run ``reset_main``
   * - DR5
     - Block A is active, B waits for rows that A uses, and the younger C hits rows of A
       and protects them. When A finishes, B can never replace them and C cannot pass
       B, so the window hangs.
     - high
     - A footprint is looked up and reserved only after every older footprint holds all
       of its slots.
     - Murphi models of the window protocol (``make model``); bench run ``review``
   * - DR6
     - A 64-wide block at a ratio that is not a multiple of 16 (2560 to 1920): the second
       sub-block's start, recomputed from its own origin, gives phase 11 where H.266
       gives phase 10 at column 35.
     - high
     - One multiply per block. Sub-block steppers start from the block's rounded base
       plus the offset times the step.
     - model test; bench run ``review``, case ``subblock``
   * - DR7
     - Two horizontally adjacent 64 x 64 coding units need window origins -24 and 48.
       With one origin the shared beat is fetched again and B waits a full cache round
       trip.
     - medium
     - The window is circular in beats as well as rows, with beat ``b`` in slot
       ``b mod 4``, tagged.
     - bench run ``review``, case ``adjacent`` (requested beats against the footprints'
       union)
   * - DR8
     - At vertical ratio 1/8 a strip holds eight row slots until its last output. With
       slots claimed at read issue, the next strip's ninth row arrives seven cycles late,
       giving 1.64 samples per cycle.
     - medium
     - Slots are claimed at the row file's write port, behind a skid buffer whose
       credits the reads take.
     - bench run ``workload``, figure ``strip_samples_per_cycle`` at ratios 1, 1/2, 1/8
   * - DR9
     - Regular luma filter, both phases 8, a patch of 1023 and 0: the vertical result is
       33247 (and -16880 for the mirror), which wraps in a 16-bit sample.
     - medium
     - A prediction sample is the H.266 intermediate sample minus 8192, in 16-bit two's
       complement.
     - model test; bench run ``review``, case ``overshoot``
   * - DR10
     - After a main reset alone the ``clk`` shadow configuration is at its defaults while
       the APB registers read the programmed values, and an APB counter read during that
       reset never completes.
     - medium
     - The ``clk`` reset state is synchronized into ``pclk``. Counter reads complete at
       once with ``pslverr`` during it, and the configuration is loaded again before
       ``cmd_ready`` rises.
     - bench run ``reset_main``
   * - DR11
     - The stage budget of 920 ps left out the scan flop's 67 ps clock-to-output and its
       setup. The real budget is about 820 ps, and an 8-level carry-save tree in RVT or
       stock full-adder cells takes 880 to 1,000 ps.
     - medium
     - The trees are split over two stages and written as XOR and majority logic, mapped
       to LVT or SLVT gates.
     - placed timing at SS, worst filter paths in the run record
   * - DR12
     - The 150 ps hold uncertainty on ``pclk`` needs about ten BUFx2 on every short link,
       including every link of scan chain 15, about 2,200 cells that no budget counted.
     - medium
     - HB delay cells are allowed for hold repair, the ``pclk`` domain holds only the APB
       port, configuration and crossing logic, and hold buffers are counted in the cell
       budget.
     - hold buffer count per clock domain in the first routed run's record
   * - DR13
     - An 8 um bank channel with the platform's 2 um row halo leaves 159 um2 for 126 to
       146 um2 of registers and hold buffers, 79 to 92% full, which does not legalize.
     - medium
     - 10 um channels with a row halo of at most 0.5 um, and the pairs' backs abut.
     - placement run, channel density and legality in the run record
   * - SK1
     - With eight credits, a read issued in cycle ``t`` returns its credit in cycle
       ``t + 9`` (bank registers, SRAM, alignment, five filter stages, row file write),
       so strips run at 8/9 of a row per cycle and miss 2.0 samples per cycle.
     - medium
     - The skid buffer and its credits are 12 entries.
     - bench run ``workload``, figure ``strip_samples_per_cycle``
   * - RR1
     - A luma block at (0, 0) needs samples at column -3 and row -3. No stage clamps, and
       if the cache assumes that the block clamps, it gets a negative address and returns
       unrelated data. The same happens in a partial last beat.
     - high
     - The reference cache replicates the nearest picture sample for every coordinate
       outside the picture, and the row and beat fields of ``req_data`` are signed.
       Stated in the interface specification. The model clamps as H.266 does, so the
       bench's cache, which replicates, shows that both readings agree.
     - bench run ``edges``
   * - RR2
     - A 4 x 4 affine sub-block at ratio 1.1 and phase 8 takes the regular luma
       coefficients instead of the 6-tap affine ones. The alternative half-sample filter
       is missing in the same way.
     - high
     - The command carries ``affine4x4`` and ``hpel_if``, and both filters and the model
       hold the affine and half-sample tables, with selection by ratio first.
     - bench run ``luma``
   * - RR3
     - Cb and Cr, and two references with similar vectors, map to the same window rows
       and evict each other, so overlapping blocks miss again.
     - medium
     - The window row is offset by 32 rows times ``(comp + 2*ref_id[0]) mod 4``.
     - bench run ``review``, case ``ycbcr``
   * - RR4
     - Software writes the scaling window offsets for the next picture and the decoder
       sends its first command one cycle after the write completes, before the shadow
       registers load. Commands of the old picture still waiting could also take the new
       values.
     - medium
     - A configuration write completes only after ``clk`` has loaded it, ``cmd_ready`` is
       low from the write until the load, and the load waits until every accepted
       command has derived its positions.
     - bench run ``config``
   * - RR5
     - The decoder sets the flush bit on the first command of a picture, which goes to
       only one of the six instances, so the others keep stale rows of a reused
       identifier.
     - medium
     - The interface specification requires the flush bit on the first command of each
       picture that each instance receives.
     - specification only (a one-instance bench cannot show it)
   * - RR6
     - A main reset after 20 of 64 beats of a block: the weighted-prediction block still
       expects 44 beats, so every later block is shifted.
     - medium
     - The interface specification requires ``rst_n`` to clear this instance's beat count
       and expected-block queue in the receiver as well.
     - bench run ``reset_main`` (the bench's receiver drops the interrupted block)

Closure findings
----------------

The second full pass (``runs/second_pass.rst``) gave a complete but failing layout. Its
reports were read class by class, and each finding below names the failure, the cause
that the data showed and what was done. The run records hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 30,437 of the router's 50,785 markers lay in and around the row file fence,
       whose 10 um windows held up to 98% cells at the edges while its middle was
       nearly empty. Global placement packs a fence's cells to the target density
       only.
     - high
     - The fence takes 11.5% of the core over the north band's full height. A second
       global placement moves only its cells, with four sites of padding, just before
       legalization, and legalization pads them by three sites. The densest window is
       37% at placement and 45% after the clock tree.
     - ``runs/third_pass.rst``, ``flow/density_map.tcl``
   * - C2
     - The 528 bus pins sat between y = 60 and 148 um, over the bank row and the filter
       band, and global routing overflowed on M2, M4 and M6 there.
     - high
     - The pins run over both edges' full height, on M6 at the bank row's height and M4
       elsewhere. Global routing has no overflow, with M4 at 40% and M6 at 43%.
     - ``runs/third_pass.rst``
   * - C3
     - A site of padding on every cell outside the fence, at a global placement density
       of 0.7, overflowed global routing, while the unpadded first pass did not.
     - medium
     - Only the fence's cells are padded, for the reason given in C1.
     - ``runs/third_pass.rst``
   * - C4
     - 3,198 of the clock tree stage's 5,845 hold cells fed scan inputs, between
       neighbouring flops on different leaves.
     - medium
     - Chains 0 to 14 are stitched again after the tree in order of falling clock
       arrival. The stage now adds 3,236 hold cells, 373 of them on scan links.
     - ``runs/third_pass.rst``, floorplan and scan check, scan shift simulation
   * - C5
     - The worst setup path ran from ``u_vfilter/rd_slot[28]`` through the row file's
       read multiplexer to a lane sample register.
     - medium
     - Not changed. The spread fence met setup at global route (+6.5 ps after repair)
       without a change to the RTL or the read-path placement.
     - ``runs/third_pass.rst``
   * - C6
     - Three ``bus_out`` ports missed setup by up to 30.4 ps, from stage registers that
       the placer put several um from their pins.
     - medium
     - Every bus register is placed at its pin's height, the first stage 1 um inside
       the west edge and the second 1 um inside the east edge, and held through global
       placement. Their drivers were not resized. At global route the second stage's
       column was clocked up to 52.5 ps after the mean, over the 50 ps port bar,
       because the tree builder left the free-running tree that clocks both columns
       23 ps late. The clock tree stage now takes balancing buffers off that tree until
       it leads the mean by 12 ps, and a trial put every port register within 38.5 ps
       at global route.
     - ``runs/third_pass.rst``, ``runs/fourth_pass.rst``
   * - C7
     - The repair at global route spent over 30 minutes on the overflowing database and
       was skipped.
     - medium
     - With no overflow it ran in full (slew, setup and hold) within the 1,344 s stage.
       In the fifth pass, with 40 ps of setup and 10 ps of hold margin, the routed
       database missed SS setup by 12.2 ps and FF hold by 0.5 ps at one endpoint each,
       and had 121 pins over the slew limit that the estimates had not shown. The ECO
       with buffers needed a second detailed route over the whole die, which stopped
       with DRT-1231 after 2.5 hours. The ECO now swaps cells between the kit's
       threshold-voltage variants only, which keeps every wire: SS setup +5.6 ps and
       FF hold +1.6 ps (slack check PASS), and 58 slew pins at SS, 46 at TT and 76 at
       FF left, on nets whose drivers are SL already. A slew ECO with buffers then
       routed only the nets that it changed or freed, with every other net held as a
       special net: 100 buffers on 75 nets and three routing rounds of about 45
       minutes left 11 pins at SS on one net that it had routed again (worst 328.1 ps)
       and none at TT or FF, with slack met, but its sign-off run failed DRC on 203 M2
       and M3 corner-to-corner spacing markers between new and held wires, so it is
       not in the default path. Slack closed; slew open, and listed in the release
       with its best figure in the default path.
     - ``runs/third_pass.rst``, ``runs/fifth_pass.rst``, ``runs/fifth_pass_eco.rst``,
       ``runs/slew_eco.rst``, ``runs/release_1_0.rst``
   * - C8
     - Clock pin slew reached 61.8 ps at TT on row file slot registers.
     - low
     - On the fourth pass's global route, 11 register clock pins were over 60 ps at TT,
       25 to 42 um from their leaf drivers around the banks. Every register more than
       20 um from its leaf driver now gets a buffer of its own, and a trial left none
       over (worst 33.3 ps). The sign-off run of the fifth pass's routed database
       passed the clocks check: clock pin slew 28.9 ps, port register skew 35.6 ps.
     - ``runs/fourth_pass.rst``, ``runs/fifth_pass.rst``
   * - C9
     - Keeping every module costs 2,698 tie cells and 115 constant flip-flops.
     - low
     - Not changed in this pass. Flattening changes synthesis and every stage after
       it, and no run has yet measured its effect on timing. Listed as a known cost.
     - ``runs/synth_first.rst``
   * - C10
     - 18 checks failed only on stale rows of ``signoff/pending``.
     - medium
     - The rows were removed. Each remaining row names the run that measured it: after
       the fifth pass's timing ECO, electrical alone, the only check open in its
       sign-off run. The record run of release 1.0 (commit 1abbbe0) gave the same
       verdict with that row alone.
     - ``signoff/pending``, ``runs/fifth_pass_eco.rst``, ``runs/release_1_0.rst``
   * - C11
     - The layout picture showed every metal and could not be read.
     - low
     - The README shows the finished layout's cells coloured by unit, with the banks,
       the fence and the bus registers (``flow/layout_image.py``, ``make
       final-image``); the placement picture is ``runs/place_layout.png``. The fifth
       pass's routed picture is ``runs/fifth_pass_routed.png``.
     - ``runs/final_layout.png``, ``runs/place_layout.png``,
       ``runs/fifth_pass_routed.png``
   * - C12
     - The global route's estimate was up to 58 ps short of the extracted slew on long
       nets, and its layer values had not been compared with extraction.
     - high
     - Compared per net on the 1.0 rebuild (``flow/correlate.tcl``,
       ``scripts/correlate.py``): long signal nets are within 6% in median slew, and the
       misses are a tail of nets up to 40% short from coupling. A length-weighted fit
       of the layers lowered M2 to absorb the estimate's pin stubs and made that tail
       worse, so the global route keeps the platform's values and the margins of C13
       and C14 carry the tail. The placement estimate is scaled by extraction's totals
       (R 1.30, C 1.135).
     - ``runs/closure_1_1.rst``
   * - C13
     - Placement repaired to the limits, with no margin, fan-out limit or wire length
       limit, and every ``u_rowfile`` repair buffer joined the fence wherever it lay.
     - high
     - Placement repairs with 20% slew and capacitance margins and a 160 um wire
       length limit, counted by reason and unit. A fan-out limit of 24 or 64 made
       buffer chains and cost up to 285 ps of setup, so there is none. Repeaters on
       nets that leave the fence are not row file cells: outside the fence they take a
       top-level name and stay out of its group. Fence fill 29.8% after the tree,
       densest window 37.4% at placement and 44.6% after the tree.
     - ``runs/closure_1_1.rst``, ``flow/parasitics.tcl``
   * - C14
     - The global route's repair worked to the limits, once.
     - high
     - Same margins as placement, setup at 40 ps and hold at 15 ps (extraction took
       9.7 ps from 1.0's FF hold at 10), slew again after hold repair, and a second
       round where pins stay over 256 ps.
     - ``runs/closure_1_1.rst``
   * - C15
     - The detailed route took 4.3 hours at 14 threads, with 33,143 markers after its
       0th iteration, over half on M2.
     - high
     - The markers gathered where the south band held 60 to 81% cells while two
       corners stayed empty, and the global route used 14% of M5 and 5% of M7. The
       global route now keeps 65% of M2, 50% of M3 and 15% above free, and global
       placement targets a density of 0.5. The detailed route then took 1.66 hours
       at 14 threads with 28,038 markers after its 0th iteration, and 1.99 hours with
       the same markers in the record run of release 1.1; part of the gain against 1.0
       is not the flow's, since a rebuild of 1.0 also ran faster than 1.0 did.
     - ``runs/closure_1_1.rst``, ``runs/release_1_1.rst``
   * - C16
     - An ECO that adds cells needed a full second detailed route.
     - medium
     - ``make eco-route`` makes listed changes on the routed database with an
       incremental route, outside the default path. On release 1.1's database,
       12 buffers took a 31-minute 0th iteration over the whole die with 2,856
       markers, and the run was stopped in its 1st iteration. Closed for release 1.2 by
       the held-wire route in a cropped copy of the block (E4 below): the same 12
       buffers took 549 s, and the ECO's 860 nets 37.7 minutes.
     - ``runs/closure_1_1.rst``, ``runs/release_1_1.rst``
   * - C17
     - The release was never rebuilt from an empty build folder.
     - high
     - ``make signoff`` from an empty build folder at 3674df9, alone on the machine,
       took 14,407 s and gave SIGNOFF PASS with the own checks passing. Its views and
       record were committed at 05d2304 and ``make release`` ran there over the same
       build folder.
     - ``runs/release_1_1.rst``
   * - C18
     - Keeping every module cost 2,698 tie cells and 115 constant flip-flops (C9).
     - low
     - The carry-save levels and window queues are flattened and constants cross the
       kept modules: tie loads 2,730 to 86, constant flip-flops 115 to 10, equivalence
       and the netlist bench pass. The floorplan check now holds the outline to the
       synthesis it was sized from.
     - ``runs/synth_constants.rst``, floorplan and scan check

Engineering change 1 (release 1.2)
----------------------------------

The engineering change ``counter_clear`` makes a counter write clear the counter and an
unlisted read return zero, as an ECO on the signed-off database of release 1.1. Its
plan was read against the 1.1 RTL, constraints, flow scripts and run records, and five
failure cases were shown (ER1 to ER5). E1 to E8 are the work items of the change. The
record of the runs is ``runs/eco_counter_clear.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - ``CNT_CONFLICT`` holds 7 and no conflict occurs. A counter write clears nothing
       if only the cones of registers whose next state changed are copied, because the
       counter's clock gate keeps its old enable and never pulses.
     - high
     - The cones of changed clock-gate enables are copied too, and the gate instances
       stay. The ECO found 133 registers and 4 clock-gate enables changed.
     - sign-off ``equiv`` and ``rtl``, bench run ``config``
   * - ER2
     - The new ``pclk`` logic of ``apb_pready``, ``pending``, ``snap_req`` and
       ``apb_pslverr`` comes from synthesis without hold cells, against a 150 ps hold
       uncertainty. Repair after fill and extraction finds no free sites.
     - high
     - Hold and slew are repaired on the placed ECO cells before routing, with the
       release's margins (15 ps hold, 20% slew and load). After extraction only
       threshold-voltage swaps are allowed.
     - ``runs/eco_counter_clear.rst``, sign-off ``slack``
   * - ER3
     - A whole-die detailed route after the change, added to the 1.1 rebuild, takes
       about 6.1 hours from an empty build folder, and reroutes every net.
     - high
     - Only the changed nets are routed, with every other wire held, in a copy of the
       block cropped to the changed area. The corner-spacing fault of the earlier
       held-wire route is found and fixed (``runs/held_route.rst``).
     - ``runs/held_route.rst``, sign-off ``routing``, ``drc`` and ``frozen``
   * - ER4
     - ``presetn`` falls during a counter write after ``snap_req`` has risen. The
       counter is cleared and ``pready`` never comes.
     - medium
     - The interface specification (Resets) and the clock-crossing document say so.
     - bench run ``reset_apb``, APB unit bench sweep ``clear``
   * - ER5
     - A registered clear would add a flop and a clock gate to the clock tree.
     - medium
     - Not needed: the clear is combinational in ``clk`` and meets timing, so no
       register, clock gate or clock-tree sink is added.
     - sign-off ``frozen`` (clock tree kept)

The work items of the change, with what each gave:

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Id
     - Item
     - Outcome
   * - E1
     - Specification first
     - The register table (counters RW0), the counter paragraph with the exact count
       after a clear, four rows of the conflicts table and the reset rows are in the
       interface specification. The clock-crossing document has the new held-data
       crossing. The release notes say what software written for 1.1 must change.
   * - E2
     - RTL and test changes as patches, applied to a copy
     - ``eco/counter_clear/rtl.patch`` and ``tests.patch``, applied by
       ``scripts/eco_copy.py`` under ``build/``. On the patched copy the 12 bench runs
       and the APB unit bench pass. On 1.1 with the tests, 4 runs fail. Coverage
       99.72% of lines and 99.57% of branches; mutants 30 of 30 and 20 of 20.
       ``make counter-clear-ci`` runs in CI.
   * - E3
     - The functional patch on the routed 1.1 database
     - ``make counter-clear-place``: cones proved by z3, 566 logic cells added, 422 swept, hold
       and slew repaired before routing (55 cells).
   * - E4
     - Route only what changed
     - ``make counter-clear-route``: held-wire route in a cropped copy of the block, with the
       held shapes' line ends fixed (``runs/held_route.rst``). On the ECO: 860 nets, two
       rounds and a repair pass of three nets, 37.7 minutes at 8 threads, peak 7.9 GB,
       0 markers on rerouted nets, and the sign-off routing and DRC checks pass. C16 of
       the closure table is closed by it; the fallback of ER3 was not needed.
   * - E5
     - The ECO's sign-off configuration
     - ``signoff/rpr_counter_clear.toml``, with its ``[frozen]`` table, the swept
       cells listed by ``flow/eco_frozen_except.py``, goals on the cells and nets the
       change needs and on every slack figure of 1.1, and the new crossing.
   * - E6
     - Hand-off views of 1.2 that carry every net
     - The views flow escapes the clones' flat names in the SPEF and checks its net
       count against the database's.
   * - E7
     - ``make signoff`` and release 1.2
     - ``make signoff`` at 0812373 over 1.1's kept build folder: SIGNOFF PASS
       (29 passed, ``frozen`` and ``goals`` among them) and the own checks; ``make
       release`` at 4dd10b9: SIGNOFF PASS (31 passed). Open: the run from an empty
       build folder (``runs/eco_counter_clear.rst``).
   * - E8
     - Documents that no longer matched the runs
     - The plan's verification table gives the 1.1 runs, and releases are named by
       commit.

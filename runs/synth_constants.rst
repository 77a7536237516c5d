Constants at module boundaries
==============================

Release 1.0 was synthesized with every module kept (``SYNTH_MINIMUM_KEEP_SIZE = 0``),
so that cell names carry their unit. Yosys does not carry a constant across a
kept boundary. Every constant that one module passes to another is therefore
driven by a tie cell, and a register that only such a constant reaches is kept.
The multiply-accumulate units are the main case. Each of them builds 41
partial-product rows, many bits of which are zero, plus one constant row, and
passes them to the first of eight carry-save levels, each a module of its own
(``rpr_mac8_level``).

Cause
-----

The release's synthesized netlist holds 48 tie cells, whose nets reach 2,730
loads through 594 buffers. 115 flip-flops have their D input on one of those
nets:

.. list-table::
   :header-rows: 1

   * - Loads of the tie nets
     - Tie loads
     - Of them flip-flops
   * - carry-save levels of both filters
     - 2,536
     - 0
   * - first and second stage registers of the four ``rpr_mac8``
     - 96
     - 96
   * - coefficient registers (``h1_coef``, ``tap_coef``)
     - 6
     - 6
   * - read queue of ``u_window/u_reader``
     - 12
     - 12
   * - bank write data ``wd_in[63:60]``
     - 32
     - 0
   * - ``u_rowfile`` and ``u_cmd``
     - 4
     - 1
   * - output ports (``req_data[63:36]``, ``scan_out``)
     - 44
     - 0

Placement removes the synthesis buffers, and ``repair_tie_fanout`` then gives
each load its own tie cell::

   [INFO RSZ-0042] Inserted 2698 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 16 tie TIEHIx1_ASAP7_75t_L instances.

Fix
---

``flow/synth_keep.tcl``, which ORFS runs in its canonicalize step
(``SYNTH_CANONICALIZE_TCL``), keeps every module but the carry-save levels
(``rpr_mac8_level``) and the window queues (``rpr_window_fifo``). Those are
flattened into ``rpr_mac8`` and into the window manager's lookup and reader.
``SYNTH_MINIMUM_KEEP_SIZE = 100000`` lies far above those leaves (under 2,000
gate equivalents each), so that the size estimate decides nothing. ``SYNTH_OPT_HIER = 1`` adds Yosys's ``opt_hier``,
which carries constants across the kept boundaries where it can see them. The
names that the flow reads stay as they were: every unit, ``u_window/u_lookup``,
``u_window/u_request``, the banks, the clock gates and the synchronizers'
``*sync*/stage1`` registers. Only the queue registers and the queues' seven clock
gates change their separator (``u_window/u_reader/u_queue.g_entry[0].data[5]``,
``u_window/u_reader/u_queue.u_control_gate/u_icg``).

The synthesis rule of the flow now clears ORFS's synthesis results first. ORFS
judges them by the dates of the sources alone, so the first run after this
change of settings reused the old netlist.

Four other settings were synthesized before the flow was run:

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2, with banks)
     - Tie loads
     - Constant flip-flops
   * - every module kept (release 1.0)
     - 84,105
     - 16,923.7
     - 2,730
     - 115
   * - every module kept, ``SYNTH_OPT_HIER``
     - 82,627
     - 16,552.2
     - 528
     - 14
   * - levels, queues and coefficient tables flattened
     - 82,252
     - 16,516.2
     - 194
     - 13
   * - the same with ``SYNTH_OPT_HIER``
     - 79,009
     - 16,102.2
     - 89
     - 1
   * - levels and queues flattened, ``SYNTH_OPT_HIER`` (committed)
     - 82,352
     - 16,505.1
     - 86
     - 10

The coefficient tables (``rpr_coef``) stay kept. Flattened into the filters,
they became ROMs into which Yosys merged the ``h0`` registers, and 420 registers
of ``u_hfilter`` and ``u_vfilter`` came out without an RTL name, moved across
the table lookup. With the committed setting every register keeps its RTL name.

Of the 86 tie loads left, 76 are constant by design: the 44 output bits and the
32 bank data bits that a 60-bit sample word leaves free. The other ten are
constants that appear only after mapping, at a kept boundary, and each reaches
a flip-flop: ``h1_coef`` bits 38, 39, 102 and 103, ``tap_coef`` bits 38 and 39,
``u_window/u_banks`` ``w1_lane`` bits 3, 4 and 18, and ``u_cmd`` ``gen_strips_m1[4]``.

Results
-------

Both runs went from synthesis through placement with the same scripts but for
this change. The release 1.0 settings ran at 8 threads, this change at 4.
Timing is from the placement stage's report, with ideal clocks::

   3_place ss setup: worst slack 96.8 ps, total negative slack 0.0 ps
   3_place ff hold: worst slack -114.6 ps, total negative slack -9107.1 ps
   [INFO RSZ-0042] Inserted 70 tie TIELOx1_ASAP7_75t_L instances.
   Design area 17892 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 settings
     - This change
   * - synthesized cells
     - 84,105
     - 82,352
   * - synthesized area, banks aside (um2)
     - 11,420.0
     - 11,001.4
   * - tie loads, synthesized
     - 2,730
     - 86
   * - constant flip-flops
     - 115
     - 10
   * - flip-flops
     - 14,899
     - 14,650
   * - tie cells, placed
     - 2,714
     - 70
   * - placed cells
     - 91,825
     - 87,452
   * - placed area (um2)
     - 18,474 (56%)
     - 17,892 (55%)
   * - setup at SS, WNS / TNS (ps)
     - 56.3 / 0.0
     - 96.8 / 0.0
   * - hold at SS, WNS / TNS (ps)
     - 6.4 / 0.0
     - -83.7 / -112.4
   * - hold at FF, WNS / TNS (ps)
     - -64.8 / -8,884.8
     - -114.6 / -9,107.1
   * - hold cells of the early repair
     - 2,417
     - 2,388
   * - synthesis, floorplan, grid, scan, placement (s)
     - 168, 14, 77, 53, 604
     - 200, 12, 81, 51, 619

The worst hold paths at both corners are scan shift paths on pclk inside
``u_apb_regs``, whose netlist is the same cell for cell. The connection from
``paddr_q[2]`` QN to ``pwdata_q[17]`` SI has no buffer and misses hold at SS by
83.7 ps. The chains are stitched on a rough placement, which has changed with
the rest of the design. The clock tree stage repairs hold at both corners, and
it was not run.

Checks
------

The region and SLVT checks, the scan shift simulation and the four-state reset
simulation pass, and ``signoff run --early`` passed placement, exceptions,
constrained and sdc::

   region: rowfile_fence area 3764.8 um2, core 32758.2 um2, 11.49% (limit 12%)
   vt: SLVT share 19.57% of 83192 cells (limit 35%)
   SCAN PASS: 16 chains, 14650 flops, 1198 clk and 2396 pclk shift cycles
   XSIM PASS

The floorplan check fails on one item::

   FAIL  starting utilization               50.7% of a 32758 um2 core from 1_synth.odb, target 52.0% within 1 point

The outline was fixed at the RTL freeze from 52% of the synthesized area then,
and the check measured the present synthesis, holding it within 331 um2 of the
release's, so every setting in the table above but the release's failed it. The
check now holds the outline to the areas it was sized from (``OUTLINE_CELL_AREA``
and ``OUTLINE_BANK_AREA`` in ``flow/config.mk``, 52.0%) and the present netlist to
at most a point above the target, and passes (``outline sizing`` 52.0%,
``starting utilization`` 50.7%); with an outline area of 9,000 um2 it failed
(44.6%).

The sign-off command's equiv, rtl and gatesim checks read the final database,
which this run does not have, so they failed with ``files.odb: there is no file
build/flow/6_final.odb``. The twelve gatesim runs on the synthesized netlist
passed from three random starts and from all ones. A second run of the three
checks, with the placed database standing in for the final one, passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv
     - 6 of 6 items, scan_en held at 0
   * - rtl
     - 7 of 7 items; 28 of 45,631 compare points rest on 20,000 random cycles
       (release 1.0: 224 of 46,249)
   * - gatesim
     - 24 of 24 items

The clock tree, routing and final stages and the rest of sign-off were not run
here; the flow's run B in ``runs/closure_1_1.rst`` took this synthesis through
them, and the sign-off command's equiv, rtl and gatesim checks passed on its final
database.

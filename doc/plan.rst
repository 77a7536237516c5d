Flutemouth-RPR plan
===================

Flutemouth-RPR is one flat ASAP7 block, level ``rpr``, top module ``rpr``. It
interpolates reference samples for H.266 blocks whose reference picture differs in size
from the current picture and returns 14-bit intermediate prediction samples. It runs at
1.0 GHz on ``clk`` at the SS corner (0.63 V, 100 C), with its APB4 registers on a 200 MHz
``pclk``. The interface specification gives everything that you can see at the ports
and registers. This document describes how the block is built, how large it is, where
it sits in its outline, how it is clocked and how it is verified.

Units and data flow
-------------------

Commands enter at the south edge, reference samples are filled into the window from the
south, and predictions leave at the north edge. The loop-filter bus of a neighbouring
block crosses from west to east and touches nothing else.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Command and position
     - ``rpr_cmd``, ``rpr_cmd_position`` (x2)
     - command port register, block position multiply, sub-block split, footprints,
       horizontal and vertical strip descriptors
   * - Window manager and buffer
     - ``rpr_window``, ``rpr_sram_256x64`` (x8)
     - residency tags, reservation, requests, fills, bank arbitration, row-segment reads,
       bank alignment
   * - Horizontal filter
     - ``rpr_hfilter``, ``rpr_coef``, ``rpr_mac8``
     - per-lane tap gather, coefficient lookup, multiply-accumulate, ``shift1``
   * - Row register file
     - ``rpr_rowfile``
     - write skid buffer of 12 rows, 16 rows of ``LANES`` intermediate samples, eight 16:1
       read ports
   * - Vertical filter and output stage
     - ``rpr_vfilter``, ``rpr_coef``, ``rpr_mac8``
     - per-row phase, eight taps per lane, ``shift2``, offset, beat packing, output queue,
       ``pred_`` port register
   * - APB registers
     - ``rpr_apb_regs`` (``pclk``), ``rpr_cfg_shadow`` (``clk``)
     - APB port, configuration, four-phase configuration load, counter snapshot
   * - Bus crossing
     - ``rpr_bus_pipe``
     - two register stages for the 528-bit loop-filter bus
   * - Wrappers
     - ``rpr_clock_gate``, ``rpr_sync``, ``rpr_reset_sync``
     - ICG with test enable, two-flop synchronizer, reset synchronizer

``LANES`` is the top-level parameter that sizes the filters, the row register file and
the strip width. It takes 1, 2 or 4, and the default is 2 (see Sizes for the choice).

Unit interfaces
---------------

The types are in ``rpr_pkg``. Every channel between units is valid/ready with a FIFO at
the receiver, or credit-based, so no ready signal passes combinationally through more
than one unit.

Command to window and vertical filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sub-block, ``rpr_cmd`` sends one footprint (``fp``, ``footprint_t``) to the window
and, for each strip of the sub-block, one horizontal strip (``st``, ``hstrip_t``, with one
``hlane_t`` per lane) to the window and one vertical strip (``vs``, ``vstrip_t``) to the
vertical filter. Each channel keeps command order. The footprint channel may run ahead of
the strip channels, so that the window can look up the next sub-block while the current
one is filtered.

A footprint holds the rows ``row0`` to ``row0 + nrows - 1`` and the beats ``beat0`` to
``beat0 + nbeats_m1`` that the sub-block reads, with its ``ref_id``, component and flush
bit. A sub-block has at most 32 x 32 outputs and a ratio of at most 2, so a footprint
spans at most 70 rows and four beats.

A horizontal strip names the same rows. ``wcol`` is the window word column of the first
sample that the strip reads (``floor(x / 6) mod 16``, where ``x`` is the first tap of lane
0), and the read segment is the four words from ``wcol``. For each lane, ``offset`` is the
position of its first tap in the 24-sample segment, ``phase`` its phase and ``tsel`` its
table. ``last`` marks the last strip of a sub-block.

A vertical strip holds the fraction ``frac0`` (``P(0) mod 1024`` of the sub-block's first
row), the ``step`` ``(ratio + 8) >> 4``, the number of output rows minus one, the table and
whether the component is chroma. Output row ``j`` reads the strip's rows ``yrel(j)`` to
``yrel(j) + taps - 1`` with ``yrel(j) = (frac0 + j*step) >> 10``, and its phase comes from
``(frac0 + j*step) mod 1024``. The strip holds ``yrel(nout - 1) + taps`` rows.

Window to horizontal filter to row file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window issues one row-segment read per cycle for the rows of each strip, in order,
and returns the aligned segment (``seg_data``, 24 samples of 10 bits) three cycles later
with the strip's lanes (``seg_lane``). The horizontal filter is a fixed five-stage
pipeline that returns one row of ``LANES`` 16-bit intermediate samples
(``hrow_data``). The row file takes each row into a skid buffer of ``SKID_DEPTH`` entries.
The window issues a read only against a credit of that buffer, and the row file returns
one credit (``credit_return``) for each row that leaves the buffer.

The skid buffer has 12 entries, not the 8 of the first plan. The credit loop from read
issue through the window, the filter and the buffer back to the window is nine cycles
long, so with eight credits the strips would run at 8/9 of a row per cycle.

Row file to vertical filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows enter the 16 slots of the row file in order, in slot 0, 1, 2 and so on after reset.
A row leaves the skid buffer when a slot is free, or in the cycle in which the vertical
filter releases one (``release_count`` rows, oldest first). ``row_written`` is high in the
first cycle in which a new row can be read. The vertical filter keeps the slot of each
strip's first row, counts the rows that are written, and issues output row ``j`` once
rows ``yrel(j)`` to ``yrel(j) + taps - 1`` of its strip can be read. It reads them through
eight read ports (``rd_slot``, ``rd_data``) and releases every row that no later output row
of the strip needs.

Vertical filter to prediction port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results are packed into 64-bit beats of four samples (two rows at ``LANES`` = 2) and
pushed into an output queue of ``(7*LANES + 7) / 4`` beats, five at ``LANES`` = 2. The
queue covers the eight-cycle loop from issue to credit plus the rows that wait in the
packer for the rest of their beat. The queue feeds the ``pred_`` port register directly.
``pred_ready`` drives only that register's load (the enable of its clock gate) and the
queue's read side. The issue logic sees each pop one cycle later, as a credit of four
samples, and issues a row only while it holds ``LANES`` samples of credit (20 after
reset). A one-cycle drop or rise of ``pred_ready`` therefore neither loses nor repeats a
beat.

Window manager
--------------

The window manager has its own document (``doc/window.rst``) with the lookup pipeline,
the reservation rules, the model checks and the unit test. This section gives the
outline.

Window layout
~~~~~~~~~~~~~

Eight ``fakeram_256x64`` banks hold a circular window of 128 rows by 96 samples. A row is
16 words of six samples, in bits 59:0 of a word (sample ``i`` in bits ``10i+9:10i``), and
bits 63:60 are written as zero. Reference sample ``x`` of reference row ``y`` lies in
word column ``c = floor(x / 6) mod 16`` of window row ``r``, in bank ``c mod 8`` at address
``{r, c[3]}``. A four-word segment from any word column touches four different banks.
Beat ``b`` of a row occupies word columns ``4*(b mod 4)`` to ``4*(b mod 4) + 3``, which is
banks 0 to 3 or 4 to 7.

The window row of reference row ``y`` is ``r = (y + 32*k) mod 128``, with
``k = (comp + 2*ref_id[0]) mod 4``. The offset lets the footprints of different planes
at the same position occupy different rows, so a Cr block does not evict the Cb block
that it follows.

Residency
~~~~~~~~~

Each window row has a 34-bit tag in flip-flops: a valid bit, the reference picture and
component, the upper bits of the reference row (``y[15:7]``), the first beat ``b0`` of the
four consecutive beats that its slots may hold, a present bit for each slot, and the
sequence number of the newest footprint that reads the row.

Footprints are looked up one at a time, in command order, one row per cycle. A row hits
when its tag names the same picture, component and row and the footprint's beats lie in
``b0`` to ``b0 + 3``. A row that misses is replaced, or its beat range moved, only when no
reserved footprint that is older than the one under lookup reads it. Otherwise the lookup
waits. The footprint then writes its own sequence number into the tag and requests the
slots that are not present, as one run of beats, and marks them present. Requests go to
a 32-entry queue that the request port drains. A flush waits until no footprint is
reserved and then clears every tag's valid bit.

Fills return in request order. The request queue keeps each request until its last beat
is written, and each fill beat is written into its row and slot. Each footprint records
the count of beats requested so far when its lookup ends, and its reads start only once
that many beats have been written, so every beat that it reads has been filled. The
first strip of the footprint under lookup may read row ``i`` as soon as row ``i`` has
been looked up and every beat requested so far has been written, so that the reads
follow the lookup row by row.

A footprint finishes when the last read of its last strip has been issued. Its rows
then become replaceable. Because every footprint holds its rows before a younger one is
looked up, the oldest reserved footprint can always finish, and the window cannot hang.

Bank arbitration
~~~~~~~~~~~~~~~~

The fill port register holds one beat. In the next cycle it is written into its four
banks. A filter read that needs one of those banks in that cycle is held and replayed in
the next cycle, and the replay is counted.

Pipeline
--------

The table lists the stages on ``clk`` in data-flow order. The command unit's last
register is the sub-block generator, and the first footprint of an accepted command is
offered to the window 8 cycles after acceptance, its first strip 9 cycles after it (last
run of the command unit test at ``LANES`` = 2 with no ready stalls).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - command port register (bits 108:0, the reserved bits are never read)
   * - C1
     - for each direction, multiplicand, radix-4 Booth digits of the ratio, step and ratio
       class
   * - C2
     - Booth partial products reduced from ten rows to two, reference offset term,
       sub-block span
   * - C3
     - product
   * - C4
     - rounded base plus reference term
   * - C5
     - start of the division of the first tap column by 24, filter tables, spans with
       their tail taps
   * - Generator
     - first quotient, steps from sub-block to sub-block by shift and add, footprint queue
       (2 entries), strip queue (2 entries), strip port registers
   * - K0 to K3
     - footprint lookup in the window, one row per cycle
   * - W0
     - read issue (fill rule, credit, registered fill beat), bank address, into the bank
       registers
   * - W1
     - SRAM access
   * - W2
     - bank alignment, eight banks rotated to a four-word segment, registered
   * - H0
     - segment register, decode of each lane's offset
   * - H1
     - tap gather and coefficient lookup
   * - H2
     - Booth partial products, 41 rows compressed to 9
   * - H3
     - 9 rows compressed to 2
   * - H4
     - final adder and ``shift1``
   * - R
     - skid buffer and row file write, readable in the next cycle
   * - V-seq
     - issue decision, read slots and phase, registered
   * - V0
     - eight 16:1 row reads and coefficient lookup, registered
   * - V1 to V3
     - as H2 to H4, with ``shift2`` and the offset of -8192
   * - O
     - beat packing, output queue (5 beats), ``pred_`` port register

The 41 rows of each multiply-accumulate are the 32 Booth partial products of eight taps
(four radix-4 digits of an 8-bit coefficient each), eight rows for the sign of each
coefficient and one constant row that carries the sign corrections and the addend.

Sizes
-----

The first synthesis of the whole RTL at ``LANES`` = 2 (``runs/synth_first.rst``) gave
84,105 cells, the eight banks included. The table sums each unit's submodules from its
cell report (``build/flow/reports/synth_stat.txt``). Areas are of standard cells only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - First estimate (cells)
     - Synthesized cells
     - Area (um2)
     - Flip-flops
     - Clock gates
   * - Command and position
     - ``u_cmd``
     - 4,000
     - 10,646
     - 1,424.2
     - 1,570
     - 23
   * - Window manager (without banks)
     - ``u_window``
     - 12,000
     - 27,382
     - 3,880.2
     - 7,443
     - 216
   * - Horizontal filter
     - ``u_hfilter``
     - 8,500
     - 13,881
     - 1,903.3
     - 1,013
     - 9
   * - Row register file
     - ``u_rowfile``
     - 4,500
     - 9,199
     - 1,039.9
     - 918
     - 29
   * - Vertical filter and output stage
     - ``u_vfilter``
     - 7,000
     - 15,590
     - 2,090.9
     - 1,429
     - 26
   * - APB registers and shadow
     - ``u_apb_regs``, ``u_cfg_shadow``
     - 2,500
     - 5,258
     - 724.2
     - 1,466
     - 81
   * - Bus crossing
     - ``u_bus_pipe``
     - 1,100
     - 2,112
     - 354.1
     - 1,056
     - 0
   * - Reset synchronizers and top level
     - 
     - 300
     - 29
     - 3.2
     - 4
     - 0
   * - Total
     - 
     - 40,000
     - 84,097
     - 11,420.0
     - 14,899
     - 384

The wrappers of the first plan are counted in the units that contain them. The banks add
5,617.9 um2 by their LEF outline (16.72 x 42.0 um each). The first placement run
(``runs/place_first.rst``) holds 88,698 cells, including 2,652 tap and end cells, the 2,714
tie cells that placement inserted and the repair buffers, against about 50,000 placed cells in the first plan. The clock tree stage
adds 8,732 hold cells on top (``runs/cts_groute.rst``).

The excess lies in what the units contain:

- The window's tags are 128 rows of 34 bits, 4,352 flip-flops, and its request queue is
  32 entries of 36 bits, 1,152 flip-flops. Together they are 5,504 of the unit's 7,443
  flip-flops, and the lookup alone is 16,568 cells.
- The row file's eight 16:1 read ports over 32 bits are 8 x 32 x 15 = 3,840 two-input
  selects, on top of 896 flip-flops of rows and skid entries.
- Each lane of each filter has one ``rpr_mac8`` whose carry-save tree starts from 32
  partial-product rows (41 with the sign and constant rows). It is 4,403 cells in the
  horizontal filter and 6,037 cells in the vertical filter, whose samples are 16 bits
  wide instead of 10.
- The configuration is 547 bits (``ENABLE``, two ``CHROMA`` bits, ``CUR_WIN`` and 16
  ``REF_WIN`` words). It is held once in ``pclk`` and once as the shadow in ``clk``,
  which is 1,094 flip-flops, and the shadow side adds four 32-bit counters and the
  128-bit snapshot.
- The command unit multiplies in both directions at once, and the two position units are
  3,215 and 3,221 cells.
- The kit's flip-flop has only an inverted output, so the bus crossing is 1,056
  flip-flops and 1,056 inverters.

Two trial syntheses with more flattening gained at most 3.4% (``runs/synth_first.rst``),
so the size lies in the RTL and not in the synthesis settings.

Lane count
~~~~~~~~~~

At ``LANES`` = 1 the block would lose one horizontal lane (its ``rpr_mac8`` of 4,403 cells
and its coefficient lookup of about 785 cells, about 680 um2), one vertical lane (6,037
cells, 799 um2) and about half of the row file (about 4,600 cells, 520 um2). That is
about 15,800 cells and 2,000 um2 of the first synthesis, which leaves about 68,300
synthesized cells, still above the first estimate. It would also halve the throughput.
A primed strip would yield one sample per cycle instead of the required 2.0, and the
16 x 16 luma block at scale 1 would need 16 strips of 23 rows, 368 cycles of horizontal
filtering, against the 240-cycle limit. The locked throughput goals hold only at two
lanes, so ``LANES`` stays at 2 and the size is recorded as above the plan. The
specification's ceiling in ``signoff/rpr.limits.toml`` is 100,000 synthesized cells.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle, long side west to east, sized from 52% starting
utilization of cells and banks at the first synthesis. The floorplan stage
(``flow/floorplan.tcl``, log ``build/flow/logs/2_floorplan.log``) derives it:

- the cells and banks cover 11,420.0 + 5,617.9 = 17,037.9 um2, so 52% asks for a core
  of 17,037.9 / 0.52 = 32,765 um2,
- with the die ``W = 1.5 H`` and the core 1.08 um inside it on every side,
  ``(1.5 H - 2.16) (H - 2.16) = 32,765`` gives H of about 149.6 um,
- the core height is rounded down to 546 rows of 0.27 um, 147.42 um, so the die is
  149.58 um high and 1.5 x 149.58 = 224.37 um wide,
- the core width is rounded down to 4,115 sites of 0.054 um, 222.21 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 224.370 x 149.580 um, (0, 0) to (224.370, 149.580)
   * - Core
     - 222.210 x 147.420 um, (1.080, 1.080) to (223.290, 148.500), 32,758.2 um2
   * - Starting utilization
     - 52.0%
   * - Placed utilization, first placement run
     - 55.1% of the core (cells, taps and banks)

The outline is fixed in ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``), so a later
synthesis no longer moves it.

Bank row
~~~~~~~~

The banks form one row across the middle, in four mirrored pairs (``MY`` then ``R0``)
whose pins face a 10 um channel. The pinless backs of neighbouring pairs abut, so the row
is 8 x 16.72 + 4 x 10 = 173.76 um wide, 78% of the core width. It is centred, from
x 25.305 to 199.065 um. Its height follows the logic area on each side. The units below
it (command, window, APB and shadow) have 6,028.6 um2 and those above it (both filters
and the row file) 5,034.1 um2, so the south gets 54% of the 105.42 um of free height. The
row's bottom edge is rounded to a multiple of 2.16 um, where rows and the M4 tracks under
the bank pins line up, which puts the banks from y 58.32 to 100.32 um.

The rows are cut 0.5 um from each bank, so a channel keeps 9 um of rows for its two
banks' address, write-data and read registers and their hold buffers (the bank Liberty
asks 50 ps of setup and of hold). ``tapcell`` at 25 um inserted 1,560 taps and 1,092 end
cells, and reached every channel row, so the floorplan stage's own pass for bare rows
added none.

Row file fence
~~~~~~~~~~~~~~

The row file is fenced in an exclusive region at the east end of the band above the
banks, over the band's full height, so that its long west side faces the vertical
filter. A strip of 4 um at the east edge stays free for the bus's second stage. The
region takes 11.5% of the core, 3,767 um2, below the limit of 12% (3,931 um2). The row
file's cells cover only about 30% of it, because the read multiplexers need more wiring
than cells. With the fence at 7% of the core and its cells packed to 81 to 98% per
10 um window, the second full pass left most of its router markers there.

Global placement packs a fence's cells only to its target density, so placement runs a
second global placement of the fence's cells alone, with four sites of padding on each
side and every other cell held, just before legalization, and legalization keeps three
free sites on each side of every fence cell. No other cell is padded.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Region
     - (139.97, 100.98) to (219.24, 148.50) um
   * - Area
     - 3,767 um2, 11.5% of the core
   * - Members at placement (third pass)
     - 8,197 cells of ``u_rowfile`` and 139 other cells, densest 10 um window 37%

``scripts/check_region.tcl`` (``make region``) measures the region and its contact with
the vertical filter. On the third pass's placed database it reported 11.50% of the core,
no row file cell outside and the vertical filter abutting the fence
(``runs/third_pass.rst``).

Pins
~~~~

The pins follow the units behind them. The floorplan stage spreads the south groups in
the order below, each with a share of the edge that follows its pin count (at least 8).
Pins on the west and east edges are on M4, and pins on the north and south edges on M5.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
     - Layer
   * - ``bus_in[527:0]``
     - west
     - y 3.08 to 146.50, bit 0 lowest
     - M4, M6 at the bank row's height
   * - ``bus_out[527:0]``
     - east
     - the same heights as ``bus_in``
     - as ``bus_in``
   * - ``pred_*``
     - north
     - x 22.44 to 89.75, over the output stage
     - M5
   * - ``clk``, ``rst_n``
     - south
     - x 2.00 to 7.98
     - M5
   * - ``cmd_*``
     - south
     - x 7.98 to 56.53
     - M5
   * - ``fill_*``
     - south
     - x 56.53 to 146.55, under the bank row
     - M5
   * - ``req_*``
     - south
     - x 146.55 to 171.20
     - M5
   * - ``scan_*``
     - south
     - x 171.20 to 183.53
     - M5
   * - ``apb_*``
     - south
     - x 183.53 to 216.39
     - M5
   * - ``pclk``, ``presetn``
     - south
     - x 216.39 to 222.37
     - M5

The floorplan stage lists the horizontal track positions allowed at the edge, from 2 um
above the core's bottom to 2 um below its top. They are M4 tracks outside the bank
row's height, and M6 tracks clear of the M6 supply straps at that height, because the
banks block M1 to M4. The 528 bits are spread evenly over that list. That gives 413 pins on M4 and 115 on M6,
about 0.27 um apart. The second full pass put every bit between the bank row and the
north edge on M4, and global routing overflowed on M2, M4 and M6 over the filters. Every
bit enters and leaves at one height, so it runs straight across. The first stage's
registers are placed 1 um inside the west edge and the second stage's 1 um inside the
east edge, each at its pin's height and held there through global placement, so the
long wire between them has a whole cycle.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in
``flow/config.mk``), and M1 carries only cell pins and rails. The grid
(``flow/pdn.tcl``) rises from the M1 and M2 rails to a mesh on M8 and M9, which also
carries the block's ``VDD`` and ``VSS`` pins. Each stripe below is one ``VDD`` and one
``VSS`` strap per pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Share of the layer
   * - M1, M2 rails
     - 0.018
     - 
     - 0.54, on the rows
     - 0
     - 
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - 4.4%
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - 10.7%
   * - M7
     - 0.544
     - 0.544
     - 10.8
     - 2.0
     - 10.1%
   * - M8, pins
     - 1.6
     - 1.6
     - 10.8
     - 2.0
     - 29.6%
   * - M9, pins
     - 1.6
     - 1.6
     - 10.8
     - 2.0
     - 29.6%
   * - M5 over each bank
     - 0.12
     - 0.072
     - 2.16
     - 1.08
     - 

The share is two straps' width over the pitch. The banks' M4 supply pins are reached by
the M5 straps across each macro, inside a 0.5 um halo. The M6 to M7 and M8 to M9 cuts
are spaced wider than the stock via arrays (0.34 x 0.08 um and 0.114 um), because the
stock arrays break the kit's V6 and V8 spacing rules. The limit on static IR drop is 3%
per rail, 18.9 mV at 0.63 V, with 3 mW for each bank (24 mW for the eight). The drop has
not been analysed yet.

Placement
~~~~~~~~~

Only the banks and the row file are fixed by the floorplan. The placer puts the other
units by their connections, and the first placement run shows the window around and
below the bank row, the command unit in the south-west, the APB registers and shadow in
the south-east, the horizontal filter in a band above the banks, the vertical filter
north of it beside the row file, and the bus stages at the west and east edges
(``runs/place_layout.png``).

Clocking and modes
------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``pclk``
     - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - 150 ps
     - 150 ps

There are two modes, each with its own constraints. ``func``
(``constraints/rpr_func.sdc``) holds ``scan_en`` at 0 by case analysis, and ``shift``
(``constraints/rpr_shift.sdc``) holds it at 1 and shifts the 16 chains at 100 MHz on both
clocks. Both files apply 5% early and late derates to cells and nets and 10% to the
banks, whose Liberty has a typical corner only. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 10 fF. Until the clock tree is built the
clocks are ideal, and the constraints switch to propagated clocks once it is.

Crossings
~~~~~~~~~

The two clocks are never timed against each other. Everything that crosses goes through
``rpr_apb_regs`` and ``rpr_cfg_shadow``. Single-bit levels pass through ``rpr_sync``, and the
547-bit configuration and the 128-bit counter snapshot cross as data held under a
four-phase handshake. The constraints bound every path from one clock to the other to 1000 ps and
drop its hold check. ``doc/cdc.rst`` gives the signals, the handshakes and what each
reset does to them.

Resets
~~~~~~

``rst_n`` belongs to ``clk`` and ``presetn`` to ``pclk``. Both are active low and may be
asserted asynchronously. Each passes a two-flop ``rpr_reset_sync`` in its own domain, and
every register then resets synchronously. Only control and valid registers are reset.
The constraints bound each raw reset to its synchronizer to 1000 ps and drop its hold
check. The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``presetn``, and the interface specification states what each reset does alone.

Timing budget
~~~~~~~~~~~~~

At SS a 1000 ps stage keeps about 820 ps for logic and wire. The terms are those of the
first plan, as the design review restated them (DR11 in ``doc/design_review.rst``).

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - -30
   * - Scan flop clock-to-output
     - -67
   * - Setup
     - -26
   * - 5% late derate, at most
     - -50
   * - Left for logic and wire
     - 827

The first placement run measured 58.7 ps from ``SDFHx1`` clock to output at 1.3 fF and
22.9 to 50.6 ps of setup, depending on the input slew (``build/flow/reports/3_place_paths.txt``).
The carry-save trees are therefore split over two stages and written as XOR and
majority logic, which synthesis maps to LVT and SLVT gates rather than the stock
full-adder cells. The stage budgets below rest on the typical-only bank Liberty and are
estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Port to first register (fill)
     - 1000 - 550 - 30 = 420 ps, less setup and derate, about 400 ps
   * - Bank clock to aligned segment register
     - 218 ps access x 1.10 derate = 240 ps, plus the 8:1 rotate and wire, under 600 ps
   * - Half of a carry-save tree
     - under 500 ps
   * - Row file read (16:1) to register
     - under 500 ps

Placed timing with scan flops, clock gates, derates and uncertainty must be within 5% of
the period before routing begins. The first placement run met setup with 93.9 ps of
worst slack and no negative slack. Its worst path runs from the fill pointer through
three repair buffers to a bank address register (stage W0), and no filter path is among
the 20 worst. After the clock tree and global route with repair (``runs/cts_groute.rst``,
estimated parasitics), setup is 3.1 ps short on two bank clock-gate enables and hold at
FF has 2.6 ps of slack, with 8,732 hold cells (5,797 on ``clk``, 2,264 on ``pclk``). The cell mix is LVT by default, SLVT on
critical paths up to 35% of the cells, and RVT where slack allows. The first placement
run has 21.7% SLVT. Hold repair may use the kit's HB delay cells, which stay barred for
synthesis and placement.

Port budgets
~~~~~~~~~~~~

Each interface's budget is an external delay on all of its ports in both directions,
taken from the mean clock arrival at the block's registers. The time left inside the
block is the period less the delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay (ps)
     - Left inside (ps)
     - First placement run
   * - ``cmd_*``
     - ``clk``
     - 400
     - 570
     - 
   * - ``req_*``
     - ``clk``
     - 450
     - 520
     - 
   * - ``fill_*`` (inputs only)
     - ``clk``
     - 550
     - 420
     - 
   * - ``pred_*``
     - ``clk``
     - 400
     - 570
     - 
   * - ``bus_*``
     - ``clk``
     - 500
     - 470
     - ``bus_out`` worst slack 101.9 ps
   * - ``apb_*``
     - ``pclk``
     - 2500
     - 2350
     - more than 2 ns of slack
   * - ``scan_in``, ``scan_out`` 0 to 14, functional
     - ``clk``
     - 500
     - 470
     - 
   * - ``scan_in[15]``, ``scan_out[15]``, functional
     - ``pclk``
     - 2500
     - 2350
     - 
   * - ``scan_in``, ``scan_out``, shift
     - both
     - 2000
     - 7970 on ``clk``, 7850 on ``pclk``
     - 

The empty cells are interfaces that were not among the 20 worst paths of each group.
Every input is registered at the port except ``req_ready`` and ``pred_ready``. Each of
these drives the load of its own port register directly, one select level.

Clock gating
------------

Every unit's registers are clocked through ``rpr_clock_gate`` cells, enabled by the valid
bit of each pipeline stage, and in the row register file one for each of the 16 rows and
each of the 12 skid entries. The test enable of every gate is ``scan_en``. The first
synthesis has 384 gates, 216 of them in the window. Two groups run on the free clock.
The loop-filter bus stages have no gate and no reset, because their protocol belongs to
the reconstruction block and this block cannot tell when the bus is idle. The
synchronizers and reset synchronizers have no gate either, because they must sample
every edge.

Verification plan
-----------------

The specification and a bit-exact Python model (``model/rpr_model.py``, ITU-T H.266
clause 8.5.6.3, 10-bit luma and chroma, every filter table, reference picture
resampling positions) come first. The model writes the test cases in ``tests/cases``
(``make cases``), and ``make model-test`` checks the model, the cases and ``rpr_coef``.
The flow's checks last ran in the two runs of release 1.1 over one build folder: the
record run (``make signoff`` at commit 3674df9, from an empty build folder) and the
release run (``make release`` at commit 05d2304). The table names the run behind each
result. The model, Murphi and unit tests are not part of those runs and were not run
again for this table, so their rows keep the results recorded when the plan was
completed.

.. list-table::
   :header-rows: 1

   * - Check
     - How to run
     - Last result
   * - Top-level testbench, 12 runs (*Top-level testbench*)
     - ``make bench``
     - record run: the sign-off command's bench passed 16 of 16 items on the RTL and its
       netlist simulation 24 of 24 on the synthesized and final netlists.
       ``block16_cycles`` 213 (at most 240), ``strip_samples_per_cycle`` 2.0 (at least
       2.0)
   * - Murphi models of the window protocol (*Window manager*)
     - ``make model``
     - both pass, 5.5 and 13.4 million states, about three minutes
   * - Command unit test, ``LANES`` 1, 2 and 4, with and without ready stalls
     - ``python3 tb/unit/cmd/check_cmd.py``
     - pass, 3,095 footprints and 32,596 strips compared at 2 lanes
   * - Window unit test (*Window manager*)
     - ``make -C tb/unit/window test``
     - seeds 1 to 12 pass
   * - Horizontal filter and ``rpr_mac8`` unit tests, ``LANES`` 1, 2 and 4
     - ``tb/unit/hfilter/run.sh``
     - fail at every lane count on release 1.2, whose filters and unit testbenches are
       those of 1.1 (16,784 errors at 2 lanes), because the testbench casts table
       selects 4 to 7 to 12 to 15. The tests of
       release 1.3 (``make strip-fill-wait-units``) pass on its RTL
   * - Row file and vertical filter unit tests, ``LANES`` 1, 2 and 4
     - ``tb/unit/vfilter/run.sh``
     - fail at every lane count on release 1.2, as above (4,144 errors at 2 lanes,
       seed 1), for the same cast. The tests of release 1.3, which add two-column
       strips at 4 lanes, pass on its RTL
   * - APB and shadow unit test at five ``pclk`` phases (*Clock-domain crossings*)
     - ``tb/unit/apb/run.sh``
     - pass at every phase
   * - Scan shift simulation (*Own checks*)
     - ``make scan-sim``
     - record run, on the final netlist: pass, 16 chains, 14,650 flops, 1,198 ``clk``
       and 2,396 ``pclk`` shift cycles
   * - Four-state reset simulation
     - ``make xsim``
     - record run, on the final netlist: pass
   * - Floorplan and scan check
     - ``make floorplan-check``
     - record run, on its placed database: pass, 25 items
   * - Row file region, SLVT share
     - ``make region``, ``make vt``
     - record run, on the final database: the region is 11.49% of the core (at most
       12%) with 0 of 8,278 row file cells outside it, and SLVT cells are 17.94% of
       92,610 (at most 35%)
   * - Sign-off command
     - ``make signoff``, ``make release``
     - record run: SIGNOFF PASS, 27 checks passed. Release run: SIGNOFF PASS under the
       release bars, 30 passed, with the lock and rebuilt checks 2 of 2 and the record
       check 17 of 17. The own checks passed in both runs.
   * - Early sign-off
     - ``make early``
     - on the first placement database, 5 groups pass (``SIGNOFF PARTIAL``). CI runs it
       on every landing, and the release runs do not.

The ``config`` run failed in the first pass, because it expected the new configuration
for a command that the block had accepted during a ``REF_WIN`` write before
``cmd_ready`` fell. The run now holds the block to the rule of the interface
specification (Configuration writes): a command accepted before the fall takes the old
configuration, a command accepted after ``cmd_ready`` rises again takes the new one,
and both outcomes must occur in the run.

Sign-off (``signoff run signoff/rpr.toml``) adds the bench on the netlists, coverage and
mutants, equivalence, the clock-domain crossings, setup and hold in both modes at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets, slew,
capacitance and fanout, routing, antennas, the power grid and static IR drop, DRC and
LVS. In the record run of release 1.1 every one of these passed, except antennas, which
do not apply because the kit has no antenna rules. The layout and timing checks read
the final database. ``signoff/pending`` is empty. The worst margins are setup at SS (+15.0 ps) and hold at
FF (+4.6 ps). The run record *Release 1.1* gives every figure of both runs, and
*Release* describes how a release is made.

RTL freeze
----------

The RTL is frozen at commit 1f472f5, the last commit that changed ``rtl/`` or
``design.json``. The flow runs from synthesis to the GDS on that RTL gave no report that
called for an RTL change. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message gives that reason.

The outline is fixed with the RTL: a die of 224.37 x 149.58 um with the core inset by
1.08 um on every side, which gave 52.0% utilization at the floorplan. ``signoff/rpr.toml``
holds the die's width and height as goals, so a sign-off run fails if the outline moves.
Coverage runs in CI (``make coverage``).

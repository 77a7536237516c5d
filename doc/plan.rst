Flutemouth-RPR plan
===================

Flutemouth-RPR is one flat ASAP7 block, level ``rpr``, top module ``rpr``. It
interpolates reference samples for H.266 blocks whose reference picture differs in size
from the current picture and returns 14-bit intermediate prediction samples. It runs at
1.0 GHz on ``clk`` at the SS corner (0.63 V, 100 C), with its APB4 registers on a 200 MHz
``pclk``. Everything seen at the ports is specified in the interface specification; this
document describes how the block is built.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Command and position
     - ``rpr_cmd``
     - command port register, block position multiply, sub-block split, footprints,
       horizontal and vertical strip descriptors
   * - Window manager and buffer
     - ``rpr_window``, ``rpr_sram_256x64`` (x8)
     - residency tags, reservation, requests, fills, bank arbitration, row-segment reads,
       bank alignment
   * - Horizontal filter
     - ``rpr_hfilter``, ``rpr_coef``
     - per-lane tap gather, coefficient lookup, multiply-accumulate, ``shift1``
   * - Row register file
     - ``rpr_rowfile``
     - write skid buffer, 16 rows of ``LANES`` intermediate samples, eight 16:1 read ports
   * - Vertical filter
     - ``rpr_vfilter``, ``rpr_coef``
     - per-row phase, eight taps per lane, ``shift2``, offset, beat packing, ``pred_`` port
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
the strip width. It takes 1, 2 or 4, and the default is 2.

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
0), and the read segment is the four words from ``wcol``. For each lane, ``offset`` is the position
of its first tap in the 24-sample segment, ``phase`` its phase and ``tsel`` its table.
``last`` marks the last strip of a sub-block.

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

Window manager
--------------

Window layout
~~~~~~~~~~~~~

Eight ``fakeram_256x64`` banks hold a circular window of 128 rows by 96 samples. A row is
16 words of six samples, in bits 59:0 of a word (sample ``i`` in bits ``10i+9:10i``); bits
63:60 are written as zero. Reference sample ``x`` of reference row ``y`` lies in word
column ``c = floor(x / 6) mod 16`` of window row ``r``, in bank ``c mod 8`` at address
``{r, c[3]}``. A four-word segment from any word column touches four different banks.
Beat ``b`` of a row occupies word columns ``4*(b mod 4)`` to ``4*(b mod 4) + 3``, which is
banks 0 to 3 or 4 to 7.

The window row of reference row ``y`` is ``r = (y + 32*k) mod 128``, with
``k = (comp + 2*ref_id[0]) mod 4``. The offset lets the footprints of different planes
at the same position occupy different rows, so a Cr block does not evict the Cb block
that it follows.

Residency
~~~~~~~~~

Each window row has a tag in flip-flops: a valid bit, the reference picture and
component, the upper bits of the reference row (``y[15:7]``), the first beat ``b0`` of the
four consecutive beats that its slots may hold, a present bit for each slot, and the
sequence number of the newest footprint that reads the row.

Footprints are looked up one at a time, in command order, one row per cycle. A row hits
when its tag names the same picture, component and row and the footprint's beats lie in
``b0`` to ``b0 + 3``. A row that misses is replaced, or its beat range moved, only when no
reserved footprint reads it, that is when its sequence number is not that of a
footprint that has been looked up and has not finished its reads. Otherwise the lookup
waits. The footprint then writes its own sequence number into the tag and requests the
slots that are not present, as one run of beats, and marks them present. Requests go to a
queue that the request port drains. A flush waits until no footprint is reserved and then
clears every tag's valid bit.

Fills return in request order. The window keeps a queue of the outstanding requests'
rows and beats, writes each fill beat into its row and slot, and counts the beats
written. Each footprint records the count of beats requested so far when its lookup
ends. Its reads start only once that many beats have been written, so every beat that it
reads has been filled. The first strip of the footprint under lookup may read row ``i``
as soon as row ``i`` has been looked up and every beat requested so far has been written,
so that the reads follow the lookup row by row.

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

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - command register at the port
   * - C1 to C3
     - reference position multiply (about 20 x 16 bits, pipelined), filter-set selection,
       sub-block split
   * - C4
     - per-strip column steppers and footprint bounds
   * - W0
     - residency lookup (one row per cycle), read issue, bank address, arbitration against
       the registered fill beat, into the bank input registers
   * - W1
     - SRAM access
   * - W2
     - bank alignment, eight banks rotated to a four-word segment, registered
   * - H0 to H4
     - tap gather and coefficient lookup, partial products with the first carry-save
       levels, remaining carry-save levels, final adder and ``shift1``
   * - R
     - skid buffer and row file write, readable in the next cycle
   * - V0 to V5
     - eight 16:1 row reads, coefficient lookup, carry-save tree, final adder, ``shift2``,
       offset
   * - O
     - beat packing, two-entry skid buffer and ``pred_`` port register

Clock gating
------------

Every unit's registers are clocked through ``rpr_clock_gate`` cells, one for each pipeline
stage, enabled by that stage's valid bit, and one for each row of the row register file.
The test enable of every gate is ``scan_en``. Two groups run on the free clock. The
loop-filter bus stages have no gate and no reset, because their protocol belongs to the
reconstruction block and this block cannot tell when the bus is idle. The synchronizers
and reset synchronizers have no gate either, because they must sample every edge.

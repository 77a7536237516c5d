Flutemouth-RPR interface specification
======================================

Flutemouth-RPR (top module ``rpr``) computes the fractional-sample interpolation of
H.266 for blocks whose reference picture differs in size from the current picture.
It takes block commands and reference samples on the main clock ``clk`` and returns
14-bit intermediate prediction samples, offset into 16-bit two's complement. Its
configuration registers sit on an APB4 port with its own clock ``pclk``. A neighbour's
loop-filter bus crosses the block through two register stages.

This document gives everything that is visible at the ports and registers. You can
verify the block from it alone. The references are ITU-T Rec. H.266 (Versatile Video
Coding), clause 8.5.6.3 (fractional sample interpolation process) and the AMBA APB
Protocol Specification, issue C (APB4).

Ports
-----

Every input but ``pred_ready`` and ``req_ready`` is registered at the port. Every output
comes from a register. All handshakes on ``clk`` are valid/ready: a transfer happens at a
rising edge of ``clk`` where both are high, a source holds its data stable while valid is
high and ready is low, and valid never waits for ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - main reset, active low, may be asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, may be asserted asynchronously
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - block command
   * - ``req_valid``, ``req_ready``, ``req_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - footprint request to the reference cache
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 240
     - clk
     - fill beat from the reference cache (no ready)
   * - ``pred_valid``, ``pred_ready``, ``pred_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - prediction beat to the weighted-prediction block
   * - ``bus_in``, ``bus_out``
     - in, out
     - 528
     - clk
     - loop-filter bus of the reconstruction block
   * - ``apb_*``
     - 
     - 
     - pclk
     - APB4 completer: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - clk, pclk
     - scan shift enable and 16 scan chains; ``scan_en`` must be 0 in functional mode

Block command
-------------

A command asks for the prediction of one block of one colour component from one
reference picture. Fields that the table does not list are reserved and must be zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``pos_x``
     - horizontal position of the block's top-left sample in the current picture, in
       samples of the component (chroma samples for Cb and Cr)
   * - 25:13
     - ``pos_y``
     - vertical position, likewise
   * - 28:26
     - ``log2_w``
     - block width is ``1 << log2_w``: 4 to 128 for luma, 2 to 64 for chroma
   * - 31:29
     - ``log2_h``
     - block height, likewise
   * - 49:32
     - ``mv_x``
     - motion vector, signed, in 1/16 luma sample for luma and in 1/32 chroma sample for
       chroma (``mvLX`` and ``mvCLX`` of H.266)
   * - 67:50
     - ``mv_y``
     - likewise
   * - 83:68
     - ``ratio_x``
     - horizontal scaling ratio, ``RefPicScale[ ][ ][0]`` of H.266, unsigned with 14
       fraction bits (16384 is 1.0), 2048 to 32768
   * - 99:84
     - ``ratio_y``
     - vertical scaling ratio, likewise
   * - 101:100
     - ``comp``
     - 0 luma, 1 Cb, 2 Cr; 3 is reserved
   * - 105:102
     - ``ref_id``
     - reference picture identifier, 0 to 15
   * - 106
     - ``flush``
     - drop every window row before this command reads the window
   * - 107
     - ``affine4x4``
     - the block is a 4 x 4 luma sub-block of an affine coding unit
   * - 108
     - ``hpel_if``
     - the alternative half-sample luma filter is selected (``hpelIfIdx`` of H.266)

The command and the scaling window offsets must keep every reference row that the
block reads within -32768 to 32767 and every reference sample within -49152 to 49151.
Other commands are illegal.

The decoder sets ``flush`` on the first command of each picture that it sends to this
instance, because an identifier can name a new picture in a reused buffer. The decoder
has six instances, so every instance sees its own first command of a picture with the
bit set. A flush takes effect once every older command has read the window.

Sample positions
~~~~~~~~~~~~~~~~

The block derives the reference position of every output sample as clause 8.5.6.3.1 of
H.266 does, with the scaling window offsets from the registers ``CUR_WIN`` and
``REF_WIN``. Written for one direction in the component's own samples, with ``pos``,
``mv`` and ``ratio`` from the command and ``cur_off`` and ``ref_off`` the left (or top)
scaling window offsets of the current and the reference picture:

.. list-table::
   :header-rows: 1

   * - Term
     - Luma
     - Chroma (4:2:0)
   * - ``S``
     - ``(((pos - 2*cur_off) << 4) + mv) * ratio``
     - ``(((pos - cur_off) << 5) + mv) * ratio + add``
   * - rounded base ``B``
     - ``Sign(S) * ((Abs(S) + 128) >> 8)``
     - ``Sign(S) * ((Abs(S) + 256) >> 9)``
   * - ``P(i)`` for output column or row ``i``
     - ``B + i*((ratio + 8) >> 4) + ((2*ref_off) << 10) + 32``
     - ``B + i*((ratio + 8) >> 4) + (ref_off << 10) + 16``
   * - integer position
     - ``P(i) >> 10``
     - ``P(i) >> 10``
   * - phase
     - ``(P(i) >> 6) & 15``
     - ``(P(i) >> 5) & 31``

For chroma, ``add`` is ``8 * (ratio - 16384)`` when the collocated flag of that
direction in ``CHROMA`` is 0, and 0 when it is 1. The position is computed once for the
whole block, so the block never rounds from a sub-block's own origin.

Filters
~~~~~~~

Each output sample is filtered horizontally and then vertically, as clause 8.5.6.3.2
(luma) and 8.5.6.3.3 (chroma) of H.266 describe for 10-bit video, with ``shift1`` = 2
and ``shift2`` = 6. The two-pass form is used for every phase, because with the regular
tables it gives the same result as the special cases for zero phases. The coefficient
table of each direction is chosen as H.266 chooses it:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Luma
     - Chroma
   * - ``ratio`` above 28672
     - 2x table (8 taps), or its 6-tap affine form for ``affine4x4`` on a 4 x 4 block
     - 2x table (4 taps)
   * - ``ratio`` above 20480
     - 1.5x table (8 taps), or its 6-tap affine form for ``affine4x4`` on a 4 x 4 block
     - 1.5x table (4 taps)
   * - ``affine4x4`` and a 4 x 4 luma block
     - affine 6-tap table
     - regular table
   * - ``hpel_if``, ``ratio`` exactly 16384 and phase 8
     - alternative half-sample filter
     - regular table
   * - otherwise
     - regular 16-phase table
     - regular 32-phase table

Each direction is chosen on its own ratio, so a block can take the 2x table in one
direction and the regular table in the other.

The reference sample at a position outside the reference picture is the nearest sample
inside it, as H.266 clamps the coordinates. The reference cache supplies those samples
(see the fill port), so the block never clamps.

Output samples
~~~~~~~~~~~~~~

A prediction sample is the H.266 intermediate sample (``predSamplesLX`` at 14-bit
precision) minus 8192, as a 16-bit two's complement number. The filters' overshoot takes
10-bit input to between -16880 and 33247, which does not fit 16 bits without the offset.
With it the range is -25072 to 25055.

Order of the prediction samples
-------------------------------

The block is cut into sub-blocks of at most 32 x 32 samples, taken in raster order
(left to right, then top to bottom). A sub-block is produced in vertical strips
``LANES`` columns wide (``LANES`` is the top-level parameter, 1, 2 or 4, default 2),
from left to right, and a sub-block narrower than ``LANES`` is one strip of its own
width. A strip is produced from its top row to its bottom
row, and within a row from left to right. Four consecutive samples in this order form
one beat: sample ``k`` of a beat is ``pred_data[16k+15:16k]``. A sub-block always holds
a whole number of beats. Blocks are answered in command order, with no gap or marker
between them, so the receiver counts beats (``w*h/4`` for each command).

Requests and fills
------------------

The block asks the reference cache for the reference samples that are not in its window
yet. A request names a run of up to four consecutive beats of one reference row. Beat
``b`` of a row holds the 24 reference samples ``24b`` to ``24b+23``.

.. list-table::
   :header-rows: 1

   * - ``req_data`` bits
     - Field
     - Meaning
   * - 15:0
     - ``row``
     - reference row, signed, in samples of the component
   * - 27:16
     - ``beat``
     - first beat, signed
   * - 29:28
     - ``count``
     - number of beats minus one
   * - 31:30
     - ``comp``
     - component
   * - 35:32
     - ``ref_id``
     - reference picture
   * - 63:36
     -
     - zero

The cache answers every request with ``count + 1`` fill beats, in request order and in
beat order, at any later cycles, one beat per cycle at most. A fill beat carries sample
``24b + k`` of the row in ``fill_data[10k+9:10k]``. Rows and samples outside the
reference picture, before it, after it, and in the rest of a partial last beat, are
filled with the nearest sample inside the picture. The block accepts a fill beat in
every cycle in which ``fill_valid`` is high, and it ignores ``fill_valid`` while ``rst_n``
is asserted and until the main reset has ended (see Resets). The cache must send no beat
that the block did not request.

The block requests only beats that it will read. A beat that is already in its window
or already requested is not requested again, except when it lies between two missing
beats of the same row, because a request is one run of beats. The cache then sends that
beat again, with the same samples. At most 32 requests are outstanding, from their
transfer until their last fill beat. The request rate is limited by ``req_ready`` and by
that number.

Configuration registers
-----------------------

The APB port is an APB4 completer with 32-bit registers at word addresses. ``pprot`` is
ignored. ``pstrb`` selects the bytes that a write changes. A read of an address that the
table does not list returns zero and completes without ``pslverr``, so that a debugger
can dump the whole 4 KB window. This includes every address whose two low bits are not
zero. A write to an address that the table does not list, or to ``STATUS``, completes
with ``pslverr`` high and changes nothing. Read data is zero where a field is not
listed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``ENABLE``: commands are accepted
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - [0] ``IDLE``: no accepted command is unfinished, and 1 while the main reset is
       in force; [1] ``MAIN_RESET``: the main
       reset is asserted or has not yet ended; [2] ``LOADING``: a configuration load to
       ``clk`` is in progress
   * - 0x008
     - ``CHROMA``
     - RW
     - 0x3
     - [0] horizontal and [1] vertical chroma collocated flag
       (``sps_chroma_horizontal_collocated_flag`` and
       ``sps_chroma_vertical_collocated_flag``)
   * - 0x00C
     - ``CUR_WIN``
     - RW
     - 0x0
     - [15:0] left and [31:16] top scaling window offset of the current picture, signed,
       in chroma samples (``pps_scaling_win_left_offset``, ``pps_scaling_win_top_offset``)
   * - 0x010
     - ``CNT_CONFLICT``
     - RW0
     - 0
     - filter reads replayed after a bank conflict with a fill
   * - 0x014
     - ``CNT_FILL_WAIT``
     - RW0
     - 0
     - cycles in which a filter read waited for a fill
   * - 0x018
     - ``CNT_REQ_STALL``
     - RW0
     - 0
     - cycles with ``req_valid`` high and ``req_ready`` low
   * - 0x01C
     - ``CNT_PRED_STALL``
     - RW0
     - 0
     - cycles with ``pred_valid`` high and ``pred_ready`` low
   * - 0x040 + 4i
     - ``REF_WIN[i]``, i = 0 to 15
     - RW
     - 0x0
     - [15:0] left and [31:16] top scaling window offset of reference picture ``i``,
       signed, in chroma samples

``STATUS`` is sampled in ``pclk`` from the ``clk`` domain, so it is at most four ``pclk``
and four ``clk`` cycles old.

The counters count in ``clk``, wrap at 2^32 and clear on the main reset. Access RW0
means that a read returns the count and a write sets the counter to zero. A read of a
counter takes a snapshot of all four in ``clk`` and returns the addressed one, so the
access takes several ``pclk`` cycles. A write to a counter goes through the same
handshake as a read and completes without ``pslverr``. The written data and ``pstrb``
are ignored, and the other three counters are not changed. The snapshot of a read and
the clear of a write each happen in exactly one ``clk`` cycle, which lies after the
first rising edge of ``pclk`` in the access phase and before ``pready`` rises. A counter
that is cleared in cycle *c* and read by a snapshot in cycle *s* returns the number of
its events in cycles *c* + 1 to *s* - 1, because the event of the clear's own cycle is
lost and the event of the snapshot's cycle is not yet counted. Here *c* and *s* are
cycles at the counter, and each event reaches its counter one cycle after it happens
(for the stall counters, one cycle after the port cycle). You can therefore clear
a counter, run a workload and read the counter without a main reset.

Release 1.1 answered a counter write and a read of an unlisted address with
``pslverr``. Software written for it that relies on either error must be changed
(*Release*, version 1.2).

Configuration writes
~~~~~~~~~~~~~~~~~~~~

The configuration (``CTRL``, ``CHROMA``, ``CUR_WIN`` and ``REF_WIN``) is copied into
``clk`` as a whole by a four-phase handshake. A write completes (``pready`` high) only
after ``clk`` has loaded the new configuration. Once the write's request has passed the
synchronizers into ``clk`` (at most one ``pclk`` and five ``clk`` cycles after the access
phase begins, or after a load already in progress, such as the reload that follows
either reset, has closed), ``cmd_ready`` is low until the load. A command accepted during the write
before ``cmd_ready`` has fallen uses the old configuration, and a command accepted after
``cmd_ready`` has risen again uses the new one. ``clk`` loads the configuration only
once every accepted command has derived all of its sample positions, so each command
uses the whole configuration that was in force when it was accepted, and a command that
is accepted after a write completes uses that write. A write can therefore take as long
as the commands ahead of it. Set ``ENABLE`` to 0 and wait for ``STATUS.IDLE`` if you want
the block empty.

Conflicts
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A fill beat and a filter read on one SRAM bank in one cycle
     - The fill is written. The read is held one cycle and replayed, and
       ``CNT_CONFLICT`` counts it. Fills are never delayed.
   * - A flush command and older commands still reading the window
     - The flush waits until every older command has read all of its rows, then drops
       every row. Commands behind it wait.
   * - A command and an older command that needs the same window row for another
     - The younger waits until the older has read the row. The older never waits for
       the younger.
   * - A counter read and the counting in ``clk``
     - The snapshot holds the four values of one ``clk`` cycle.
   * - A counter write and an event of that counter in the ``clk`` cycle of the clear
     - The counter is set to zero, and the event of that cycle is not counted.
   * - A counter read or write while ``STATUS.MAIN_RESET`` is 1
     - Completes at once with ``pslverr``. No counter changes.
   * - A read of an address that the table does not list
     - Returns zero and completes without ``pslverr``.
   * - A write to an address that the table does not list, or to ``STATUS``
     - Completes with ``pslverr``. Nothing changes.
   * - A command while ``ENABLE`` is 0, or in either reset, or while a configuration
       load is pending
     - ``cmd_ready`` stays low; the command waits at the port.
   * - A configuration write while commands are in the block
     - The write completes once every accepted command has derived its positions.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously to their
clocks. Each is synchronized in its own domain, and every register then resets
synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Discards every command, request, fill and partial block in the ``clk`` domain and
       clears the counters. ``req_valid``, ``pred_valid`` and ``cmd_ready`` fall within
       four cycles of the assertion, a command accepted before ``cmd_ready`` falls is
       discarded, and ``fill_valid`` is ignored. The APB
       registers keep their values. Reads and writes of counters complete at once
       with ``pslverr`` while ``STATUS.MAIN_RESET`` is 1, and other accesses proceed. A
       counter read that overlaps the start or the end of the reset returns either
       ``pslverr``, the value from before the reset, or 0. A counter write that
       overlaps the start or the end of the reset either completes with ``pslverr`` or
       clears its counter, and it changes no other counter. When the
       reset ends, the configuration is loaded into ``clk`` again without any software
       action, and only then can ``cmd_ready`` rise.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Returns the APB registers to their reset values. An access that ends within two
       ``pclk`` cycles of the assertion may still complete; after that ``pready`` stays
       low until the reset has ended. The counters are not reset, so a counter write
       that the reset cuts short, after its request has reached ``clk``, may already
       have cleared its counter, and it changes no other counter. Accepted commands
       finish with the configuration that they had.
       ``cmd_ready`` falls within 3 ``pclk`` cycles plus 4 ``clk`` cycles of the
       assertion. When
       the reset ends, the reset values are loaded into ``clk``, so ``ENABLE`` is 0 and
       ``cmd_ready`` stays low until software writes ``CTRL``.

You can stop ``pclk`` while no APB access is in progress. After a main reset,
``cmd_ready`` rises only once ``pclk`` runs, because the reload passes through it.

With both asserted together, the block behaves as after power-up: once both have ended
and the configuration is loaded, software must write the configuration and set
``ENABLE``.

The main reset concerns the neighbours too. ``rst_n`` also resets this instance's
request and return queues in the reference cache, because fill beats carry no tag, and
a beat that answered a request from before the reset would otherwise be written into
the rows of a new one. It also discards the partial block and clears the beat count
and the expected-block queue of this instance in the weighted-prediction block, because
the prediction port has no block marker and a receiver that still expects the rest of an
interrupted block would shift every later block. The first command after the reset then
starts a new block at both ends.

Scan
----

``scan_en`` high shifts the 16 chains: chains 0 to 14 on ``clk`` and chain 15 on
``pclk``, each from ``scan_in[i]`` to ``scan_out[i]``. In the RTL the chains do not
exist yet and ``scan_out`` is 0. ``scan_en`` must be 0 in functional mode.

Throughput
----------

A strip whose rows are in the row register file yields one of its rows per cycle at a
vertical scaling ratio up to 1, which is ``LANES`` samples per cycle for a strip
``LANES`` columns wide. A 16 x 16 luma block at ratio 1, alone in the block,
with every reference row already in the window and ``pred_ready`` held high, takes at
most 240 cycles from the acceptance of its command to the acceptance of its last
prediction beat, at 2 and at 4 lanes.

These two figures are the only ones promised. Small and vertically downscaled blocks
give fewer samples per cycle. Back to back at 2 lanes, with every row in the window and
both ready signals high, 4 x 4 luma blocks yield 0.73 samples per cycle and 16 x 16 luma
blocks at a vertical ratio of 2 (``ratio_x`` 16384) yield 0.84, counted from the first
beat to the last. 8 x 8 luma blocks yield 1.07 and 32 x 32 luma blocks 1.64. The run
record *Throughput* gives these figures at 4 lanes too, with the script that measures
them.

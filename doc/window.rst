Window manager
==============

The window manager (``rpr_window``) keeps a circular window of 128 reference rows by
four beats in eight single-port banks, requests the beats that the footprints need and
do not find, writes the fill beats, and issues one four-word row-segment read per cycle
for the horizontal filter. It is the only unit of the block whose control depends on
the order of events at three independent ports: footprints, fills and credits.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rpr_window``
     - unit top, event registers, ``idle``
   * - ``rpr_window_lookup``
     - footprint queue (2 entries), lookup pipeline K0 to K3, tag array, reservation
       table, beats-requested counter
   * - ``rpr_window_request``
     - request queue (32 entries), two-entry skid buffer, request port register, fill
       port register, fill matching, beats-written counter
   * - ``rpr_window_reader``
     - strip queue (4 entries), read sequencer, fill rule, bank arbitration, credits
   * - ``rpr_window_banks``
     - bank registers, eight ``rpr_sram_256x64``, segment alignment
   * - ``rpr_window_fifo``
     - the small queue used for footprints and strips

Window layout
-------------

Reference row ``y`` of component ``comp`` in picture ``ref_id`` lives in window row
``r = (y + 32*k) mod 128`` with ``k = (comp + 2*ref_id[0]) mod 4``. Beat ``b`` of that row
lives in slot ``b mod 4``, which is word columns ``4*(b mod 4)`` to ``4*(b mod 4) + 3``.
Word column ``c`` is in bank ``c mod 8`` at address ``{r, c[3]}``, with six samples in
bits 59:0. Bits 63:60 are written as zero.

Each window row has a tag in flip-flops:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - the tag names a row; cleared by reset and by a flush
   * - ``refid``, ``comp``
     - 4, 2
     - picture and component
   * - ``yhi``
     - 9
     - ``y[15:7]``
   * - ``b0``
     - 12, signed
     - first of the four beats that the slots may hold
   * - ``present``
     - 4
     - the slot's beat has been requested (its fill may still be on the way)
   * - ``seq``
     - 2
     - sequence number of the newest footprint that reads the row

Footprint lookup
----------------

Footprints are looked up one at a time in command order, one row per cycle, in a
four-stage pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - K0
     - read the tag of the next row (128:1) into K1
   * - K1
     - compare picture, component and ``yhi``, and subtract ``b0`` from the footprint's
       first beat and from its last beat minus 3
   * - K2
     - decide hit, move or replace, check that the row is free, compose the new tag and
       the request
   * - K3
     - write the tag, push the request, add its beats to the requested count, count the
       row as looked up
   
A footprint's beats ``f0`` to ``f1`` are in range when the tag matches and
``b0 <= f0`` and ``f1 <= b0 + 3``. The row then keeps its slots and only adds the beats
that are missing, so a row in range never waits. Otherwise the row is moved (the tag
matches) or replaced (it does not), and that is allowed only when the row is free. When
moved to the left the new first beat is ``f0``, when moved to the right it is
``f1 - 3``, and every slot whose beat lies in both ranges stays present. A replaced row
keeps nothing.

The missing beats of a row are requested as one run, from the first missing beat to the
last. A beat that is present between two missing ones is therefore requested again. Its
fill carries the same samples, so a footprint that reads it meanwhile still reads the
right data. The footprint then writes its own sequence number into the tag.

Reservation and release
~~~~~~~~~~~~~~~~~~~~~~~

A footprint enters the reservation table when its lookup starts and leaves it when the
last read of its last strip is issued. The table has four entries, and the sequence
number is the entry index, so at most four footprints are in the table. A row is held
when its tag is valid and its sequence number belongs to a footprint that is older than
the one under lookup:
``(seq - head) mod 4 < (lookup - head) mod 4``. A stale tag that carries the number of
the footprint under lookup is free, because the footprint that wrote it has finished.
A held row that is not in range holds K0 to K2 until the row is free.

Footprints finish in command order, and the newest reader of a row is in its tag, so a
row whose newest reader has finished is read by no reserved footprint. Every fill that an
older footprint requested has been written by then, because that footprint read it.

The next lookup starts in the cycle in which K3 writes the last row of the previous one,
so its first tag read sees that write. A flush footprint starts only when the
reservation table is empty, and then clears every valid bit in its start cycle.

The lookup also holds when the request queue has fewer than two free entries, one for
the row in K2 and one for the row in K3. The queue drains as fills return, which never
depends on the window.

Requests and fills
------------------

A request names the row, the first beat, the beat count minus one, the component and the
picture, in the ``req_data`` format of the interface specification. The request queue
keeps each request from its push in K3 until its last beat is written, with separate
pointers for sending and for fills.

The request port register drives ``req_valid`` and ``req_data``. It loads from the head
of a two-entry skid buffer whenever ``req_ready`` is high or the register is empty, and
``req_ready`` drives that load select directly. The skid buffer is refilled from the
queue only while its registered count is below two, so a one-cycle drop or rise of
``req_ready`` neither loses nor repeats a request.

Fill beats are taken into the fill port register in every cycle in which ``fill_valid``
is high, and ``fill_valid`` is ignored in reset. In the next cycle the beat is matched to
the oldest outstanding request, in order, and written into its row and slot through the
bank registers. The beats-written count rises in that cycle.

Reads
-----

Strips are read in order, row by row, and every strip belongs to the oldest footprint in
the reservation table. A read is issued when all of these hold:

- a strip is queued and its footprint has started its lookup,
- the fill rule holds,
- a credit is available (the count starts at ``SKID_DEPTH``, falls by one per read and
  rises by one per ``credit_return``),
- the read needs no bank that the registered fill beat writes in this cycle.

The fill rule holds when the footprint has finished its lookup and its ready flag is set,
or when every beat requested so far has been written and either the footprint has
finished its lookup or it is under lookup and has looked up the row to be read. The ready
flag of each table entry is registered in every cycle from the entry's watermark (the
requested count when its lookup ended) and the written count. It can lag by a cycle,
which only delays a read. The second form lets the first strip follow the lookup row by
row, and lets the next footprint's first read go out in the cycle after the last one,
before its ready flag is set.

A fill beat writes banks 0 to 3 or 4 to 7. A segment from word column ``wcol`` uses both
halves unless ``wcol mod 4`` is 0, so a read conflicts when that is so or when
``wcol[2]`` selects the half that the fill writes. The read is then held, replayed in the
next cycle, and ``ev_conflict`` pulses. ``ev_fill_wait`` pulses in each cycle in which a
strip is queued behind a started footprint, the fill rule does not hold and a requested
beat is still unwritten (the requested and written counts differ). A read that waits
only for the lookup to reach its row, with every requested beat written, is not
counted. Both events
and ``ev_req_stall`` are registered, so the counters see them one cycle late.

A footprint finishes at the issue of the last read of its last strip.

Bank channels and alignment
---------------------------

Each bank has its own address, write data, write enable and chip enable registers.
``ce`` is high only in a cycle with an access, so the banks that were not read are never
used. A read issued in cycle ``t`` is in the bank registers in ``t + 1``, the SRAM output
is rotated in ``t + 2`` (word ``i`` of the segment from bank ``(wcol + i) mod 8``) and
registered, and ``seg_valid``, ``seg_data`` and ``seg_lane`` are valid in ``t + 3``.

``idle`` is high when no footprint is queued, under lookup or reserved, no strip is
queued, no request is queued or outstanding, no fill beat is in the port register and no
read is in flight.

What the command unit must provide
----------------------------------

The footprint must cover every tap of every lane of every strip, in at most four beats.
A strip names the rows of its footprint (the same ``row0`` and ``nrows``). The window
takes footprints and strips on separate channels, so ``rpr_cmd`` must never hold back a
strip of one sub-block until a later footprint has been accepted, or the window can stall
behind a footprint that waits for rows of the older one.

Model checks
------------

Two Murphi models, run with ``make -f formal/model.mk model`` (rumur, about three
minutes on two threads), check the protocol at the smallest size at which
footprints collide: 4 window rows, 2 beat slots, 3 footprints of 2 rows, footprints of one
or two beats among beats 0 to 2, rows from 0 to 5, 2 pictures whose window rows are
offset by half the window, a reservation table of 2 and a sequence space of 2. Every
script of three footprints is a start state, with a flush allowed on the second and
third.

.. list-table::
   :header-rows: 1

   * - Model
     - Level
     - Checks
     - States
   * - ``window_msg.m``
     - messages: footprint lookup one row at a time, request send, fill beat, segment
       read, finish. A fill or read that the state does not expect is an error.
     - no row replaced while a reserved footprint reads it; every fill lands in a slot
       that still names its beat; every read returns the right picture, row and beat,
       written before the read; finishes in order; every footprint finishes from every
       state
     - 5.5 million
   * - ``window_pipe.m``
     - the lookup pipeline K0 to K3, reservation table with ready flags, request queue of
       2, fill port register, bank registers and SRAM, read sequencer with one credit,
       cycle by cycle with nondeterministic ``req_ready``, fill and credit inputs
     - the same, plus no fill and read on one bank in one cycle, fills matched in
       request order, and no state in which no input can make progress
     - 13.4 million

The pipeline model has only the stalls and bypasses above: the lookup hold on a held row
or a full request queue, the start of the next lookup in the cycle of the last tag write,
the conflict replay, and the fill rule's second form.

Findings
~~~~~~~~

Each finding below was a counterexample of a variant of the models, and each is now a
directed case of the unit test.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample
     - Rule taken
     - Unit test case
   * - The footprint under lookup counts its own sequence number as reserved
     - footprint 2 reuses the number of finished footprint 0 and waits for ever on a row
       that 0 tagged
     - only older footprints hold a row
     - ``stale_seq``
   * - A flush starts while an older footprint is reserved
     - the flush drops rows with requests outstanding
     - a flush waits for an empty table
     - ``flush`` (the bench also checks that no request is outstanding at the flush)
   * - Three reserved footprints with two sequence numbers
     - a row is replaced while a reserved footprint reads it
     - the table is no larger than the sequence space
     - ``resident4``, ``random`` (table full for hundreds of cycles)
   * - No replay on a bank conflict
     - a fill and a read meet on one bank
     - hold and replay the read
     - ``random`` (several hundred conflicts, every segment checked)
   * - The fill rule's row test is ``rows_done >= i``
     - a read of a row whose fill has not been written
     - ``rows_done > i``
     - ``luma16`` (the first strip follows the lookup)

One variant passed and was taken into the design: the next lookup may start in the cycle
in which the last row of the previous one is written, instead of one cycle later.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models use one component and fold the component offset into the picture offset.
Footprint arrival time is not modelled (every footprint is queued from the start), nor
are the footprint and strip queues. The message model gives each footprint one strip, and
the pipeline model two. The request port register and skid buffer are one cycle with a
nondeterministic ready, which is shorter than in the RTL, and the cache returns a beat at
the earliest in the cycle after the request is sent. The pipeline model keeps stale bank
contents when a row is replaced, so a read of a refetched beat of the same picture passes
even before its new fill. The message model drops them and is the stricter check of data.
The pipeline model checks deadlock through stuttering, not with a liveness property,
because liveness did not finish within five minutes at that size.

Unit test
---------

The testbench in ``tb/unit/window`` drives footprints and strips as ``rpr_cmd`` would,
models the reference cache and the row file's credits, and checks every tap sample of
every lane of every segment, and the lanes. Run it with ``make -C tb/unit/window test``
(add ``SEED=n`` for another seed), and lint the unit with ``make -C tb/unit/window lint``.

The cache returns every request's beats in order after a random latency of 4 to 40
cycles, with random gaps. The sample at column ``x`` of row ``y`` is a hash of picture
version, picture, component, ``y`` and ``x``, and a flush of a picture starts a new
version. ``req_ready`` drops for single cycles at random, credits return after 1 to 8
cycles, and the bench reports an error for any request that overlaps one still
outstanding.

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
   * - ``luma16``
     - luma 16 x 16 at ratio 1 (8 strips of 23 rows), from an empty window
   * - ``resident1``, ``resident4``
     - the same block once and four times, resident, with no ready drops and credits
       after 2 cycles
   * - ``luma32r2``
     - luma 32 x 32 at ratio 2 (16 strips of 70 rows)
   * - ``ycbcr``
     - Y, Cb and Cr of one coding unit
   * - ``adjacent``
     - two horizontally adjacent 32 x 16 blocks; the beats filled must equal the union of
       their footprints
   * - ``vertical``
     - three blocks that share 7 rows with the next
   * - ``two_refs``
     - pictures 4 and 6 (same window rows), then 4 again
   * - ``stale_seq``
     - a fifth footprint that replaces rows whose tag carries its own sequence number
   * - ``flush``
     - a block, the same block of a new picture behind a flush, and again
   * - ``random``
     - 60 blocks of 2 to 16 columns and rows at ratio 1 or 2, pictures 0 to 3, all
       components, on a few rows, with a flush on one in 20

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - 16 x 16 luma at ratio 1, resident: footprint accepted to last read issued
     - 188 cycles (184 reads)
   * - Reads per cycle, one resident block and four resident blocks back to back
     - 1.000 and 1.000
   * - Seeds 1 to 12
     - all pass
   * - A copy without the conflict replay, without the written-count test, or without the
       flush
     - each fails with sample mismatches

A quick synthesis of the unit in yosys (generic cells, SRAM and clock gate as black
boxes) gives about 22,500 cells, of which about 7,400 are flip-flops and 216 clock gates.
The tag array (128 rows of 34 bits) and the request queue (32 entries of 36 bits) are most
of the flip-flops.

Flutemouth-RPR integration notes
================================

Flutemouth-RPR (top module and LEF macro ``rpr``) is one of the six interpolator
instances of the decoder. It is a flat ASAP7 hard block of 224.370 x 149.580 um with
eight ``fakeram_256x64`` banks inside. Its data path runs on ``clk`` at 1.0 GHz and its
APB4 registers on ``pclk`` at 200 MHz, and the reconstruction block's 528-bit
loop-filter bus crosses it from west to east. The interface specification gives the
behaviour at the ports and registers. This note gives what you need to place, connect,
time, power and test the block in the chip.

This note goes with release 1.3 (release notes, *Version 1.3*), the second
engineering change on release 1.1's database. Its outline, pins, pin order, clock tree
and the place of every cell outside the changed logic are those of 1.1, so the pin,
floorplan, clock and power figures measured on 1.1 hold for it. Where a figure below
says "release 1.1", it comes from ``make signoff`` from an empty build folder at commit
3674df9 and ``make release`` at commit 05d2304 (run record *Release 1.1*, in
``runs/``). Where it says "release 1.3", it comes from ``make signoff`` at commit
cebad80, the last run of a chain started from an empty build folder, and
``make release`` at commit 0ba62a7 (run record *Engineering change strip_fill_wait
(release 1.3)*). The hand-off views of the release are built from 1.3's final
database. Figures of release 1.0 are kept where they explain a choice, and say so.

Pins
----

Signal pins sit on the die edges. The west and east edges carry only the loop-filter
bus, the north edge carries the prediction port, and every other signal pin is on the
south edge. Pins on the north and south edges are M5 shapes of 0.024 x 0.084 um.
Bus pins on M4 are 0.240 x 0.024 um and bus pins on M6 are 0.240 x 0.032 um. The
table gives pin centres along the edge, from the block's lower left corner, as
``flow/pin_map.tcl`` reported them in the pin map of the views written from
release 1.1's final database. Release 1.0's final database and the third pass's placed
database gave the same figures, and no stage after the floorplan moves a pin.

.. list-table:: Pin groups (release 1.1, final database)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
     - Pitch (um)
   * - ``bus_in``
     - west
     - M4 (413), M6 (115)
     - 528
     - y 3.084
     - y 146.460
     - at least 0.24
   * - ``clk``
     - south
     - M5
     - 1
     - x 4.908
     -
     -
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 7.884
     -
     -
   * - ``cmd_*``
     - south
     - M5
     - 130
     - x 7.980
     - x 56.460
     - 0.096
   * - ``fill_*``
     - south
     - M5
     - 241
     - x 94.956
     - x 117.996
     - 0.096
   * - ``req_*``
     - south
     - M5
     - 66
     - x 146.604
     - x 152.844
     - 0.096
   * - ``scan_out``, ``scan_en``, ``scan_in``
     - south
     - M5
     - 33
     - x 171.276
     - x 174.348
     - 0.096
   * - ``apb_*``
     - south
     - M5
     - 88
     - x 183.564
     - x 191.916
     - 0.096
   * - ``pclk``
     - south
     - M5
     - 1
     - x 216.396
     -
     -
   * - ``presetn``
     - south
     - M5
     - 1
     - x 219.468
     -
     -
   * - ``bus_out``
     - east
     - M4 (413), M6 (115)
     - 528
     - y 3.084
     - y 146.460
     - at least 0.24
   * - ``pred_*``
     - north
     - M5
     - 66
     - x 83.436
     - x 89.676
     - 0.096

The bus pins run over the full height of both edges. Bit ``i`` of ``bus_in`` and bit
``i`` of ``bus_out`` sit at the same height, so each bit runs straight across the
block. At the height of the bank row the banks block M1 to M4, so those bits are on
M6, placed between the block's M6 supply straps.

.. list-table:: Loop-filter bus pins (third pass, placed database; release 1.1 keeps them)
   :header-rows: 1

   * - Bits
     - Layer
     - Height (um)
   * - 224 to 0
     - M4
     - y 3.084 to 57.132
   * - 339 to 225
     - M6
     - y 57.424 to 101.008
   * - 527 to 340
     - M4
     - y 101.340 to 146.460

The release views contain the pin map of the final database (``rpr_pins.csv`` with
every pin's edge, layer and centre, and ``rpr_pins.rst`` with this summary). Take the
exact positions from there.

The LEF obstructs M1 to M7 over the whole outline, because the block's own signals
use every track there. You must not route across the block on those layers. M8 and M9
hold only the block's supply straps, which are its ``VDD`` and ``VSS`` pins (see
Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Mean arrival at the registers, SS / FF (release 1.1)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - 436 / 272 ps
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - 150 ps
     - 150 ps
     - 212 / 120 ps

The arrivals are the mean latency from the clock pin to the block's registers,
measured by the sign-off command with extracted parasitics in release 1.1. The
clock trees are inside the block, and the timing models carry them as minimum and
maximum clock tree paths.

``pclk`` is asynchronous to ``clk``, and you can derive it from any source at any
phase. The block never times the two clocks against each other, and every crossing
lies inside it (see the Clock-domain crossings document). No port path runs from one
clock to the other, so the chip needs no exception between them for this block.

The port budgets below are counted from the mean arrival, so the spread of the port
registers around it matters. The sign-off bar is 50 ps. The sign-off run of release
1.1 measured 41.3 ps on ``clk`` at SS, with none of the 1,542 port registers over
(the worst at ``u_vfilter/pred_data[0]``), and 9.5 ps on ``pclk`` (none of 85 over).
Release 1.3 measured 41.4 ps on ``clk``.
Release 1.0 had 35.6 ps on ``clk``.

Timing at the boundary
----------------------

The block's constraints set one external delay for each interface, in both
directions, counted from the mean clock arrival at the block's registers. The
functional mode (``rpr_func.sdc``) and the shift mode (``rpr_shift.sdc``) use the same
budgets except on the scan ports. Your launching and capturing registers must be
clocked at that arrival for the budget to hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, max (ps)
     - Shift, max (ps)
   * - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - ``clk``
     - 400
     - 400
   * - ``req_ready`` in, ``req_valid``, ``req_data`` out
     - ``clk``
     - 450
     - 450
   * - ``fill_valid``, ``fill_data`` in
     - ``clk``
     - 550
     - 550
   * - ``pred_ready`` in, ``pred_valid``, ``pred_data`` out
     - ``clk``
     - 400
     - 400
   * - ``bus_in`` in, ``bus_out`` out
     - ``clk``
     - 500
     - 500
   * - ``apb_*`` in and out
     - ``pclk``
     - 2500
     - 2500
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500
     - 2000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 2500
     - 2000

Outside these budgets the block assumes the following:

- The minimum external delay is 0 ps on every port, in both directions and both modes.
- A ``BUFx2_ASAP7_75t_L`` drives every input, the clock ports included. A weaker
  driver is outside the budget.
- Every output drives 10 fF. A larger load is outside the budget.
- ``rst_n`` and ``presetn`` start at the edge of their own clock and must reach their
  synchronizers within 1000 ps. They have no hold check, because they may be asserted
  asynchronously.
- ``scan_en`` is a static mode pin with no budget. It is 0 in functional mode and 1 in
  shift mode.

Pins without timing arcs are constant or unused. ``req_data[63:36]`` are reserved and
driven to 0, and ``cmd_data[127:109]`` and ``apb_pprot`` are not read.

Hold at FF
~~~~~~~~~~

Hold is checked at the FF corner (0.77 V, 0 C) with the 0 ps minimum delays above and
the hold uncertainty of each clock. Because the budgets start at the mean arrival, the
data at an input pin must stay stable after the edge at the block's clock pin for up
to about the block's insertion delay, 272 ps on ``clk`` at FF in release 1.1. You
must either clock the block's pin earlier than your own registers by that delay or
delay the data. The release models give the exact hold arc of every input.

Inside the block, the sign-off run of release 1.1 met hold at FF with +4.6 ps, from
``u_window/u_banks/w2_lane[17]`` to ``u_window/u_banks/seg_lane[17]``. The timing ECO
found nothing to change. The output hold slack at FF was +25.6 ps (``apb_pready``).
Release 1.3 met hold at FF with +5.3 ps, from ``u_window/u_banks/w2_lane[14]`` to
``u_window/u_banks/seg_lane[14]``, and SS hold with +22.1 ps. Release 1.0 met hold at
FF with +1.6 ps, and the second pass had missed it by 68.6 ps on 461 endpoints.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles

Both resets are active low and may be asserted at any time. Each passes a two-flop
synchronizer in its own domain, and the registers then reset on clock edges, so the
clock must run for the whole minimum length.

A reset of one domain alone is allowed, and the interface specification (section
Resets) gives its full effect. ``rst_n`` alone discards every command, request, fill
and partial block, keeps the APB registers, and reloads the configuration by itself
once it ends. ``fill_valid`` is ignored until the reset has ended. ``presetn`` alone
returns the APB registers to their reset values, so software must write the
configuration and ``CTRL.ENABLE`` again before commands are accepted. Commands that
were already accepted finish with the configuration that they had. The loop-filter bus
stages have no reset and keep passing the bus during either reset.

Loop-filter bus
---------------

The reconstruction block's loop-filter bus (512 sample bits and 16 control bits)
enters on ``bus_in`` on the west edge and leaves on ``bus_out`` on the east edge. It
passes through exactly two register stages on ``clk``, with no reset and no clock
gate, so ``bus_out`` in a cycle is ``bus_in`` of two cycles before. This latency is
fixed and the reconstruction block budgets it upstream. The first stage's registers
are placed 1 um inside the west edge and the second stage's 1 um inside the east
edge, each at its pin's height. The external delay is 500 ps on both sides.

The bus registers are on the ``clk`` scan chains, so ``bus_out`` carries scan data
while ``scan_en`` is 1.

Registers
---------

The APB window is 4 KB, of 32-bit registers at word addresses. The interface
specification (Configuration registers) gives every field. Release 1.2 changes the
counters and the unlisted addresses, as the table shows.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Release 1.1
     - Release 1.2
   * - 0x000
     - ``CTRL``
     - RW
     - same
     - same
   * - 0x004
     - ``STATUS``
     - RO, a write errors
     - same
     - same
   * - 0x008, 0x00C
     - ``CHROMA``, ``CUR_WIN``
     - RW
     - same
     - same
   * - 0x010 to 0x01C
     - ``CNT_CONFLICT``, ``CNT_FILL_WAIT``, ``CNT_REQ_STALL``, ``CNT_PRED_STALL``
     - RW0: a read returns the count, a write sets it to zero
     - a write completes with ``pslverr`` and changes nothing
     - a write clears the counter without ``pslverr``
   * - 0x040 to 0x07C
     - ``REF_WIN[0..15]``
     - RW
     - same
     - same
   * - any other address
     - none
     - a read returns zero, a write errors
     - a read completes with ``pslverr``
     - a read returns zero without ``pslverr``

A debugger can therefore dump the whole window of each instance in 1.2 and 1.3
without an error. In release 1.3 ``CNT_FILL_WAIT`` counts only cycles in which a
filter read waits for a requested beat that is not yet written, so a command whose
rows are all in the window adds nothing to it. A counter write takes as long as a counter read, several ``pclk`` cycles.

What the neighbours must do
---------------------------

The interface specification (sections Block command, Requests and fills, and Resets)
gives these duties in full. They lie outside the block, so the chip must provide them:

- The reference cache replicates the nearest picture sample for every row and sample
  outside the reference picture, because the block never clamps. It answers every
  request with exactly ``count + 1`` beats, in request order, and sends no beat that
  was not requested. The block keeps at most 32 requests outstanding, from their
  transfer until their last fill beat.
- The decoder sets the ``flush`` bit on the first command of each picture that it sends
  to each instance. Each of the six instances must see its own first command of a
  picture with the bit set.
- ``rst_n`` of an instance also clears that instance's request and return queues in the
  reference cache. Fill beats carry no tag, so a beat that answers a request from
  before the reset would otherwise be written into the rows of a new one.
- ``rst_n`` of an instance also makes the weighted-prediction block discard that
  instance's partial block and clear its beat count and expected-block queue. The
  prediction port has no block marker, and the receiver counts ``w*h/4`` beats for
  each command.

Power
-----

The block has one supply pair. Its ``VDD`` and ``VSS`` pins are the block's own straps
on M8 and M9, 1.6 um wide on a 10.8 um pitch. Your grid joins them on M8 and M9. Any
other metal that you put on those layers over the block must continue the block's
straps with the same net, width, pitch and offset.

.. list-table:: Supply pins (release 1.1, final database; release 1.0 and the third pass gave the same)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Direction and extent
     - First strap (um)
   * - ``VDD``
     - M8
     - 14
     - horizontal, x 1.08 to 223.29
     - y 5.48 to 7.08
   * - ``VDD``
     - M9
     - 21
     - vertical, y 1.071 to 148.509
     - x 5.48 to 7.08
   * - ``VSS``
     - M8
     - 14
     - horizontal, x 1.08 to 223.29
     - y 2.28 to 3.88
   * - ``VSS``
     - M9
     - 21
     - vertical, y 1.071 to 148.509
     - x 2.28 to 3.88

The specification limits static IR drop to 3% per rail, with 3 mW counted for each
SRAM bank, and the limit is shared between the block and the chip's grid because
their drops add. The sign-off run of release 1.1 fed each net at its 21 M9 straps and
took the power of the bench workload, 65.5 mW in all. Each bank was counted at its
Liberty power plus the 3 mW, about 5.9 mW per bank. The share below is taken against
the 0.70 V of the typical corner, at which the sign-off command takes the power.

.. list-table:: Static IR drop (release 1.1, record run)
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
     - Left to the chip's grid
   * - ``VDD``
     - 3.96 mV, at bank 1 (``u_window/u_banks/g_bank[1].u_sram/u_ram``)
     - 0.57%
     - 2.43%
   * - ``VSS``
     - 12.1 mV, at the clock delay buffer ``delaybuf_133_clk``
     - 1.73%
     - 1.27%

The drop from your supply down to the block's pins must stay within the last column.
Against the 0.63 V of the SS corner the same drops are 0.63% and 1.92%. The worst
``VSS`` drop lies at a delay buffer of the clock tree at (109.4, 59.9) um, just below
the bank row. Release 1.0 had 13.7 mV on ``VSS``. The banks' power rests on their
typical-only Liberty, so these figures are estimates.

Scan
----

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, with one
``scan_en`` for both domains. They shift at 100 MHz on both clocks in the shift mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - Output
   * - 0, 2, 5, 7, 10, 12
     - ``clk``
     - 934
     - true
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk``
     - 933
     - inverted
   * - 15
     - ``pclk``
     - 649
     - inverted

Every scan flip-flop inverts, so a chain whose length is odd returns its data
inverted. A full load takes 934 ``clk`` cycles and 649 ``pclk`` cycles. ``scan_en``
drives the scan enable of all 14,650 flip-flops and the test enable of all 386 clock
gates (384 from synthesis and two that placement cloned), and it must be 0 in
functional mode. The chains have no lock-up latches,
because no chain mixes the two clocks. After the clock tree is built, the ``clk``
chains are stitched again in order of clock arrival, each keeping its own flip-flops,
and links longer than 50 um get buffers.

The project's scan shift simulation passed through all 16 chains on release 1.1's
final netlist (14,650 flip-flops, 1,198 ``clk`` and 2,396 ``pclk`` shift cycles), and
again on release 1.3's. Only shift is constrained, and there is no capture mode and no
test pattern.

Hand-off views
--------------

You build the views of release 1.3 with ``make strip-fill-wait-views`` once its final
database exists. They are written to ``build/eco/strip_fill_wait/views/``
(``VIEW_OUT``). ``make views`` writes those of release 1.1's database to
``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rpr.gds``
     - layout with filler and tap cells, in which the banks are empty cells because
       the kit has no layout for them
   * - ``rpr.lef``
     - abstract with pins, M1 to M7 obstructions, ``VDD`` and ``VSS`` on M8 and M9
   * - ``rpr_ss.lib``
     - timing model, SS, 0.63 V, 100 C, functional mode
   * - ``rpr_ff.lib``
     - timing model, FF, 0.77 V, 0 C, functional mode
   * - ``rpr.v``, ``rpr_pg.v``
     - final netlist without filler and tap cells, and with every cell and its supply
       connections
   * - ``rpr_ss.spef``, ``rpr_ff.spef``
     - extracted parasitics for each corner
   * - ``rpr_func.sdc``, ``rpr_shift.sdc``
     - the constraints of each mode as plain SDC, written by ``write_sdc`` from the
       constraints as read on the final database at SS: port delays are numbers with a
       ``-reference_pin`` at a register clock pin, and every exception names its
       endpoints
   * - ``rpr_pins.csv``, ``rpr_pins.rst``
     - pin map
   * - ``rpr_manifest.tsv``
     - every file with its size, SHA-256 and the run that wrote it, with the commit and
       the input database

``make views`` ends with ``make views-check``, which fails unless every file is there,
the LEF reads back with the kit's technology LEF (signal pins on the outline, ``VDD``
and ``VSS`` on M8 and M9, obstructions on M1 to M7 only), and each Liberty file holds
the cell ``rpr`` with arcs from ``clk`` and ``pclk``. It reads each SDC file in OpenSTA
with ``rpr.v`` and the Liberty files alone, in an interpreter that knows only SDC
commands and object queries, so that a ``source``, a procedure or a variable fails it,
and it fails on any warning. It then times each mode on the database at SS, once with
the project's constraints and once with the written file, and fails unless the worst
setup and hold slack of every path group agree within 0.01 ps and the counts of timed,
unconstrained and ``set_max_delay`` endpoints are equal. The views take about 18
minutes. Each Liberty header names its
generator (``write_timing_model`` run by ``flow/views.tcl``), the input database with
its SHA-256, the SPEF and the commit.

The models are written with no driving cell on the clock ports, because
``write_timing_model`` would count the clock port's driver into every arc (about
20 ps on ``clk`` and 38 ps on ``pclk`` at SS on the second pass's database). The
models carry no derate, so you must apply the 5% OCV at the top. The setup and hold
arcs of the data inputs include the ``BUFx2_ASAP7_75t_L`` driver that the constraints
assume, so their hold is optimistic by that delay if you also time your own driver.

You can write early views from the clock tree database, for example with
``make build/views_early/rpr_ff.lib VIEW_INPUT=4_cts.odb VIEW_OUT=build/views_early``.
Their SPEF holds placement estimates and their clock latency is that of an unrouted
tree, so you must not balance the top's clock to them. Both release 1.3 runs built the
views from its final database and the views check passed. The SS and FF Liberty files
of release 1.3 are committed in ``views/strip_fill_wait/`` (commit 0ba62a7). For a top
built on an earlier release, those of release 1.2 are in ``views/counter_clear/``,
those of release 1.1 in ``views/``, and release 1.0's are at commit 0514c47.

Row file region check
---------------------

``scripts/check_region.tcl`` is handed over with the views. It measures, on a placed
or routed database, the region that holds the row file (``u_rowfile``) against the
specification's 12% of the core, checks that every row file cell lies inside it, and
checks that the vertical filter (``u_vfilter``) touches it. Run it with the project's
target or with OpenROAD directly::

   make region
   DB=build/flow/6_final.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_region.tcl

``make region`` reads ``build/flow/3_place.odb`` (``PLACED_DB``), and ``make signoff``
runs it on ``build/flow/6_final.odb``. The script takes its inputs from the
environment.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``DB``
     - ``build/flow/3_place.odb``
     - database to check
   * - ``FILE_INSTANCE``
     - ``u_rowfile``
     - instance whose cells must lie in the region
   * - ``NEIGHBOUR_INSTANCE``
     - ``u_vfilter``
     - instance that must touch the region
   * - ``MAX_PCT``
     - 12
     - largest share of the core area for the region
   * - ``TOUCH_UM``
     - 2.0
     - largest gap from the region to the nearest neighbour cell

The region is the one that holds most of the row file's cells. Every line that the
script prints starts with ``region:``. On release 1.1's final database it printed::

   region: reading build/flow/6_final.odb
   region: u_rowfile has 8278 cells, u_vfilter has 13963
   region: rowfile_fence area 3764.8 um2, core 32758.2 um2, 11.49% (limit 12%)
   region: 0 of 8278 row file cells outside the region
   region: 625 cells of other units inside the region
   region: nearest u_vfilter cell 0.00 um from the region (u_vfilter/rd_slot\[28\]$_DFF_P_), 80 within 2.0 um, 5 inside
   region: centre of the u_vfilter cells outside (42.16, 122.53) um, 94.09 um from the region
   region: PASS

A failed item prints a line with ``FAIL`` and its reason, and the last line is then
``region: FAIL``. The script fails when the region exceeds ``MAX_PCT``, when any row
file cell lies outside it or is unplaced, or when the nearest neighbour cell is more
than ``TOUCH_UM`` away. It stops at once with a failure when either instance has no
cells, when no region holds the row file, or when every neighbour cell lies inside the
region. The exit status is 0 on ``region: PASS`` and 1 on any failure, including a
database that cannot be read. The run record *Row file region check on the routed
database*, in ``runs/``, gives its runs on the second pass's routed database and on two
bad inputs that fail.

Known limits
------------

- Release 1.3 is signed off with thin margins: setup at SS +20.5 ps and hold at FF
  +5.3 ps, against the 4 to 6 ps by which hold inside a block can read worse in flat
  timing at the top. The worst output setup slack at SS is +165.9 ps (``scan_out[0]``,
  in the sign-off command's timing of ``make release`` at commit 0ba62a7) and no pin
  is over the 320 ps slew limit (worst 286.4 ps at SS).
- Two clock gates that placement cloned in the command unit have names with slashes
  that OpenROAD's SPEF writer does not escape, so the flow's own timing after
  extraction lacks the parasitics of their two output nets (0.13 and 0.20 fF). The
  hand-off SPEF and Liberty models have them, and the sign-off command's own
  extraction has every net.
- The banks have a typical-only Liberty. The constraints derate their cells by 10%,
  but both models take the typical bank timing, so every arc through a bank is an
  estimate.
- The kit has one set of extraction rules, so ``rpr_ss.spef`` and ``rpr_ff.spef`` hold
  the same parasitics.
- The models hold the functional mode only. You can time the shift mode with
  ``rpr_shift.sdc`` on the block's netlist. Note that OpenSTA 3.1.0 then disables the
  ``CLK`` to ``GCLK`` arc of every clock gate, because ``scan_en`` is 1, and leaves
  the flops behind the gates untimed (26,353 unconstrained endpoints on release 1.1's
  final database), so you must check how your STA tool treats the gates in that
  mode.
- The kit has no antenna rules, and the LEF carries no antenna figures.

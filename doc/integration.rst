Flutemouth-RPR integration notes
================================

Flutemouth-RPR (top module and LEF macro ``rpr``) is one of the six interpolator
instances of the decoder. It is a flat ASAP7 hard block of 224.370 x 149.580 um with
eight ``fakeram_256x64`` banks inside. Its data path runs on ``clk`` at 1.0 GHz and its
APB4 registers on ``pclk`` at 200 MHz, and the reconstruction block's 528-bit
loop-filter bus crosses it from west to east. The interface specification gives the
behaviour at the ports and registers. This note gives what you need to place, connect,
time, power and test the block in the chip.

This note goes with release 1.0 (release notes, *Version 1.0*). The block is not
signed off: every check of the sign-off command passed but slew, which is open (see
Known limits). Every measured figure below names the run that made it. The release
runs (run record *Release 1.0*, in ``runs/``) judged the fifth pass's routed database
after its timing ECO and gave the same figures as that pass's own sign-off run (run
record *Fifth pass, timing ECO*). Where a figure below says "fifth pass", it comes
from those runs, or from the same pass before its ECO where the ECO cannot have moved
it (the ECO only swaps 31 cells between threshold-voltage variants and keeps every
wire). The hand-off views of the release are built from that database.

Pins
----

Signal pins sit on the die edges. The west and east edges carry only the loop-filter
bus, the north edge carries the prediction port, and every other signal pin is on the
south edge. Pins on the north and south edges are M5 shapes of 0.024 x 0.084 um.
Bus pins on M4 are 0.240 x 0.024 um and bus pins on M6 are 0.240 x 0.032 um. The
table gives pin centres along the edge, from the block's lower left corner, as
``flow/pin_map.tcl`` reported them in the pin map of the views written from the
fifth pass's final database before its ECO. The third pass's placed database gave the
same figures, and no later stage moves a pin.

.. list-table:: Pin groups (fifth pass, final database)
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

.. list-table:: Loop-filter bus pins (third pass, placed database; the fifth pass keeps them)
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
     - Mean arrival at the registers, SS / FF (fifth pass)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - 418 / 264 ps
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - 150 ps
     - 150 ps
     - 208 / 118 ps

The arrivals are the mean latency from the clock pin to the block's registers,
measured by the sign-off command with extracted parasitics in the fifth pass. The
clock trees are inside the block, and the timing models carry them as minimum and
maximum clock tree paths.

``pclk`` is asynchronous to ``clk``, and you can derive it from any source at any
phase. The block never times the two clocks against each other, and every crossing
lies inside it (see the Clock-domain crossings document). No port path runs from one
clock to the other, so the chip needs no exception between them for this block.

The port budgets below are counted from the mean arrival, so the spread of the port
registers around it matters. The sign-off bar is 50 ps. The fifth pass's sign-off
run measured 35.6 ps on ``clk`` at SS, with none of the 1,546 port registers over
(the worst at ``u_window/u_request/skid_count[1]``), and 6.6 ps on ``pclk`` (none of
84 over). The second pass had 43.7 ps on ``clk``.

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
to about the block's insertion delay, 264 ps on ``clk`` at FF in the fifth pass. You
must either clock the block's pin earlier than your own registers by that delay or
delay the data. The release models give the exact hold arc of every input.

Inside the block, the fifth pass's sign-off run after its timing ECO met hold at FF
with +1.6 ps, at the scan input of ``u_hfilter/h1_sample[21]`` fed by the bus register
``u_bus_pipe/bus_out[291]``. Before the ECO it had missed by 0.5 ps at one endpoint
(bank 6 write data bit 49 into the bank), which the ECO repaired by moving that
register to a slower threshold voltage. The output hold slack at FF was +23.5 ps
(``apb_prdata[2]``). The second pass had missed hold at FF by 68.6 ps on 461
endpoints.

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

What the neighbours must do
---------------------------

The interface specification (sections Block command, Requests and fills, and Resets)
gives these duties in full. They lie outside the block, so the chip must provide them:

- The reference cache replicates the nearest picture sample for every row and sample
  outside the reference picture, because the block never clamps. It answers every
  request with exactly ``count + 1`` beats, in request order, and sends no beat that
  was not requested.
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

.. list-table:: Supply pins (fifth pass, final database; the third pass gave the same)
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
their drops add. The fifth pass's sign-off run fed each net at its 21 M9 straps and
took the power of the bench workload, 65.6 mW in all. Each bank was counted at its
Liberty power plus the 3 mW, about 5.9 mW per bank. The share below is taken against
the 0.70 V of the typical corner, at which the sign-off command takes the power.

.. list-table:: Static IR drop (fifth pass after the timing ECO, release sign-off run; the same before the ECO)
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
     - Left to the chip's grid
   * - ``VDD``
     - 4.43 mV, at the clock buffer ``clkbuf_2_1__f_u_hfilter/h1_clk``
     - 0.63%
     - 2.37%
   * - ``VSS``
     - 13.7 mV, at the clock buffer ``u_window/delaybuf_3_clk``
     - 1.96%
     - 1.04%

The drop from your supply down to the block's pins must stay within the last column.
Against the 0.63 V of the SS corner the same drops are 0.70% and 2.18%. The second
pass had 10.0 mV on ``VSS``. The fifth pass's worst ``VSS`` drop lies at a delay
buffer of the window's clock tree at (148.8, 57.8) um, just above the bank row. The banks'
power rests on their typical-only Liberty, so these figures are estimates. The
release runs gave the same drops (run record *Release 1.0*).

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
   * - 0 to 14
     - ``clk``
     - 950
     - true
   * - 15
     - ``pclk``
     - 649
     - inverted

Every scan flip-flop inverts, so chain 15, whose length is odd, returns its data
inverted. A full load takes 950 ``clk`` cycles and 649 ``pclk`` cycles. ``scan_en``
drives the scan enable of all 14,899 flip-flops and the test enable of all 384 clock
gates, and it must be 0 in functional mode. The chains have no lock-up latches,
because no chain mixes the two clocks. After the clock tree is built, the ``clk``
chains are stitched again in order of clock arrival, each keeping its own flip-flops,
and links longer than 50 um get buffers.

The project's scan shift simulation passed through all 16 chains on the fifth pass's
final netlist after its timing ECO (14,899 flip-flops, 1,214 ``clk`` and 2,428
``pclk`` shift cycles). Only shift is constrained, and there is no capture mode and no
test pattern.

Hand-off views
--------------

You build the views with ``make views`` once the final database exists. They are
written to ``build/flow/views/`` (``VIEW_OUT``).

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
     - the constraints of both modes
   * - ``rpr_pins.csv``, ``rpr_pins.rst``
     - pin map
   * - ``rpr_manifest.tsv``
     - every file with its size, SHA-256 and the run that wrote it, with the commit and
       the input database

``make views`` ends with ``make views-check``, which fails unless every file is there,
the LEF reads back with the kit's technology LEF (signal pins on the outline, ``VDD``
and ``VSS`` on M8 and M9, obstructions on M1 to M7 only), and each Liberty file holds
the cell ``rpr`` with arcs from ``clk`` and ``pclk``. Each Liberty header names its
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
tree, so you must not balance the top's clock to them. The views were written as
trials from the fifth pass's final database before and after its timing ECO, and
``make views-check`` passed on both (run records *Fifth pass* and *Fifth pass, timing
ECO*). The release runs built them again from the same database after the ECO, and
their SS and FF Liberty files were committed in ``views/`` at commit 0514c47 (run
record *Release 1.0*, with the manifest). They were taken out of the tree with the
flow's changes after release 1.0, because they describe its layout; take them from
that commit for a top built on release 1.0.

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
script prints starts with ``region:``. On the fifth pass's final database after its
timing ECO it printed (the same as before the ECO)::

   region: reading build/flow/6_final.odb
   region: u_rowfile has 8207 cells, u_vfilter has 15715
   region: rowfile_fence area 3767.0 um2, core 32758.2 um2, 11.50% (limit 12%)
   region: 0 of 8207 row file cells outside the region
   region: 515 cells of other units inside the region
   region: nearest u_vfilter cell 0.00 um from the region (u_vfilter/g_lane\[0\].lane_sample\[103\]$_DFF_P_), 133 within 2.0 um, 7 inside
   region: centre of the u_vfilter cells outside (73.30, 128.62) um, 66.67 um from the region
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

- The block is not signed off; release 1.0 was made with the sign-off command's
  verdict as it stands. The fifth pass's database after its timing ECO passed
  every check of the sign-off command but slew: setup at SS +5.6 ps, hold at FF
  +1.6 ps, DRC, LVS and routing clean, and its ``bus_out`` ports met their budget (the
  worst output setup slack at SS was +177 ps, at ``scan_out[2]``). 58 pins at SS, 46
  at TT and 76 at FF are over the 320 ps slew limit, worst 352.6 ps, on 15 long nets
  inside the block; none of the 97 pins that the flow lists over the limit is a port.
- The banks have a typical-only Liberty. The constraints derate their cells by 10%,
  but both models take the typical bank timing, so every arc through a bank is an
  estimate.
- The kit has one set of extraction rules, so ``rpr_ss.spef`` and ``rpr_ff.spef`` hold
  the same parasitics.
- The models hold the functional mode only. You can time the shift mode with
  ``rpr_shift.sdc`` on the block's netlist.
- The kit has no antenna rules, and the LEF carries no antenna figures.

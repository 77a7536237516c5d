Flutemouth-RPR integration notes
================================

Flutemouth-RPR (top module and LEF macro ``rpr``) is one of the six interpolator
instances of the decoder. It is a flat ASAP7 block of 224.370 x 149.580 um with eight
``fakeram_256x64`` banks inside. Its data path runs on ``clk`` at 1.0 GHz and its APB4
registers on ``pclk`` at 200 MHz, and a neighbour's 528-bit loop-filter bus crosses it
from west to east. The interface specification gives the behaviour at the ports and
registers, and this note gives what you need to place, connect, time and test the block
in the chip.

The block is not signed off yet. The physical figures below come from the second
pass, the last full run from synthesis to GDS, and they are marked "(second pass)".
The views were written from that pass's routed database to try the view scripts. The
release run will replace every such figure.

Pins
----

Signal pins sit on the die edges: on M5 on the north and south edges (0.024 um wide,
0.084 um deep) and on M4 on the west and east edges (0.024 um high, 0.240 um deep).
The views contain the exact pin map, generated from the final database by
``flow/pin_map.tcl``: ``rpr_pins.csv`` lists every pin with its edge, layer and
centre, and ``rpr_pins.rst`` holds the table below. Coordinates are pin centres along
the edge, from the block's lower left corner.

.. list-table:: Pin groups (second pass)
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
     - M4
     - 528
     - 60.348
     - 136.236
     - 0.144
   * - ``clk``
     - south
     - M5
     - 1
     - 4.908
     - 4.908
     -
   * - ``rst_n``
     - south
     - M5
     - 1
     - 7.884
     - 7.884
     -
   * - ``cmd_*``
     - south
     - M5
     - 130
     - 7.980
     - 56.460
     - 0.096
   * - ``fill_*``
     - south
     - M5
     - 241
     - 94.956
     - 117.996
     - 0.096
   * - ``req_*``
     - south
     - M5
     - 66
     - 146.604
     - 152.844
     - 0.096
   * - ``scan_out``
     - south
     - M5
     - 16
     - 171.276
     - 172.716
     - 0.096
   * - ``scan_en``
     - south
     - M5
     - 1
     - 172.812
     - 172.812
     -
   * - ``scan_in``
     - south
     - M5
     - 16
     - 172.908
     - 174.348
     - 0.096
   * - ``apb_*``
     - south
     - M5
     - 88
     - 183.564
     - 191.916
     - 0.096
   * - ``pclk``
     - south
     - M5
     - 1
     - 216.396
     - 216.396
     -
   * - ``presetn``
     - south
     - M5
     - 1
     - 219.468
     - 219.468
     -
   * - ``bus_out``
     - east
     - M4
     - 528
     - 60.348
     - 136.236
     - 0.144
   * - ``pred_*``
     - north
     - M5
     - 66
     - 83.436
     - 89.676
     - 0.096

The floorplan of the third pass moved the loop-filter bus pins. Bit ``i`` of
``bus_in`` and bit ``i`` of ``bus_out`` still sit at the same height, but the 528 bits
are spread from y = 3.08 to 146.50 um, on M6 at the bank row's height (115 bits) and on
M4 elsewhere (413 bits). Take their heights and layers from the pin map of the release
views, not from this table.

The LEF obstructs M1 to M7 over the whole outline, because the block's own signals use
every track there. You must not route across the block on those layers. M8 and M9 hold
only the block's supply straps, which are its ``VDD`` and ``VSS`` pins (see Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Mean arrival at the registers, SS / FF (second pass)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - 425 / 274 ps
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - 150 ps
     - 150 ps
     - 204 / 116 ps

``pclk`` is asynchronous to ``clk``, and you can derive it from any source at any phase.
The block never times the two clocks against each other, and every crossing lies
inside it (see the Clock-domain crossings document). No port path runs from one clock
to the other, so the chip needs no exception between them for this block.

The clock trees are inside the block. The arrival above is the mean latency from the
clock pin to the block's registers, taken by the sign-off command with extracted
parasitics. The port registers on ``clk`` lie within 43.7 ps of that mean at SS, and
those on ``pclk`` within 7.2 ps (second pass). The timing models carry the tree as
minimum and maximum clock tree paths, so a top that is timed with them sees the
latency without further work.

Timing at the boundary
----------------------

The block's constraints set the budgets below in both modes. Each delay is counted
from the mean arrival of the clock at the block's registers, not from the clock pin,
so the budget assumes that your launching and capturing registers are clocked at that
arrival.
The minimum delay is 0 ps for every port, in both directions.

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

The block assumes that a ``BUFx2_ASAP7_75t_L`` drives every input, the clock ports
included, and that every output drives 10 fF. A weaker driver or a larger load is
outside the budget. ``rst_n`` and ``presetn`` start at the edge of their own clock and
are bounded to 1000 ps up to their synchronizers, with no hold check, because they may
be asserted asynchronously. ``scan_en`` is held at 0 in functional mode and at 1 in
shift mode, so it has no budget.

The timing models give the same boundary as arcs from the clock pins. The table lists
the worst of each interface in the second pass's views, with outputs at 11.52 fF.
A negative setup means that data may arrive after the clock edge at the pin. The large
hold values come from the block's clock tree: at FF the data must stay stable for about
200 ps after the edge at the ``clk`` pin. You must therefore clock the block's pin
earlier than your own registers by about the block's insertion delay, or delay the
data.

.. list-table:: Model arcs (second pass)
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock to output, SS max (ps)
     - Clock to output, FF min (ps)
   * - ``cmd_*`` inputs, ``cmd_ready``
     - -56.7
     - 214.9
     - 678.2
     - 405.5
   * - ``req_ready``, ``req_valid``, ``req_data``
     - -67.8
     - 200.7
     - 658.3
     - 342.0
   * - ``fill_*``
     - -119.8
     - 212.2
     -
     -
   * - ``pred_ready``, ``pred_valid``, ``pred_data``
     - -47.4
     - 204.8
     - 660.3
     - 359.7
   * - ``bus_in``, ``bus_out``
     - -97.7
     - 215.8
     - 950.5
     - 361.5
   * - ``apb_*``
     - 569.9
     - -94.5
     - 845.5
     - 333.0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - -136.4
     - 230.4
     - 712.4
     - 335.1

The ``bus_out[357]`` arc of 950.5 ps is the output that missed its budget by 30.4 ps in
the second pass. The models carry no derate, because ``write_timing_model`` leaves the
SDC's derates out (a late derate of 1.5 moved a reported path from 420.9 to 601.2 ps
and left the model unchanged). You must apply the 5% OCV at the top. Setup and hold of
the data inputs include the delay of the ``BUFx2_ASAP7_75t_L`` that the SDC puts in
front of them, 4 to 10 ps at SS on most inputs and up to 30 ps on ``pred_ready``, so
their hold is optimistic by that much when you time your own driver as well.

Pins without arcs are constant or unused: ``req_data[63:36]`` are reserved and driven
to 0, ``cmd_data[127:109]`` and ``apb_pprot`` are not read, and ``scan_en`` is held at 0.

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
clock must run for the whole minimum length. The interface specification (Resets) gives
what each reset does alone. In short, ``rst_n`` alone keeps the APB registers and
reloads the configuration by itself once it ends, while ``presetn`` alone returns the
registers to their reset values, so software must write the configuration and
``CTRL.ENABLE`` again before commands are accepted. The loop-filter bus stages have no
reset and keep passing the bus during either reset.

What the neighbours must do
---------------------------

The chip's reset and its neighbours must follow the interface specification (Block
command, Requests and fills, Resets). These are the duties that lie outside the block:

- The decoder sets the ``flush`` bit on the first command of each picture that it sends
  to each instance. Each of the six instances must see its own first command of a
  picture with the bit set.
- The reference cache answers every request with exactly ``count + 1`` beats, in request
  order, and sends no beat that was not requested. It replicates the nearest picture
  sample for every position outside the picture, because the block never clamps.
- ``rst_n`` of an instance also clears that instance's request and return queues in the
  reference cache. Fill beats carry no tag, so a beat that answers a request from before
  the reset would be written into the rows of a new one.
- ``rst_n`` of an instance also makes the weighted-prediction block discard that
  instance's partial block and clear its beat count and expected-block queue. The
  prediction port has no block marker, and the receiver counts ``w*h/4`` beats for each
  command.

Loop-filter bus
---------------

The reconstruction block's loop-filter bus (512 sample bits and 16 control bits) enters
on ``bus_in`` on the west edge and leaves on ``bus_out`` on the east edge. It passes
through exactly two register stages on ``clk``, one at each edge, with no reset and no
clock gate, so ``bus_out`` in a cycle is ``bus_in`` of two cycles before. The
reconstruction block budgets these two cycles upstream. The external delay is 500 ps on
both sides.

The bus flip-flops are on scan chains 0, 1 and 14 (826, 20 and 210 of them), so
``bus_out`` carries scan data while ``scan_en`` is high.

Power
-----

The block has one supply pair. Its ``VDD`` and ``VSS`` pins are the block's own straps
on M8 and M9, 1.6 um wide on a 10.8 um pitch. Your grid joins them on M8 and M9. Any
other metal that you put on those layers over the block must continue the block's
straps with the same net, width, pitch and offset.

.. list-table:: Supply pins (second pass)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Direction
     - First strap (um)
   * - ``VDD``
     - M8
     - 14
     - horizontal, x 1.08 to 223.29
     - y 5.48
   * - ``VDD``
     - M9
     - 21
     - vertical, y 1.071 to 148.509
     - x 5.48
   * - ``VSS``
     - M8
     - 14
     - horizontal, x 1.08 to 223.29
     - y 2.28
   * - ``VSS``
     - M9
     - 21
     - vertical, y 1.071 to 148.509
     - x 2.28

The static IR drop limit of the specification is 3% per rail, with 3 mW for each bank,
and it is shared between the block and the chip's grid. The sign-off command fed each
net at its 21 M9 pin shapes and found, on the bench workload at 66.2 mW (second pass),
the drops below. It gives the share against the 0.70 V of the typical corner at which
it takes the workload's power.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
     - Left to the chip's grid
   * - ``VDD``
     - 3.95 mV, at bank 1
     - 0.56%
     - 2.44%
   * - ``VSS``
     - 10.0 mV, at the root buffer of the register tree
     - 1.43%
     - 1.57%

The drop from your bumps down to the block's pins must stay within the last column.
The banks' power rests on their Liberty and the specification's 3 mW each, so these
figures are estimates.

Scan
----

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. They shift at 100 MHz
on both clocks in the shift mode.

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
inverted. A full load takes 950 ``clk`` cycles and 649 ``pclk`` cycles. ``scan_en`` is
one pin for both domains. It drives the scan enable of all 14,899 flip-flops and the
test enable of all 384 clock gates, and it must be 0 in functional mode. The chains
have no lock-up latches, because no chain mixes the two clocks. Hold between
neighbouring flip-flops of a chain is the block's own concern, and the worst hold miss
at FF in the second pass (68.6 ps) lies on such a link. The project's scan shift
simulation passed through all 16 chains on the second pass's final netlist. Only shift
is constrained, and there is no capture mode and no test pattern.

Hand-off views
--------------

You build the views with ``make views`` once the final database exists. Each Liberty
model is written in an OpenROAD session of its own with only its corner loaded, and the
SS session also writes the LEF, the netlists, the constraints and the pin map. The
target then writes the manifest and runs ``make views-check``, which fails unless every
file is there, the LEF reads back with the kit's technology LEF (pins on the outline,
``VDD`` and ``VSS`` on M8 and M9, obstructions on M1 to M7 only), and each Liberty file
names its generator and holds the cell ``rpr`` with the pins ``clk`` and ``pclk`` and
arcs from both.

The views are written to ``build/flow/views/`` (``VIEW_OUT``). The sizes are those of
the second pass's views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size (second pass)
   * - ``rpr.gds``
     - layout with filler and tap cells, copied from the finishing stage; the banks are
       empty cells, because the kit has no layout for them
     - 191,166,392
   * - ``rpr.lef``
     - abstract: pins, M1 to M7 obstructions, ``VDD`` and ``VSS`` on M8 and M9
     - 258,666
   * - ``rpr_ss.lib``
     - timing model, library ``rpr_ss``, SS, 0.63 V, 100 C, functional mode
     - 1,287,008
   * - ``rpr_ff.lib``
     - timing model, library ``rpr_ff``, FF, 0.77 V, 0 C, functional mode
     - 1,284,313
   * - ``rpr.v``
     - final netlist without filler and tap cells
     - 19,551,857
   * - ``rpr_pg.v``
     - final netlist with every cell and its ``VDD`` and ``VSS`` connections
     - 51,030,002
   * - ``rpr_ss.spef``, ``rpr_ff.spef``
     - extracted parasitics for each corner
     - 206,971,835 each
   * - ``rpr_func.sdc``, ``rpr_shift.sdc``
     - the constraints of both modes as sign-off reads them
     - 6,319 and 6,192
   * - ``rpr_pins.csv``, ``rpr_pins.rst``
     - pin map
     - 70,477 and 1,778
   * - ``rpr_manifest.tsv``
     - every file above with its size, SHA-256 and the run that made it, the commit
       and the input database with its SHA-256
     -

Each Liberty file names its generator in its header: OpenROAD's ``write_timing_model``
run by ``flow/views.tcl``, the input database and its SHA-256, the SPEF and the commit.
The library's ``comment`` attribute names the generator too. The view scripts add no
date, so a second run on the same database gives the same files byte for byte, which
was seen on the SS session of the second pass. Only the manifest differs, because it
records when each run started.

The models are written from a run-time copy of the functional constraints in which
``set_driving_cell`` leaves out the clock ports, because ``write_timing_model`` counts
the clock port's driver into every arc (20.3 ps on ``clk`` and 37.6 ps on ``pclk`` at
SS, measured on the second pass's database). The SDC files themselves keep the driver
on every input. They source the sign-off command's ``sdc.tcl``, which measures the port
delays from the register clock pin nearest the mean arrival (``-reference_pin``).

You can write early views from the clock tree database, for example with
``make build/views_early/rpr_ff.lib VIEW_INPUT=4_cts.odb VIEW_OUT=build/views_early``.
Their SPEF then holds placement estimates and their clock latency is that of an
unrouted tree, so you must not balance the top's clock to them.

Known limits
------------

- The block is not signed off. The second pass's GDS carries router violations and
  shorts, and its timing misses setup at SS by 193.7 ps and hold at FF by 68.6 ps
  inside the block. The views of that pass serve only to start the top.
- The banks have a typical-only Liberty. The block's constraints derate them by 10%,
  but both models take the typical bank timing, and every arc through a bank is an
  estimate.
- The kit has one set of extraction rules, so ``rpr_ss.spef`` and ``rpr_ff.spef`` hold
  the same parasitics.
- The models hold the functional mode only. The shift mode is given by
  ``rpr_shift.sdc`` for timing the block's netlist.
- The kit has no antenna rules, and the LEF carries no antenna figures.

Flutemouth-RPR integration notes
================================

Flutemouth-RPR (top module ``rpr``) is one of the six interpolator instances of the
decoder. It is a flat ASAP7 block of 224.370 x 149.580 um with eight ``fakeram_256x64``
banks inside, one clock for its data path (``clk``, 1.0 GHz) and one for its APB4
registers (``pclk``, 200 MHz). This note gives what the chip around it must provide and
what it can rely on. The port behaviour is specified in the interface specification and
the floorplan in the plan. The block is not signed off, its RTL is not frozen, and the
physical figures below come from the first placement run (``runs/place_first.rst``).

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - External delay
   * - Command
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - south
     - ``clk``
     - 400 ps
   * - Footprint request
     - ``req_valid``, ``req_ready``, ``req_data[63:0]``
     - south
     - ``clk``
     - 450 ps
   * - Fill (no ready)
     - ``fill_valid``, ``fill_data[239:0]``
     - south
     - ``clk``
     - 550 ps
   * - Prediction
     - ``pred_valid``, ``pred_ready``, ``pred_data[63:0]``
     - north
     - ``clk``
     - 400 ps
   * - Loop-filter bus
     - ``bus_in[527:0]``, ``bus_out[527:0]``
     - west, east
     - ``clk``
     - 500 ps
   * - APB4 completer
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - south
     - ``pclk``
     - 2.5 ns
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - ``clk``, chain 15 on ``pclk``
     - see Scan
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south
     - 
     - see Clocks and resets

The south edge holds, from west to east, ``clk`` and ``rst_n``, the command, the fill
(under the bank row), the request, the scan ports, the APB port, then ``pclk`` and
``presetn``. The prediction pins lie in the west half of the north edge, over the output
stage. The exact spans are in the plan (Floorplan, Pins). Pins on the north and south
edges are on M5, and those on the west and east edges on M4.

Timing budgets at the boundary
------------------------------

Each external delay in the table applies to every port of its interface, inputs and
outputs, in functional mode. For an input it is the latest arrival after the clock edge
that your logic may use. For an output it is the time that your logic needs before the
next edge. The minimum delay is 0 in both directions. Delays are measured from the mean
arrival of the clock at the block's registers, not from the clock pin, so you must
balance your clock to that arrival. Until the clock tree is built the arrival is ideal,
and the block's insertion delay is not known yet.

The block times every input as driven by ``BUFx2_ASAP7_75t_L`` and every output into
10 fF. A weaker driver or a larger load is outside the budget.

Every input is registered at the port except ``req_ready`` and ``pred_ready``, which
each drive the load of their own port register through one select level. Every output
comes from a register through at most a buffer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.0 GHz in functional mode, 100 MHz in shift mode. The block assumes 30 ps of
       setup and 8 ps of hold uncertainty.
   * - ``pclk``
     - 200 MHz, asynchronous to ``clk``, 100 MHz in shift mode. The block assumes
       150 ps of setup and hold uncertainty.
   * - ``rst_n``
     - active low, may be asserted at any time, at least 8 ``clk`` cycles long
   * - ``presetn``
     - active low, may be asserted at any time, at least 4 ``pclk`` cycles long

Each reset is synchronized in its own domain by two flip-flops, and the registers then
reset on clock edges, so the clock must run for the whole minimum length. The resets
need no timing of their own at the boundary. What a reset of one domain alone does is
given in the interface specification (Resets). In short, ``rst_n`` alone keeps the APB
registers and reloads the configuration by itself, while ``presetn`` alone returns them
to their reset values, so software must write the configuration and ``CTRL.ENABLE``
again.

While ``rst_n`` is asserted, ``cmd_ready`` is low, ``req_valid`` and ``pred_valid`` fall
within four cycles, and ``fill_valid`` is ignored until the main reset has ended. The
bus stages have no reset, so the loop-filter bus keeps passing through the block during
either reset.

What the neighbours must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` of each instance must also reach its neighbours:

- The reference cache must reset this instance's request and return queues with it.
  Fill beats carry no tag, so a beat that answers a request from before the reset would
  be written into the rows of a new one.
- The weighted-prediction block must discard the partial block of this instance and
  clear its beat count and expected-block queue. The prediction port has no block
  marker, so a receiver that still expects the rest of an interrupted block would shift
  every later block.

The reference cache must answer every request with exactly ``count + 1`` beats, in
request order, and send no beat that was not requested. It replicates the nearest
picture sample for every position outside the picture, because the block never clamps.
The block takes a fill beat in every cycle in which ``fill_valid`` is high.

The decoder sets the ``flush`` bit on the first command of each picture that it sends to
each instance. Every one of the six instances must see its own first command of a
picture with the bit set, because a reference identifier can name a new picture in a
reused buffer.

Loop-filter bus crossing
------------------------

The reconstruction block's loop-filter bus (512 sample bits and 16 control bits) enters
on the west edge and leaves on the east edge. Bit ``i`` of ``bus_in`` and of ``bus_out``
is at y = 60.348 + 0.144 i um on M4, so each bit leaves at the height at which it
enters, from 60.348 to 136.236 um. The bus passes through exactly two register stages on
``clk``, one at each edge, with no reset and no clock gate. ``bus_out`` in a cycle is
``bus_in`` of two cycles before, and the block adds two cycles of latency that the
reconstruction block budgets upstream. The external delay is 500 ps on both sides.

The bus flip-flops are on scan chains 0, 1 and 14, so ``bus_out`` carries scan data
while ``scan_en`` is high.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M8 and M9. Both layers
carry 1.6 um straps at 1.6 um spacing on a 10.8 um pitch. Signals use M1 to M7, which
also carry the block's lower straps (M5 to M7) and the M5 straps over the banks. The
block is designed for 0.63 V at the SS corner.

The static IR drop limit of the block is 3% per rail, 18.9 mV at 0.63 V, counting 3 mW
for each bank. It is the block's own share. The drop of your grid down to the M8 and M9
pins adds to it. The drop has not been analysed yet.

Hand-off views
--------------

You build the hand-off views with ``make views`` once the final database
(``build/flow/6_final.odb``) exists. Each Liberty model is written in an OpenROAD session
of its own with only its corner loaded, and the SS session also writes the LEF, the
netlists, the SPEF and the SDC. The views are placed in ``build/flow/views/``. The target
fails unless every file below is there and not empty, and both Liberty files contain the
cell ``rpr`` with the pins ``clk`` and ``pclk``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - How it is made
   * - ``rpr.gds``
     - layout, with the banks as empty cells because the kit has no layout for them
     - 
     - ``make views`` copies ``6_final.gds`` of ``make finish``
   * - ``rpr.lef``
     - abstract with pins and obstructions
     - 
     - ``make views`` (``write_abstract_lef``)
   * - ``rpr_ss.lib``
     - timing model, library ``rpr_ss``, cell ``rpr``
     - SS, 0.63 V, 100 C
     - ``make views`` (``write_timing_model``)
   * - ``rpr_ff.lib``
     - timing model, library ``rpr_ff``, cell ``rpr``
     - FF, 0.77 V, 0 C
     - ``make views`` (``write_timing_model``)
   * - ``rpr.v``
     - final netlist without filler and tap cells
     - 
     - ``make views`` (``write_verilog``)
   * - ``rpr_pg.v``
     - final netlist with every cell and its ``VDD`` and ``VSS`` connections
     - 
     - ``make views`` (``write_verilog -include_pwr_gnd``)
   * - ``rpr.spef``
     - extracted parasitics
     - both, because the kit's extraction rules have one corner
     - ``make views`` copies ``6_final.spef`` of ``make finish``, or extracts its own if
       that file is missing or older than the database
   * - ``rpr_func.sdc``
     - functional constraints in plain SDC, in ps and fF
     - 
     - ``make views`` (``write_sdc``)

The Liberty models rest on the banks' typical-only Liberty, so every figure in them that
involves a bank path is an estimate. They carry no derate, because ``write_timing_model``
sets the SDC's derates aside. Neither the 5% OCV nor the banks' 10% is in them, so you
must apply your own at the top. Clock-to-output, setup and hold are counted from the
``clk`` and ``pclk`` pins with no driver in front of them. The models are written from a
run-time copy of the SDC without ``set_driving_cell``, because the driver of the clock
port would otherwise be counted into every arc. ``rpr_func.sdc`` keeps the
``BUFx2_ASAP7_75t_L`` drivers for timing the block alone, and it measures the port delays
from a named register clock pin (``-reference_pin``) as sign-off does.

The LEF obstructs every layer from M1 to M9 over the whole outline, because M1 to M7
carry the block's own signals everywhere. You must not route across the block. Your grid
joins the block's supply on the ``VDD`` and ``VSS`` pins, which are the block's own
straps on M8 and M9.

Only the functional mode is written out. The shift mode stays in
``constraints/rpr_shift.sdc``, which needs the sign-off command's port-budget helper.

No view has been written from a final database yet. The script has run on the placed
database and on the clock tree database, with placement estimates in place of the SPEF.
You can write such early views yourself, for example with ``make
build/views_early/rpr_ff.lib VIEW_INPUT=4_cts.odb VIEW_OUT=build/views_early``. Views of
the placed database have ideal clocks. Views of the clock tree database carry an
insertion delay on estimated wires, which routing will change. Either kind serves only
to start the top, and you must not balance the top's clock to it.

Scan
----

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
only ``clk`` flip-flops, 950 each, and chain 15 holds only the 649 ``pclk`` flip-flops,
so no chain crosses between clocks (chain listing of the first placement run). Each scan
flip-flop inverts, so chain 15, whose length is odd, returns its data inverted, and the
other chains return it true. A full load takes 950 ``clk`` cycles and 649 ``pclk``
cycles.

``scan_en`` is one pin for both domains. It drives the scan enable of all 14,899
flip-flops and the test enable of all 384 clock gates, so every register is clocked
while it is high. It must be 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - External delay
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - functional
     - ``clk``
     - 500 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - functional
     - ``pclk``
     - 2.5 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift, 10 ns on both clocks
     - ``clk``, ``pclk``
     - 2.0 ns

The project's scan shift simulation passed through all 16 chains on the first placement
database. Only shift is constrained. No capture mode and no test patterns exist.

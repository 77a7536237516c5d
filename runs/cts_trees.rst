Clock trees for clk and pclk
============================

``make -f flow/back.mk cts`` builds the trees on ``build/flow/3_place.odb``
(88,706 cells, 14,899 scan flops, 384 clock gates, eight banks). The stage
reads SS and FF as two corners, estimates clock wires as M5 (19 ohm/um
against the platform's 51), builds the trees with a BUFx16f root and
BUFx4, BUFx8 and BUFx12f below it, reads the SDC again with the tree built,
and repairs setup at SS and hold at both corners with the HB delay cells
freed for that step only. Skew and insertion are measured by
``flow/cts_skew.tcl`` on the registers that an input port reaches or that
drive an output port (1,539 on clk, 84 on pclk), against the sign-off bar of
5% of the period or 30 ps (50 ps on clk, 250 ps on pclk).

Banks
-----

The eight bank clock pins are taken off ``clk`` before the tree is built
and hung after it, each through its own BUFx4, on the net that clocks the
gate of its own address registers. The banks are then clocked one gate and
leaf stage ahead of those registers, which covers part of the model's
50 ps hold time without a macro tree of their own. On the global-route
parasitics::

   bank u_window/u_banks/g_bank[0].u_sram/u_ram/clk: ss 483.3 ps (address registers 501.9 ps), ff 302.3 ps (address registers 313.5 ps)
   bank u_window/u_banks/g_bank[7].u_sram/u_ram/clk: ss 453.4 ps (address registers 474.2 ps), ff 284.0 ps (address registers 296.2 ps)

Every bank leads its address registers by 19 to 29 ps at SS and 11 to 18 ps
at FF.

Hold margin
-----------

The first run repaired hold with a margin of 15 ps and clusters of 20 sinks
within 40 um. It inserted 11,404 HB4xp67 cells (+6.1% of area) and still
stopped short::

   [INFO RSZ-0046] Found 11958 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   4_cts ff hold: worst slack -114.2 ps, total negative slack -48366.7 ps

Most of the endpoints are scan links (QN to the next SI), whose FF
clock-to-output of about 25 ps barely covers the 8 ps uncertainty and the
hold time even with no skew, so a 15 ps margin put a cell on nearly every
link. The margin is now 5 ps, which covers the difference between the
block's and a flat top's hold that the kit's notes give, and the route stage
repairs hold again on routed parasitics with 3 ps.

Stretched leaf nets
-------------------

With the 5 ps margin hold closed, but global routing showed the clock-pin
slew of some small gated trees far over the limit::

   255 u_window/u_banks/seg_lane[11]$_DFF_P_/CLK net clknet_1_1__leaf_u_window\/u_banks\/seg_data_clk drv BUFx16f_ASAP7_75t_L dist 123.9
   176 u_hfilter/h1_sample[114]$_DFF_P_/CLK net clknet_leaf_24_u_hfilter\/h1_clk drv BUFx8_ASAP7_75t_L dist 77.9

The tree builder leaves some H-tree leaf nets with a register 80 to 125 um
from its driver. Smaller clusters (12 sinks within 25 um) did not change
these, nor did ``repair_clock_nets -max_wire_length 40``, which only moved
the long wire behind a new buffer. ``cts.tcl`` now gives each group of
registers that lie over 15 um from their driver and see over 30 ps of
slew their own BUFx4 beside them (51 buffers). A first version that used
``insert_buffer -load_pins`` inserted nothing (RSZ-3015, no loads), and one
that also split nets of buffer inputs moved the ungated trunk and pushed 111
port registers over the bar, so the split is done with odb and only on
register clock pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold cells clk / pclk / both
     - Port registers off the mean, SS / FF (ps)
     - Clock-pin slew (ps)
   * - margin 15, clusters 20 / 40 um
     - +1.2
     - -59.7 / -114.2
     - 11,404 (not finished)
     - all registers counted, scan_en not held
     - 112 (estimate)
   * - margin 5, clusters 12 / 25 um
     - +26.3
     - -5.8 / -6.5
     - 5,787 / 2,264 / 671
     - 39.8 / 40.3
     - 146 (estimate), 255 (global route)
   * - margin 5, far registers split
     - +6.6
     - -1.9 / -3.1
     - 5,797 / 2,264 / 671
     - 66.2 / 53.0, one register
     - 42 (estimate), 57 (global route)

In the last run the mean insertion delay of clk is 455 ps at SS and 283 ps
at FF (spread 391 to 521 and 245 to 336 ps), and of pclk 219 and 123 ps
(port registers within 5 ps of the mean). The hold cells are all
HB4xp67_ASAP7_75t_R but two BUFx2, 8,732 in all. The 671 counted as both
feed registers of both clocks. The 2,264 on pclk follow from its 150 ps hold
uncertainty, three or four cells on each APB input and each link of chain 15.
The stage takes 212 to 269 s on 8 threads.

Open: ``u_cmd/u_position_y/c1_ref_offset[0]``, the end of a scan chain and
so a port register, sits 125 um from its leaf driver. Its own buffer now
comes after that wire, and it arrives 56 ps after the mean at SS on the
global-route parasitics (44 ps at FF), over the 50 ps bar. Clock-pin slew
is measured at SS, which bounds the typical corner that sign-off judges; the
typical corner was not loaded.

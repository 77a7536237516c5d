Third pass
==========

This pass attacked the causes that the second pass's router markers and congestion map
pointed to: the packed row file fence, the padding of every cell, the loop-filter bus
packed over the north half of the die, and the hold cells on scan links. It started
from the same synthesized netlist (84,097 cells), with a new floorplan, placement and
clock tree stage, and reached global routing with no overflow and timing met. Placement
ran with eight threads except where noted, the clock tree and global route with eight.

Floorplan
---------

``flow/floorplan.tcl`` now fences the row file at 11.5% of the core (3,767 um2, from
(139.97, 100.98) to (219.24, 148.50) um), over the full height of the band north of the
banks, so that its long west side faces the vertical filter. A strip of 4 um stays free
at the east edge for the bus's second stage.

The bus pins now run over the full height of the west and east edges, bit ``i`` of
``bus_in`` and ``bus_out`` at the same height, from y = 3.08 to 146.50 um. Bits at the
height of the bank row take M6, because the banks block M1 to M4 there, and skip the M6
supply straps. The others take M4::

   Row file fence (139.97 100.98) to (219.24 148.50): 3767 um2, 11.5% of the core, 9199 cells
   Bus pins from y 3.080 to 146.500 um, M4 413 M6 115

Placement
---------

Four placement runs led to the placement that was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - Fence and pins as above, the 1,056 bus registers placed beside their pins and held
       through global placement, global placement at a density of 0.6 without padding,
       three sites of padding on each side of every fence cell in legalization
     - ``DPL-0017`` on ``u_rowfile/_15916_`` after 1,037 s. The padded fence cells lay
       in clusters beyond the legalizer's default reach of 27 um.
   * - 2
     - Legalizer reach over the whole fence
     - Legal, SS setup +55.6 ps with ideal clocks. The fence's cells sat in its west half
       at 55 to 65% per 10 um window and its east third was empty. The clock tree stage
       on it added 6,151 hold cells, and global routing overflowed (below).
   * - 3
     - A second global placement of the fence's cells alone, four sites of padding,
       straight after the main one (ten threads)
     - SS setup -0.7 ps. The fence was even at about 30% after the second global
       placement, but the legalizer, after the tie and repair steps, moved its cells by
       10 um on average and packed them along the fence's edges at up to 63%.
   * - 4
     - The same second global placement, moved to just before legalization
     - Kept. SS setup +55.6 ps, FF hold -58.7 ps (repaired by the tree stage), 87,521
       cells and 4,252 taps, 56% utilization. The legalizer moved cells by 0.2 um on
       average and added 3% to the wire length.

The cause of run 3's packing was found by trying the legalizer on the saved database:
legalizing that database directly gave the same packing, while a second global
placement of the fence immediately ahead of legalization in the same session gave an
even fence. The script therefore runs the two steps together.

Cell share of each 10 um window of the fence, placed database of run 4
(``flow/density_map.tcl``)::

      y \ x   140  150  160  170  180  190  200  210
      141.0    26   28   32   24   27   29   22    1
      131.0    27   27   27   27   28   26   28   17
      121.0    27   29   26   28   25   26   31   25
      111.0    26   27   27   26   27   28   27   25
      101.0    31   35   35   34   37   36   36   27
   density: densest window 37.0%

The second pass's fence, after its clock tree, for comparison::

      y \ x   147  157  167  177  187  197  207  217
      146.6    95   98   48   18   18   92   98   98
      136.6    89   69    9   25   12   35   93   99
      126.6    65   18    7   42   16    9   70   78
      116.6    93   85   22   21   15   73   98   99
   density: densest window 98.6%

Outside the fence no cell is padded. Over the whole core after the clock tree, the
densest windows are at the south edge under the window manager and the command unit
(70 to 81%), and the north-west corner beside the bus's first stage is almost empty.

Clock tree and scan links
-------------------------

``flow/scan_restitch.tcl`` stitches chains 0 to 14 again after the tree is built. Each
chain keeps its flops, and they follow in order of falling clock arrival at SS, each
step taking the nearest flop within 5 ps of the latest arrival left. Synchronizer first
stages stay ahead of their second stages, a flop with less than 50 ps of setup slack at
its output keeps its old successor, and links longer than 50 um get buffers. Chain 15
on ``pclk`` is left as it is. The clk links grew from 58,540 um to 69,776 um, and the
links on which the next flop is clocked more than 5 ps later fell from 1,730 to 42.

.. list-table:: Hold cells added by the clock tree stage
   :header-rows: 1

   * - Database
     - clk scan / data / other
     - pclk
     - both
     - Total
     - SS setup after (ps)
     - FF hold after (ps)
   * - run 2, chains as stitched before placement
     - 5,627 (not split)
     - 410
     - 114
     - 6,151
     - +3.8
     - -4.8
   * - run 4, chains stitched again
     - 372 / 1,683 / 657
     - 410
     - 114
     - 3,236
     - +1.1
     - -9.6

A trial on the second pass's placement, with the same procedure, gave 5,845 hold cells
before and 2,972 after, 3,198 and 382 of them on scan links. With the 2,415 cells of
the early pclk repair, the design holds 5,651 HB cells after the tree, against 8,261
hold cells in the second pass, and 94,438 cells in all. After the repair at global route
it holds 6,079 HB cells. The repair reported 18 inserted hold buffers, and where the
other 410 came from was not traced.

Global route
------------

On run 2's placement, global routing still overflowed after ten extra rounds, and the
router kept taking the row file's slot and skid clock nets off their non-default rule
to relieve the fence. It was stopped after about 30 minutes. A short diagnostic route
of the same database showed the same nets.

On run 4's placement, global routing had no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              666314        337835           50.70%             0 /  0 /  0
   M3              959234        342542           35.71%             0 /  0 /  0
   M4              738571        297608           40.30%             0 /  0 /  0
   M5              758326         98672           13.01%             0 /  0 /  0
   M6              544177        232957           42.81%             0 /  0 /  0
   M7              549924         21232            3.86%             0 /  0 /  0
   Total          4216546       1330846           31.56%             0 /  0 /  0

The repair at global route then ran in full, in the release path again: 31 buffers for
20 slew misses, 24 cells resized and 18 hold buffers. Pin access took 8.5 minutes and
the whole stage 1,344 s::

   5_groute ss setup: worst slack -122.3 ps, total negative slack -2317.1 ps
   5_groute_repaired ss setup: worst slack 6.5 ps, total negative slack 0.0 ps
   5_groute_repaired ss hold: worst slack 13.1 ps, total negative slack 0.0 ps
   5_groute_repaired ff hold: worst slack 2.8 ps, total negative slack 0.0 ps

The worst path before repair ran from ``u_window/u_request/fill_ptr[1]`` through a
buffer tree of 170 loads to the bank address registers, as in the first pass.

Port registers on ``clk`` lie up to 52.5 ps from the mean arrival at SS on the global
route estimates, 154 of them over the 50 ps bar. The farthest is
``u_bus_pipe/bus_out[522]``, in the second stage's column at the east edge, the point
of the die farthest from the clock pin. At the clock tree stage the worst was 29.3 ps.

The clock path of that register, read on the global route database, runs through the
free-running register tree, which the tree builder delays by a chain of nine
balancing buffers (about 185 ps), and then through a leaf buffer that takes 69 ps,
against about 40 ps for a leaf elsewhere, because its input wire from the parent
(13 leaves, 27.5 fF) runs along the edge::

        13   27.5   37.2   37.8  467.9 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        12    6.9   21.8   69.0  536.9 ^ clkbuf_leaf_44_clk_regs/Y (BUFx8_ASAP7_75t_L)
                  21.9    0.7  537.6 ^ u_bus_pipe/bus_out[522]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A trial on a copy of the global route database gave the 22 leaf buffers of port
registers more than 45 ps after the mean the next drive (BUFx12f). It made the spread
worse, 58.7 ps with 230 registers over, because the larger inputs slowed their
parents, so it was not kept. The figure that counts is the sign-off command's on the
extracted routing, which no run has measured for this layout yet. If it is over the
bar, the next step is to split the long leaf wires of the edge columns before hold
repair, so that the column's leaves sit as close to their parent as elsewhere.

Own checks on the placed database
---------------------------------

The floorplan and scan check passed on all 24 items, the region check passed (11.50%
of the core, no row file cell outside, the vertical filter abutting the fence), and
the SLVT share was 22.01% of 87,521 cells.

Detailed route
--------------

The detailed route started from the repaired global route database at twelve threads,
with up to 64 iterations. Pin access took 6 minutes. The 0th iteration took 65.6
minutes, peaked at 31.4 GB and left 38,647 violations, about as many as the first
pass's 39,507::

   [INFO DRT-0199]   Number of violations = 38647.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   2042      0    361      0    297      0     38      0      9      0      0
   Metal Spacing      235      0    870      0   2045      0   1057      0    200      0     38      0      2
   Recheck             31      0   5956      0   3802      0   1150      0    330      0     80      0     10
   Short                0      1   3676    148    802     32    766     69    180     28    276      7      1
   eolKeepOut           0      0  10368      0   1264      0   1267      0    141      0     54      0      0

Over half of them are on M2, led by end-of-line keep-outs (10,368), and M2 is also the
fullest layer at global route (50.7% of its tracks after the quarter that the
adjustment keeps free). The row file fence no longer stands out in the counts by
layer, but the router writes its marker file only at the end, so where the markers
lie was not read.

The route was still in its 1st iteration, at 20% after 20 minutes, when the session's
time ran out, and it was stopped there, so this pass has no routed database. A 1st
iteration at that rate takes about 100 minutes.

Global route with more of M2 kept free
--------------------------------------

Because M2 carried most of the markers, global routing of the same clock tree database
was tried again with more of M2 kept free for the detailed router, without the
stage's pin access step and without repair (three threads):

.. list-table::
   :header-rows: 1

   * - M2 kept free
     - Overflow
     - M2 demand (used share)
     - M4
     - M6
     - All layers
   * - 25% (the route above)
     - 0
     - 337,835 (50.7%)
     - 40.3%
     - 42.8%
     - 31.6%
   * - 40%
     - 0
     - 288,408 (55.6%)
     - 43.9%
     - 46.2%
     - 33.0%
   * - 50%
     - 0
     - 259,417 (58.7%)
     - 46.2%
     - 48.0%
     - 34.1%

Half of M2 kept free moves 23% of the M2 wiring to M3, M4 and M6 with no overflow.
``flow/routing_layers.tcl`` now keeps half of M2 free, which the second pass's padded
placement could not afford. Whether that lowers the detailed router's M2 markers has to
be seen in the next detailed route.

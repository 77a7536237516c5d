First placement with scan
=========================

The first runs of ``make -f flow/flow.mk place`` on the whole RTL took the
floorplan, power grid and scan stages as they stand and ended in two repairs
of the placement stage. The timing is at SS (0.63 V, 100 C) in functional
mode, with the scan flops, clock gates, 5% derates (10% on the banks, whose
Liberty is typical-only, so the bank paths are estimates) and the clock
uncertainty, and with ideal clocks.

Scan enable
-----------

In the first run, the functional SDC held ``scan_en`` at 0, so neither
``buffer_ports`` nor ``repair_design`` touched its net, which drives the SE pin
of all 14,899 scan flops::

   u_bus_pipe/west_stage[498]$_DFF_P_/SE  320.00 129807.98 -129487.98 (VIOLATED)

The flow now frees ``scan_en`` after it reads the SDC and gives it an input
delay of 500 ps on both clocks. The buffer tree is then built, and the shift
paths from each QN to the next SI are timed and can be repaired for hold.
The report is taken with ``scan_en`` held at 0 again. Sign-off holds it by
case analysis in each mode.

Constant nets
-------------

With the scan enable repaired, one tie net remained, with 590 loads in
``u_hfilter/g_mac[0].u_mac`` and a slew of 1,889 ps::

   u_hfilter/g_mac[0].u_mac/u_level1/_528_/A  320.00 1888.94 -1568.94 (VIOLATED)

``remove_buffers`` had joined the synthesis buffers behind each tie cell.
``repair_tie_fanout`` now follows global placement and inserted 2,698 TIELO
and 16 TIEHI cells. Its first run stopped with ``EST-0104 inconsistent
parasitics state``, so the parasitics are estimated again after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Slew, cap, fanout violators
     - Worst setup slack (ps)
     - TNS (ps)
   * - ``scan_en`` held at 0
     - SE pins of every flop, up to 129,808 ps
     - 93.3
     - 0
   * - ``scan_en`` free
     - 2,219 pins on tie nets, up to 1,889 ps
     - 93.9
     - 0
   * - ties repaired
     - 0
     - 93.9
     - 0

The placed block holds 88,698 cells, with taps, ties and buffers (LVT 31,039,
RVT 38,398, SLVT 19,261 or 21.7%), and reports 18,170 um2 of instances, 55% of
the core. The row file fence gets 230 repair cells that landed inside it.
Detailed placement moved cells by 0.2 um on average and 17.5 um at most.

The worst path runs in the window manager, from the fill pointer through the
request logic to a bank address register (stage W0)::

   Startpoint: u_window/u_request/fill_ptr[1]$_SDFFE_PP0P_
   Endpoint: u_window/u_banks/g_bank[7].addr[7]$_DFF_P_
       54   49.5   74.4   46.3  105.0 ^ place10532/Y (BUFx10_ASAP7_75t_L)
       51   45.7  125.2   97.4  202.4 ^ u_window/u_request/place10531/Y (BUFx5_ASAP7_75t_L)
       64   54.8  151.7  110.5  312.9 ^ u_window/u_request/place10530/Y (BUFx5_ASAP7_75t_L)
                               825.5   data arrival time
                                93.9   slack (MET)

The fill pointer fans out to 169 loads through three repair buffers, which
take 254 ps of the path.

The next worst are the other bank address registers (94 to 109 ps), the bus
outputs from the east stage (102 to 124 ps against a 470 ps window) and the
bank address clock gates (127 ps). No filter path is among the 20 worst.
``pclk`` keeps more than 2 ns of slack, and the crossings keep more than
730 ps against their 1000 ps bound.

Stage times on 8 threads: synthesis 134 s, floorplan 9 s, power grid 62 s,
scan 42 s, placement 250 s.

Early sign-off
--------------

``signoff run signoff/rpr.toml --early build/flow/3_place.odb --out
build/flow/signoff-early -j 8`` on this database::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  constrained  19 of 19 items passed, 61 s
         note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 61 s
   PASS  sdc          21 of 21 items passed, 62 s
   SIGNOFF PARTIAL rpr (not signed off): 5 passed

Not checked here: hold (left to the clock tree stage), the shift mode in the
flow's own timer, which leaves every register behind a clock gate with SE at 1
untimed, and static IR drop, which needs the placed power of a later stage.

First synthesis of the whole RTL
================================

The first synthesis of the assembled RTL (LANES = 2) fixed the outline. It ran
through ``make -f flow/flow.mk synth`` in 134 s, with the slang front end, the
hierarchy kept, ``CORNER = WC``, LVT, RVT and SLVT, an empty adder map and
``-noabc``.

::

   84105 1.69E+04 rpr
   Chip area for top module '\rpr': 16923.742540

The floorplan stage counts the cells by unit from the same netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_window`` (with the bank wrappers)
     - 27,382
     - 3,880.2
   * - ``u_vfilter``
     - 15,590
     - 2,090.9
   * - ``u_hfilter``
     - 13,881
     - 1,903.3
   * - ``u_cmd``
     - 10,646
     - 1,424.2
   * - ``u_rowfile``
     - 9,199
     - 1,039.9
   * - ``u_cfg_shadow``
     - 2,652
     - 361.8
   * - ``u_apb_regs``
     - 2,606
     - 362.4
   * - ``u_bus_pipe``
     - 2,112
     - 354.1
   * - reset synchronizers and top level
     - 29
     - 3.2
   * - total, without the eight banks
     - 84,097
     - 11,420.0

The count is 2.1 times the plan's first estimate of 40,000, and the window
manager alone is 2.3 times its estimate. The banks add 5,617.9 um2.

Outline
-------

At 52% utilization the cells and banks need a core of 32,765 um2. With the core
1.08 um inside a 3:2 die, on whole rows and sites, the floorplan stage printed::

   52% utilization asks for a core of 32765 um2: die 224.370 x 149.580 um, core 222.210 x 147.420 um
   Core 32758.2 um2, utilization 52.0%

This outline is now fixed in the synthesis settings (``DIE_AREA``,
``CORE_AREA``). The bank row, 173.76 um wide, sits at x 25.305 um and y
58.320 um, because the units below it hold 54% of the logic area.

Delay cells
-----------

A dry run of the scripts on an earlier RTL, with a stand-in window manager,
had freed the HB delay cells in ``DONT_USE_CELLS``. ABC then used them as plain
buffers (1,958 HB cells in the netlist), and ``buffer_ports`` put
``HB3xp67`` on every input, 60 ps each. The platform's ``*xp*`` bar was
restored, so synthesis and placement never use them, and hold repair must free
them with ``unset_dont_use``.

Checks on the netlist
---------------------

Keeping every module, however small, stops constants at module boundaries.
After placement removed the synthesis buffers, 2,698 tie cells were needed,
mostly on carry-save inputs of ``rpr_mac8_level`` in both filters, and 115
flip-flops hold a constant. Two trial syntheses measured what that costs:

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2, with banks)
   * - as committed
     - 84,105
     - 16,924
   * - ``SYNTH_OPT_HIER = 1``
     - 82,627
     - 16,552
   * - ``SYNTH_MINIMUM_KEEP_SIZE = 2000``
     - 81,220
     - 16,402

Neither gains more than 3.4%, so the settings stay as committed, and the size
lies in the RTL itself.

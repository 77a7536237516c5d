Row file fence after repair
===========================

The region check (``make region``) failed on the first placed database::

   region: rowfile_fence area 2310.6 um2, core 32758.2 um2, 7.05% (limit 12%)
   region: 40 of 8209 row file cells outside the region
   region: FAIL row file cells outside the region

The 40 cells were buffers that ``repair_design`` put on the row file's own nets
(``u_rowfile/place10174`` and so on). New cells join no group, and the placement
stage only added to the fence those that happened to land inside it. A second
run also left three ``TIELOx1`` cells of the row file outside, because the join
loop took only cells of class CORE and tie cells are CORE_TIELOW.

The placement stage now adds every ungrouped cell whose name lies under
``u_rowfile/``, ties included, to the fence group before legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells outside the fence
     - Region share of the core
     - Worst setup slack (ps)
   * - first placement
     - 40
     - 7.05%
     - 93.9
   * - buffers joined
     - 3 (tie cells)
     - 7.05%
     - 93.9
   * - buffers and ties joined
     - 0
     - 7.05%
     - 93.9

The last run gives ``region: PASS``, with 349 vertical filter cells within
2 um of the fence. The clock tree and routing stages that followed at the time
of this record started from the first placement, so the routed database still
has the 40 cells outside the fence until the back end is run again.

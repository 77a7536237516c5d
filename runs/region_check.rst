Row file region check on the routed database
============================================

``scripts/check_region.tcl`` is handed over with the views, so it was run on the
routed database as well as on the placed one. The database was a copy of the second
pass's final database (``6_final.odb``, SHA-256 ``73646246...d259fc``), checked with
the command of ``make region`` and ``DB`` pointing at the copy::

   DB=6_final.odb openroad -exit -no_init -no_splash -threads 2 scripts/check_region.tcl

The script now also reports how far the vertical filter lies from the region: the gap
from the region to the nearest ``u_vfilter`` cell outside it, the gap to the centre of
those cells, and how many cells of other units sit inside the region. It fails when
the nearest cell is more than ``TOUCH_UM`` (2 um) away, as the count of cells within
2 um did before.

Routed database
---------------

::

   region: u_rowfile has 8221 cells, u_vfilter has 15675
   region: rowfile_fence area 2310.6 um2, core 32758.2 um2, 7.05% (limit 12%)
   region: 0 of 8221 row file cells outside the region
   region: 630 cells of other units inside the region
   region: nearest u_vfilter cell 0.00 um from the region (u_vfilter/_2231_), 360 within 2.0 um, 14 inside
   region: centre of the u_vfilter cells outside (98.88, 126.79) um, 47.95 um from the region
   region: PASS

The nearest vertical filter cell abuts the fence's south edge at x = 204 um, and the
centre of the vertical filter lies 48 um west of the fence. The row file has one cell
more than on the placed database of the same pass (8,220), and it lies inside the
fence too.

The fence is an exclusive region, yet 630 cells of other units lie inside it on the
routed database. Most of them belong to no unit (302 hold cells, clock tree buffers and
dummy loads, repair buffers), and about 50 belong to the two filters. On the placed
database there are 80. They do not break the specification's
rule, which bounds only where the row file's cells are, but they add to the density
of the fence, where the second pass's router left most of its markers.

Bad inputs
----------

A copy of the same database was written with five ``u_rowfile`` buffers
(``u_rowfile/place11989`` and four more) moved to x = 20 um in the south-west of the
core, far outside the fence. The check failed on them::

   region: 5 of 8221 row file cells outside the region
   region: FAIL row file cells outside the region
   ...
   region: FAIL

To see the distance test fail, the routed database was checked with
``NEIGHBOUR_INSTANCE=u_cmd``, whose cells lie in the south-west::

   region: nearest u_cmd cell 82.08 um from the region (u_cmd/_5482_), 0 within 2.0 um, 0 inside
   region: centre of the u_cmd cells outside (50.58, 26.84) um, 131.63 um from the region
   region: FAIL region does not touch u_cmd
   region: FAIL

.. list-table::
   :header-rows: 1

   * - Database
     - Cells outside
     - Region share
     - Nearest neighbour cell (um)
     - Exit status
   * - second pass, placed
     - 0 of 8,220
     - 7.05%
     - 0.00 (``u_vfilter``)
     - 0, PASS
   * - second pass, routed
     - 0 of 8,221
     - 7.05%
     - 0.00 (``u_vfilter``)
     - 0, PASS
   * - second pass, routed, five row file cells moved
     - 5 of 8,221
     - 7.05%
     - 0.00 (``u_vfilter``)
     - 1, FAIL
   * - second pass, routed, ``u_cmd`` as the neighbour
     - 0 of 8,221
     - 7.05%
     - 82.08 (``u_cmd``)
     - 1, FAIL

Each run took 4 to 15 s.

What was not checked
--------------------

``make signoff`` runs the region step with ``PLACED_DB``, so in the second pass it
judged the placed database (``region: 0 of 8220 row file cells outside the region``),
not the final one. The routed result above was run by hand. The fence of the next
floorplan has not been checked, because no database has been built with it.

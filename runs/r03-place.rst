r03: floorplan and global placement of the full design
======================================================

The flow was run from synthesis to global placement at ``OQ_DEPTH`` 1 on the RTL of commit
203828a (the stage stamps hold the hash of every RTL file, and they match that commit), with
8 threads, then the scan chains were stitched. Figures are from
``build/flow/logs/5_place.log``, with estimated parasitics, ideal clocks, the 5% derates
(10% on the typical-only macro views) and the specification's uncertainties at SS::

   Design area 16653 um^2 48% utilization.
   place: clk_core WNS 41.1 ps, TNS 0.0 ps
   place: clk_ctl WNS 371.8 ps, TNS 0.0 ps
   place: clk_lnk0 WNS 179.8 ps, TNS 0.0 ps
   stitch: 16 chains, longest 1038 flops

The die is 266.436 x 134.730 um (35,897 um2) and the core 263.74 x 132.03 um, sized from
11,503 um2 of cells (with scan flops) and 4,494 um2 of macros at 46%. It is larger than the
first estimate of 236 x 118 um because the cell area is about 40% above the estimate (run
r01).

Three placements decided the RTL and flow settings:

.. list-table::
   :header-rows: 1

   * - RTL
     - clk_core WNS
     - clk_core TNS
     - link clocks, worst WNS
     - cause or change
   * - 8d22323, ``OQ_DEPTH`` 2
     - -42.6 ps
     - -2,014 ps
     - +149 ps
     - the allocator loop started with the waiting compare (granted count against
       committed count) and ended in the pool arithmetic
   * - 96d83f4, ``OQ_DEPTH`` 1
     - +14.5 ps
     - 0
     - +199 ps
     - waiting flags, pointer masks and busy flags registered
   * - 203828a, ``OQ_DEPTH`` 1
     - +41.1 ps
     - 0
     - +178 ps
     - pools register "covers k flits" flags, so the loop ends in a 6:1 choice

In the first run, ``repair_design`` stalled for over ten minutes on one net while it could
choose from every flavour in the PDK. Restricting repair to LVT cells brought it to about a
minute. The buffers that repair added had no supply connection. The bad-input demonstration
of the CI checks found this, and ``place.tcl`` now connects them.

A trial global route of an earlier placement ended with no overflow after four extra
iterations, with M2 at 54% and M7 at 2% usage. The picture below is the stitched placement.

.. image:: pictures/placed.png

Hold (no clock tree yet), the FF corner, and the DRC and drop of the power grid were not
checked in this run. ``scan_en`` drives about 14,600 pins with no buffer tree yet.

r05: global route and repair of the clock-tree database
=======================================================

``flow/route.tcl`` of commit 90ba94e was run on the clock-tree database of r04 (RTL 203828a)
with 6 threads, in a separate build folder. Global routing used M2 to M7 for signals and M4
to M7 for clocks, with layer adjustments of 0.45, 0.35 and 0.25 on M2, M3 and M4 and 0.15
above. A trial with a flat 25% had filled M2 and M3 to 80 to 100% in the logic bands while M5
and M7 stayed under 20% and 2%, so more is held back on the pin-access layers to push long
wires up.

::

   Total          4627961       1260370           27.23%             0 /  0 /  0
   route: global route overflow 0
   grt: clk_core setup WNS   -31.8 ps, TNS    -488.2 ps,    48 failing at SS, hold 4.0 ps at FF
   repaired: clk_core setup WNS     0.0 ps, TNS       0.0 ps,     0 failing at SS, hold 10.0 ps at FF
   route: SLVT 0.8% of cells
   route: overflow after repair 0

.. list-table::
   :header-rows: 1

   * - point
     - clk_core setup WNS (SS)
     - TNS
     - worst hold (FF)
     - overflow
     - area
   * - after the clock tree, placement estimate (r04)
     - +10.9 ps
     - 0
     - +3.9 ps
     - ``-``
     - 50%
   * - global route, before repair
     - -31.8 ps
     - -488.2 ps (48 endpoints)
     - +0.3 ps
     - 0
     - 17,339 um2
   * - after repair on global-route parasitics
     - +0.1 ps
     - 0
     - +10.0 ps
     - 0
     - 17,358 um2, 50%

The link clocks and clk_ctl had no setup failure at either point. Routed wires cost clk_core
about 42 ps against the placement estimate. Repair recovered it with a few resized cells and
buffers, with SLVT at 0.8% of cells.

When this was written, detailed routing (started on this database), antennas, extraction and
the sign-off command on a routed database had not been run.

r08: global and detailed route of the a383015 clock-tree database
==================================================================

``make route`` was run at commit a383015 on the clock-tree database of r07 (RTL 203828a),
with the routing stage pinned at 10 threads and nothing else routing beside it.

Global route
------------

Global routing used the layer adjustments of r05 and ended without overflow. Repair on the
global-route parasitics then met setup at SS and hold at FF::

   Total          4628578       1356673           29.31%             0 /  0 /  0
   route: global route overflow 0
   grt: clk_core setup WNS   -19.1 ps, TNS     -91.3 ps,    14 failing at SS, hold 6.1 ps at FF
   repaired: clk_core setup WNS     0.0 ps, TNS       0.0 ps,     0 failing at SS, hold 10.2 ps at FF
   worst slack max 1.2
   worst slack min 9.7
   route: SLVT 0.8% of cells
   route: overflow after repair 0

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 48.3%
   * - M3
     - 40.9%
   * - M4
     - 39.6%
   * - M5
     - 17.7%
   * - M6
     - 30.9%
   * - M7
     - 1.5%

The congestion map (``runs/pictures/congestion.png``) shows the north half, where the
vault columns and the crossbar multiplexers sit, at 80 to 100% of its capacity, and the
macro row and the south band mostly under 60%. M7 is nearly unused, because the router
keeps long wires on M5 and M6 where they fit.

Detailed route
--------------

Filler and decap cells were placed before detailed routing. The router's first iteration took
about 30 minutes and left 40,153 markers, the second about 55 minutes and left 7,022::

   [INFO DRT-0199]   Number of violations = 40153.
       Completing 100% with 7022 violations.

The router is still running its third iteration at the time of this record, at about 26 to
35 GB, so no second route could run beside it. The markers sit mostly in the crowded north
half. The detailed route, the ECO stage, the GDS and the sign-off run are not done yet.

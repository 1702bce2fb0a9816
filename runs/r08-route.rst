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

The congestion map below shows the north half, where the vault columns and the crossbar
multiplexers sit, at 80 to 100% of its capacity, and the macro row and the south band mostly
under 60%. M7 is nearly unused, because the router keeps long wires on M5 and M6 where they
fit.

.. image:: pictures/congestion.png

Detailed route
--------------

Filler and decap cells were placed before detailed routing. The router ended with no marker
after ten iterations, in 3 h 2 min 47 s at 10 threads, with a peak of 38.9 GB::

   [INFO DRT-0199]   Number of violations = 40153.
   [INFO DRT-0199]   Number of violations = 7683.
   [INFO DRT-0199]   Number of violations = 6943.
   [INFO DRT-0199]   Number of violations = 445.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The first three iterations took about 30, 55 and 40 minutes. Most of their markers were
end-of-line keep-out and end-of-line spacing on M2 (3,531 and 707 after the third iteration),
then spacing on M3 (560) and shorts on M2 (417). From the fourth iteration the count fell to
445 and then to none. Routed wire is 789,518 um in all.

.. list-table:: Routed wire by layer
   :header-rows: 1

   * - layer
     - wire (um)
   * - M2
     - 137,191
   * - M3
     - 224,135
   * - M4
     - 210,916
   * - M5
     - 94,821
   * - M6
     - about 116,000
   * - M7
     - about 6,400

A trial global route with M2, M3 and M4 held back by 0.6, 0.5 and 0.4 was run beside the
router to look for a faster route. It had no overflow either but left clk_core at -59.5 ps
before repair, against -19.1 ps, and it was not taken further.

After the router, ``check_antennas`` ran for more than 50 minutes on one thread (the PDK has
no antenna rules and it has nothing to report), and the stage writes ``7_route.odb`` only
after it. The routed database therefore did not exist when this record was written. The
stage should write the database before the antenna check.

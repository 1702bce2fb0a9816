r12: routing margins from the r11 extraction
============================================

This run rebuilds the block from synthesis on a fresh build folder with r11's flow, and
changes only the margins of the global-route repair. The r11 routed database read
functional setup -24.2 ps at SS and 96 slew pins over the limit in the ECO stage's own
extraction, against +15.9 ps and no slew violation on global-route estimates.

Cause and fix
-------------

Synthesis, placement, the clock tree and the shift-mode stage repeat r11 exactly at the
pinned thread counts (7,472 shift hold buffers, 6,665 cells added by the repair after the
tree, the same HPWL and scan chains), so every difference below comes from routing.

Two margins of the global-route repair were too small for the routed and extracted wires:

- The setup margin of 15 ps was met (+15.9 ps) and became -24.2 ps once routed, a loss of
  40 ps. The margin is now 40 ps.
- The slew margin of 15% left a 104-load select net at 395 ps once routed. The margin is
  now 30%, a limit of 224 ps on estimates, which covers the 37% rise of that net.

The ECO stage repairs setup with a 5 ps margin, since the rerouted nets are timed on
global-route estimates in that session.

Global route and repair
-----------------------

The global route is the same as r11's (overflow 0, 959,097 um). The repair found more to
do with the new margins, and all of it was cheap::

   [INFO RSZ-0034] Found 411 slew violations.
   [INFO RSZ-0038] Inserted 678 buffers in 366 nets.
   [INFO RSZ-0094] Found 164 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 23 buffers.
   [INFO RSZ-0051] Resized 186 instances: 9 up, 0 up match, 0 down, 177 VT
   repaired: clk_core setup WNS     0.0 ps, TNS       0.0 ps,     0 failing at SS, hold 11.8 ps at FF
   worst slack max 42.0

.. list-table::
   :header-rows: 1

   * - figure, after the global-route repair
     - r11
     - r12
   * - worst setup at SS (estimates)
     - +15.9 ps
     - +42.0 ps
   * - worst hold at FF (estimates)
     - +10.6 ps
     - +10.6 ps
   * - cell area
     - 18,389 um\ :sup:`2`
     - 18,507 um\ :sup:`2`
   * - SLVT share
     - 0.8%
     - 1.0%
   * - overflow, wire after repair
     - 0
     - 0, 961,915 um

Detailed route
--------------

The detailed route ended with no violation after 1 h 56 min at 14 threads, with a peak of
39.4 GB. It converged more slowly than r11's (1 h 34 min): the third pass left 6,601
violations where r11's left 390, most of them end-of-line keep-outs on M2, and the fourth
pass brought them to 318::

   [INFO DRT-0199]   Number of violations = 38465.
   [INFO DRT-0199]   Number of violations = 7734.
   [INFO DRT-0199]   Number of violations = 6601.
   [INFO DRT-0199]   Number of violations = 318.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:22:57, elapsed time = 01:56:13, memory = 33497.16 (MB), peak = 39390.55 (MB)

Routed and extracted timing
---------------------------

The ECO stage's own extraction of the routed database::

   eco: func mode routed setup WNS 21.9 ps, hold WNS 5.7 ps over SS and FF
   eco: 0 slew and 0 capacitance violations in func mode
   eco: no violation in func mode, the routed database is kept
   eco: shift mode routed setup WNS 6125.2 ps, hold WNS -8.4 ps over SS and FF
   eco: 0 slew and 0 capacitance violations in shift mode

.. list-table::
   :header-rows: 1

   * - routed and extracted, own extraction
     - r11
     - r12
   * - functional setup at SS
     - -24.2 ps
     - +21.9 ps
   * - functional hold at FF
     - +4.6 ps
     - +5.7 ps
   * - slew violations, functional mode
     - 96
     - 0
   * - shift-mode hold
     - not measured
     - -8.4 ps

The setup loss from estimates to extracted wires was 20 ps this time (42.0 to 21.9 ps),
so the 40 ps margin leaves about 20 ps at SS.

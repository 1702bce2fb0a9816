Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack
figures are in ps at the SS corner with the 5% derates and the specification's
uncertainties, and hold is at the FF corner. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS
     - clk_core TNS
     - hold WNS
     - overflow
     - DRC count
     - cell area (um2)
     - record
   * - r01
     - 8d22323
     - synthesis, ``OQ_DEPTH`` 1 to 3
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 15,500 (depth 1)
     - *First synthesis and the output-queue depth*
   * - r02
     - 34a6aed to 3adba25
     - testbench, mutants, coverage
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - *Testbench, mutants and coverage*
   * - r03
     - 203828a
     - global placement, scan stitched
     - +41.1
     - 0
     - ``-``
     - 0 (trial global route of an earlier placement)
     - ``-``
     - 16,653 (48%)
     - *Floorplan and global placement of the full design*
   * - r04
     - e7d1492
     - clock trees, repair
     - +10.9
     - 0
     - +12.1 (FF)
     - ``-``
     - ``-``
     - 94,992 cells, 50%
     - *Clock trunk, leaf trees and post-tree repair*
   * - r05
     - 90ba94e
     - global route, repair
     - +0.1
     - 0
     - +10.0 (FF)
     - 0
     - ``-``
     - 17,358 (50%)
     - *Global route and repair of the clock-tree database*
   * - r06
     - 90ba94e
     - detailed route, first iteration (one run stopped for memory)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 7,615 markers at 40% of the first iteration
     - ``-``
     - *First detailed routes of the clock-tree database*
   * - r07
     - a383015
     - placement with the read-side band, clock trees, repair
     - +36.7 placed, met after the tree
     - 0
     - +13.4 (FF)
     - ``-``
     - ``-``
     - 48.6% placed
     - *Read side pressed above the macros, tie cells split, scan_en buffered*
   * - r08
     - a383015
     - global route, repair, detailed route
     - +1.2 after global-route repair
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers after ten iterations
     - 96,119 cells
     - *Global and detailed route of the a383015 clock-tree database*
   * - r09
     - a41be32 (stages), a383015 (database)
     - routed, ECO (nothing to repair), final database and GDS
     - +11.9 (project extraction)
     - 0
     - +6.6 (FF)
     - 0
     - 0 router markers
     - ``-``
     - *Routed database, ECO stage, GDS and the first sign-off run*
   * - r10
     - f51f523 (to detailed route), 68513d6 (ECO and final)
     - split branches, shift-mode hold, routed, ECO stopped, final database with the
       thickened mesh, GDS and a sign-off run
     - -3.6 (project extraction, one endpoint)
     - -3.6
     - +6.6 (FF)
     - 0
     - 0 router violations
     - 17,947
     - *Scan-enable tree, split branches, shift-mode hold and the thickened mesh*
   * - r11a to r11c
     - ccb3dee to 9ab34b0 (placement)
     - three placements on the new grid, two diverged and one lost its buffering, each
       stopped
     - -390.7, -499.4 and -309.8 placed
     - ``-``
     - ``-``
     - 0 (r11a, after 50 extra global-route iterations)
     - ``-``
     - ``-``
     - *Denser grid, balanced scan clock, slew repairs and the placement divergence*
   * - r11
     - 2b9c554 (placement), fb98c86 (route)
     - placement stopped at 20% overflow, clock tree, balanced scan clock and shift
       repair, global route and repair, detailed route, ECO stage started
     - +15.9 after global-route repair, -24.2 routed (project extraction)
     - 0 after global-route repair
     - +4.6 (FF, routed)
     - 0
     - 0 router violations
     - 18,389
     - *Denser grid, balanced scan clock, slew repairs and the placement divergence*
   * - r12
     - f54678f
     - the r11 flow rebuilt from synthesis with setup and slew margins of 40 ps and 30%
       at global route, detailed route, ECO stage, final database, views and a sign-off
       run (SIGNOFF FAIL on clock slew and two constraint reasons)
     - +42.0 after global-route repair, +21.0 in sign-off
     - 0 in sign-off
     - +5.4 (FF, sign-off)
     - 0
     - 0 router violations
     - 18,507
     - *Routing margins from the r11 extraction*
   * - r13
     - 463eba5
     - ``make signoff`` from an empty build folder with the wide ``clk_ctl`` leaf split in
       the tree stage, ECO stage with two routed rounds, sign-off run (SIGNOFF FAIL on
       clock slew of a ``g_link[2]`` leaf and the slew of one data net)
     - +40.0 after global-route repair, +9.9 in sign-off
     - 0 in sign-off
     - +4.7 (shift mode, FF, sign-off)
     - 0
     - 0 router violations
     - 18,521
     - *The wide clk_ctl leaf split*
   * - r14
     - 38a2018
     - ``make signoff`` in r13's build folder: stages to the detailed route kept by their
       content hashes, ECO stage with the clock-leaf and load splits and one detailed
       route, final database, views and a sign-off run (SIGNOFF PASS)
     - +9.8 in sign-off
     - 0 in sign-off
     - +4.9 (shift mode, FF, sign-off)
     - 0
     - 0 router violations
     - 18,523
     - *Slew splits in the ECO stage, one detailed route, SIGNOFF PASS*
   * - r15
     - 246dd37
     - ``make route`` from an empty build folder, to global-route repair (detailed route
       stopped unfinished); every database equal to r13's by MD5
     - +40.0 after global-route repair
     - ``-``
     - +10.3 (FF, global route)
     - 0
     - ``-``
     - ``-``
     - *Slew splits in the ECO stage, one detailed route, SIGNOFF PASS* (section on r15)
   * - r16
     - 43731ea (1.0), e320e6e (1.1)
     - 1.0 from an empty build folder on a new machine, then the functional ECO of
       release 1.1 on its final database, and a sign-off run of each
     - +9.8 (1.0) and +9.9 (1.1) in sign-off
     - 0 in sign-off
     - +4.9 (shift mode, FF, sign-off) in both
     - 0
     - 0 router violations in both
     - 18,523
     - *Rebuild of 1.0 and functional ECO 1 (release 1.1)*
   * - r17
     - e89a89e and the tree-stage trials
     - hold diagnosis of 1.1 on the r16 databases; 1.2 synthesis to scan stitching, and
       tree-stage trials of the hold repair (A, B, C) with trial C taken to global-route
       repair
     - no failing endpoint after global-route repair (40 ps margin), C
     - 0
     - +10.1 (FF, global route), C
     - 0
     - ``-``
     - 17,545 design area after global-route repair, C (r16: 18,511)
     - *Hold diagnosis of release 1.1*
   * - r18
     - cd7cf98
     - release 1.2: ``make signoff`` from an empty build folder, to GDS, views and the
       sign-off command (SIGNOFF FAIL: crossings, drc, goals) and the own checks
       (7 passed, 2 failed)
     - +18.7 in sign-off
     - 0 in sign-off
     - +5.7 (shift mode, FF, sign-off); functional +6.0
     - 0
     - 0 router violations; 4 deck markers (M6.W.3)
     - 12,912 (cell area in sign-off)
     - *Release 1.2 from an empty build folder*
   * - r19
     - 49da263
     - the routed ECO onward again on r18's routed database (new trunk rule on M6,
       functional ECO hold margin 9 ps), views, sign-off command (SIGNOFF FAIL: goals
       only) and the own checks
     - +18.6 in sign-off
     - 0 in sign-off
     - +5.3 (shift mode, FF, sign-off); functional +7.1
     - 0
     - 0 router violations, DRC pass
     - 12,914 (cell area in sign-off)
     - *Release 1.2 from an empty build folder* (section on r19)
   * - r20
     - a31fb7c (a5f2079 from the sign-off step)
     - ``make signoff`` from an empty build folder: every stage to the GDS and views,
       sign-off command (SIGNOFF PASS, 28 passed) and the own checks (9 passed)
     - +27.3 in sign-off
     - 0 in sign-off
     - +5.3 (shift mode, FF, sign-off); functional +10.9
     - 0
     - 0 router violations, DRC pass
     - 12,792 (cell area in sign-off)
     - *Release 1.2 signed off*
   * - r21
     - 5304ed7
     - placement to global route with the first spare mix, on r20's synthesis
     - +37.0 after the global-route repair
     - ``-``
     - +8.6
     - 0
     - ``-``
     - ``-``
     - *Release 1.3 with spare cells*
   * - r22
     - e483741
     - ``make signoff`` to the GDS with a synthesis that named three more flops, then the sign-off command: SIGNOFF FAIL (shift hold)
     - +27.6 in sign-off
     - 0
     - +1.9 (shift mode, sign-off)
     - 0
     - 0
     - 12,993
     - *Release 1.3 with spare cells*
   * - r22e
     - r22's routed database
     - routed ECO with repeaters on long clk_core feeds, trunk report only
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0 router violations
     - ``-``
     - *Release 1.3 with spare cells*
   * - r23
     - 18fca05
     - ``make signoff`` from an empty build folder: SIGNOFF PASS, 27 passed, own checks 10 passed
     - +22.5 in sign-off
     - 0 in sign-off
     - +7.6 (shift mode, FF, sign-off); functional +8.1
     - 0
     - 0 router violations, DRC pass
     - 12,985 (cell area in sign-off)
     - *Release 1.3 with spare cells*
   * - r24
     - 8c6d17d (stages), fa78b4d (sign-off)
     - flow from an empty build folder to the views, sign-off command: SIGNOFF FAIL, 26 passed, goals failed
     - +19.4 in sign-off
     - 0 in sign-off
     - +3.5 (shift mode, FF, sign-off); functional +10.0
     - 0
     - 0 router violations, DRC pass
     - 12,961 (cell area in sign-off)
     - *Release 1.4, link ingress faults mended*
   * - r24e
     - e632003
     - routed ECO again on r24's routed database with 22 ps setup and 10 ps shift-hold margins, ``make signoff``: SIGNOFF PASS, 27 passed, own checks 10 passed
     - +22.4 in sign-off
     - 0 in sign-off
     - +8.1 (shift mode, FF, sign-off); functional +10.0
     - 0
     - 0 router violations, DRC pass
     - 12,966 (cell area in sign-off)
     - *Release 1.4, link ingress faults mended*

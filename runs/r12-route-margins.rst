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

ECO stage
---------

The functional round found nothing to repair and kept the routed database. The shift
round repaired the -8.4 ps of shift-mode hold with hold buffers off the functional paths
that are within 50 ps of their limit (745 pins held), and rerouted only the nets that
changed::

   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: 53 new cells, 0 resized cells, 106 nets to reroute
   eco: 125423 of 125493 fillers put back
   [INFO DRT-0199]   Number of violations = 104.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:22:19, elapsed time = 00:42:50, memory = 37274.44 (MB), peak = 40955.67 (MB)
   eco: 53 new cells, 0 resized cells, 106 nets rerouted, 0 violations after detailed route

This is the first repair that the stage routed to its end. It did not reach its aim of
about 30 minutes: the stage took 68 minutes with its four extractions, and the detailed
route 43 minutes, of which the first two passes over the whole block took 36. Those
passes found about 100 violations although the old fillers stood where they were, so the
refill was not their only source. The first pass's check of the whole block is the next
thing to cut, for example with a routing region around the changed nets.

Final database and checks
-------------------------

The final database has 18,513 um\ :sup:`2` of cells (53%) and 992 SLVT cells of 104,469
(0.9%). The project's own checks on it all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report at SS, final database and SPEF
     - 0 failures: gate spread 10.5 ps, clk_core insertion 340.1 ps, skew 37.4 ps,
       clk_ctl 351.1 ps, links at most 212.3 ps, gated share 67.3%
   * - trunk report at FF
     - 0 failures: gate spread 9.7 ps, clk_core insertion 248.5 ps
   * - scan shift on the final netlist
     - 16 chains, longest 1,038 flops, 1,520 shift cycles
   * - four-state reset check
     - 4,582 samples, 0 unknown values
   * - SLVT share
     - 0.9%
   * - floorplan check (placed database)
     - passes

The trunk report in ``make signoff`` read the clock-tree database by default. It now reads
the final database and its SPEF.

Sign-off run
------------

``signoff run signoff/reedmace_xbar.toml -j 8 --record`` on the final database took
38 minutes and ended::

   FAIL  clocks       23 of 25 items passed, 1768 s
           fail slew/func/TT: 67.882 ps (at most 60), u_ctl_regs.u_link_error_sync.meta[10]$_DFF_P_/CLK; 7 of 14048 pins over
           fail slew/shift/TT: 67.882 ps (at most 60), u_ctl_regs.u_link_error_sync.meta[10]$_DFF_P_/CLK; 7 of 14048 pins over
   FAIL  exceptions   2 of 3 items passed, 1768 s
           fail reasons: 2 of 23 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_false_path at constraints/func.sdc:95, set_false_path at constraints/func.sdc:100
   SIGNOFF FAIL reedmace_xbar (not signed off): 26 passed; failed: clocks, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r10 sign-off
     - r12 sign-off
   * - slack
     - open: setup -3.6 ps, shift-mode hold -121.9 ps, removal -50.9 ps
     - passes: setup +21.0 ps at SS, hold +5.4 ps at FF
   * - electrical
     - open: 89 slew pins, no ``scan_clk`` port buffer
     - passes
   * - ir
     - open: 3.04% VDD, 3.38% VSS
     - passes: 1.51% VDD, 1.76% VSS at 146.3 mW
   * - clocks
     - passes
     - fails: 7 clock pins at 67.9 ps at TT
   * - exceptions
     - passes
     - fails: two reasons not directly above their commands

The three r10 items were taken out of ``signoff/pending`` before this run, since the
command fails a pending row under which nothing fails. An earlier start of this run, with
the six directed interface cases added to the sign-off bench, failed its design check
(``bench/runs: 18 runs (at most 12)``) and was stopped; the cases run in ``make test``.

The clock slew sits on one ``clk_ctl`` leaf: ``clkbuf_3_3__f_clk_ctl`` (BUFx12f) drives
``clknet_3_3__leaf_clk_ctl``, whose ten registers lie over 76 x 37 um: two bits of
``field_a`` at the west end, and six ``init_credits`` bits and the two flops of bit 10 of
``u_link_error_sync`` about 70 um east of them. The tree builder left them on one leaf.
(An earlier version of this record called all ten synchronizer flops; the list above was
read from the r13 clock-tree database, where the same leaf, 75.7 x 37.0 um, was split.) The fix, a smaller sink cluster diameter for ``clk_ctl`` or a buffer on the far
loads in the ECO stage, has not run.

The two false paths (hold from ``rst_core_n`` and ``rst_ctl_n``) carried their reason in
the comment of their group, two lines above. Each now has it directly above. The
constraints changed only in comments, so the r12 database is unchanged. A run of
``signoff run --only exceptions`` on the fix had not finished when this record was
written.

Not run
-------

``make signoff`` on a clean checkout, and a full sign-off run after the two fixes. The
release run was not made.

r13: the wide clk_ctl leaf split, rebuilt from an empty build folder
=====================================================================

This run is ``make signoff`` at commit 463eba5 on an empty build folder. It changes one
step of the clock-tree stage against r12 (commit f54678f); the constraints changed only in
comments (the reasons of two false paths), and the stage and check scripts only in
comments and one default file name.

Cause and fix
-------------

The r12 sign-off run failed ``clocks`` on its slew limit at TT: 67.9 ps against 60 ps on
7 of 14,048 register clock pins, all on ``clknet_3_3__leaf_clk_ctl``. That leaf's
BUFx12f drove ten registers over 75.7 x 37.0 um (width plus height 112.7 um, against the
60 um sink cluster diameter): two bits of ``field_a`` at the west end, and six
``init_credits`` bits and the two flops of bit 10 of ``u_link_error_sync`` about 70 um
east of them. The tree builder had placed no cluster buffer below this top-level leaf,
because ``clk_ctl`` has few registers. A probe of the r12 final database with its TT
SPEF read the driver's output at 19.6 ps, so the slew came from the wire, and a larger
driver would not have removed it.

The clock-tree stage now splits any leaf net whose registers span more than 85 um
(width plus height) at the widest gap along its longer side, and gives each part a
BUFx12f at its centroid, so that every register of the leaf keeps the same depth. On the
r12 clock-tree database only this net was over 80 um; the next widest register leaf
spans 78.4 um.

The stage's log::

   cts: split clknet_3_3__leaf_clk_ctl, 10 registers over 75.7 x 37.0 um, at a gap of 42.6 um
   cts: 2 split buffers
   cts: clock cells by kind: clock_trunk 5 clock_branch 11 clkbuf 576 clock_macro 32 clock_split 2 clock_delay 2

``clock_split1`` drives the two ``field_a`` bits, and ``clock_split2`` the other eight
registers, which span 32 x 27 um around it. A trial of the new stage on r12's stitched
placement gave the same split. On its clock-tree database, with wires estimated from
placement at TT, the worst register clock pin of the old leaf went from 82.2 ps (r12)
to below 50.9 ps, which is now the worst register clock pin of the whole block, on a
``g_link[2]`` read register (the routed r12 reading of the same pins was 14 ps below
its estimate). The nine clock gates' own clock pins read up to 80 ps in that estimate;
sign-off's slew item counts register clock pins only (14,048 of them, without the gates),
and ``electrical`` holds the gates to Liberty's 320 ps.

Flow up to detailed route
-------------------------

Synthesis, placement and scan stitching repeat r12 exactly at the pinned thread counts.
The tree then differs by the two split buffers:

.. list-table::
   :header-rows: 1

   * - stage
     - r12
     - r13
   * - repair after the tree (cells)
     - 6,665
     - 6,667
   * - hold after the tree, FF (worst group)
     - +14.2 ps
     - +14.2 ps
   * - shift-mode hold buffers
     - 7,472
     - 7,466
   * - global route overflow, wire
     - 0, 961,915 um
     - 0, 961,908 um
   * - setup and hold after global-route repair
     - +42.0 ps, +10.6 ps
     - +40.0 ps, +10.3 ps
   * - area after repair
     - 18,507 um\ :sup:`2`
     - 18,511 um\ :sup:`2`
   * - detailed route
     - 0 violations, 1 h 56 min, 39.4 GB
     - 0 violations, 1 h 51 min, 40.2 GB (14 threads)
   * - router passes (violations)
     - 38,465, 7,734, 6,601, 318, 30, 1, 0
     - 38,748, 8,068, 6,899, 297, 23, 1, 1, 0

ECO stage
---------

The functional round's own extraction of the routed database read setup +9.9 ps at SS
and hold +3.6 ps over SS and FF (r12: +21.9 and +5.7), and 45 slew pins over 320 ps on
two nets (r12: none), all ``A2`` and ``B1`` inputs, worst 354 ps. Slew repair put one
buffer on the two nets, so this round routed too.

The router needed 64 minutes for the one buffer and its two nets, with passes of 142,
86, 79, 2, 2 and 0 violations over the whole block.

The shift round then read hold -32.0 ps over SS and FF on 87 endpoints (r12: -8.4 ps)
and 36 slew pins on one net. It held 1,220 cells and nets of functional paths within
50 ps of their limit, and added 93 hold buffers (r12: 53), so 186 nets were rerouted
and 125,391 of 125,520 fillers put back.

The ECO stage took 1 h 50 min (r12: 68 min): 54 minutes for each round, nearly all of it
in the detailed route. Each round's router starts with passes over the whole block,
however few nets changed, so a round that changes one buffer costs as much as one that
changes a hundred.

The final database has 18,521 um\ :sup:`2` of cells (53%).

Electrical miss
---------------

The sign-off run failed ``electrical`` on the slew of one net, ``net7033``. Its driver,
``place7034``, is a BUFx24 that placement inserted, and it drives the ``A2`` inputs of 91
AO221 cells over 35 x 16 um. On the final SPEF the net carries 35.9 fF of wire and
41.7 to 47.0 fF of pins, the driver's output slew is 16.9 ps, and its far loads read
354 ps at FF, 335 ps at TT and 329 ps at SS, against 320 ps. The slew is therefore in the
wire, and a larger driver cannot remove it::

   FAIL  electrical   7 of 13 items passed, 502 s
           fail slew/func/SS: 21 pins over; worst _097267_/A2 0.3285 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst _097267_/A2 0.3351 ns (at most 0.32)
           fail slew/func/FF: 36 pins over; worst _097267_/A2 0.3539 ns (at most 0.32)

The same pins are also listed for shift mode. The ECO stage's functional round saw all
45 pins on its own extraction (worst 354 ps), but its ``repair_design`` ran without
estimated parasitics (EST-0027, wire-load models), so it found only two violations
(RSZ-0034), inserted one buffer (RSZ-0038, 1 buffer in 2 nets) and left ``net7033`` with
its 91 loads. In r12 the same net
was routed under the limit, so the gap in the stage did not show.

Fix to come: in the ECO stage, repair each net that the extracted parasitics still show
over the slew limit after ``repair_design`` by splitting its loads by location, with a
buffer at the centroid of each part, before the reroute; and route the functional and
shift-mode repairs in one detailed route, to halve the stage's time.

Clock slew miss
---------------

The split worked on its leaf: no pin of the old ``clk_ctl`` leaf is over the limit. The
``clocks`` check still failed, on another leaf::

   FAIL  clocks       23 of 25 items passed, 1779 s
           fail slew/func/TT: 64.178 ps (at most 60), g_link[2].u_read.xbar_flit[115]$_DFF_P_/CLK; 8 of 14048 pins over

In r12 the registers of that leaf read about 40 ps routed, and they were the worst
register clock pins in the placement estimate of this run's tree (50.9 ps). Their leaf
net was routed differently this time. Its route has not been read yet.

Sign-off run and own checks
---------------------------

``make signoff`` ran the command with ``--record`` and then the project's own checks::

   SIGNOFF FAIL reedmace_xbar (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r12 sign-off
     - r13 sign-off
   * - slack
     - passes: setup +21.0 ps at SS, hold +5.4 ps at FF
     - passes: setup +9.9 ps at SS, hold +4.7 ps (shift mode, FF)
   * - clocks
     - fails: 7 pins, 67.9 ps at TT (``clk_ctl`` leaf)
     - fails: 8 pins, 64.2 ps at TT (``g_link[2]`` read leaf)
   * - electrical
     - passes
     - fails: 36 pins at FF, 353.9 ps (``net7033``)
   * - exceptions
     - fails: two reasons not directly above their commands
     - passes
   * - ir
     - 1.51% VDD, 1.76% VSS at 146.3 mW
     - 1.51% VDD, 1.76% VSS at 146.4 mW
   * - SLVT share
     - 0.9%
     - 0.9% (917 of 104,543)
   * - trunk report at SS
     - spread 10.5 ps, clk_core 340.1 ps, clk_ctl 351.1 ps
     - spread 8.6 ps, clk_core 347.5 ps (limit 350), clk_ctl 370.3 ps, links at most
       218.3 ps, skew at most 66.5 ps (clk_lnk2), gated share 67.3%

Every own check in ``make signoff`` passed: the four-state check (4,582 samples, 0
unknown), the SLVT check, the floorplan check, the trunk report at SS and at FF (spread
8.3 ps, clk_core 255.9 ps at FF) and the scan shift simulation (16 chains, longest 1,038
flops, 1,520 shift cycles). ``make signoff`` ended ``6 passed, 1 failed``, the failure
being the command. The ``clk_core`` insertion of 347.5 ps at SS leaves 2.5 ps to its
limit.

``make views`` wrote the views again from the r13 final database, and
``make compare-views`` passed on them: 2,807 LEF pins against 2,807 terminals, 61 supply
shapes, Liberty setup and hold equal to the block's own timing, and clock to output
within 4.3 ps, with the view early.

Not run
-------

The release run: one was started beside the sign-off run and stopped once
``electrical`` had failed.

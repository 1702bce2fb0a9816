r11: denser grid, balanced scan clock, slew repairs and the placement divergence
================================================================================

This run rebuilds the block from the floorplan with the outline frozen at its RTL-freeze
figures (266.436 x 134.730 um), a denser supply grid, a port buffer and repeaters on
``scan_clk``, the scan clock balanced across the root multiplexers, slew repairs after
every hold repair, setup margins, and a new ECO stage. It answers the three open items of
the r10 sign-off run (static drop, electrical and slack).

Static drop
-----------

The r10 drop (3.04% on VDD, 3.38% on VSS) sat in the macro row. Two causes were found
on the r10 grid: the M7 straps at 21.6 um left the M6 straps to carry the current up to
10.8 um sideways, and the halo of each macro cut the core M5 straps at its edges, so an
8.6 um channel between macros kept one strap of each supply for its rails. The grid now
has M7 straps 0.288 um wide at 5.4 um and, over the macro row only, copies of each
channel's M5 strap at 2.7 um steps with their vias (32 straps). Trial on the r10 routing
with the grid rebuilt under it (``signoff run --only ir``, 18 min)::

   ir/VDD.log: Worstcase IR drop: 1.07e-02 V   Percentage drop  : 1.53 %
   ir/VSS.log: Worstcase IR drop: 1.25e-02 V   Percentage drop  : 1.78 %

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r10 (M7 at 21.6 um, mesh thickened)
     - 3.04%
     - 3.38%
   * - M7 0.288 um at 5.4 um (trial on r09 routing)
     - 1.99%
     - 1.79%
   * - M7 0.288 um at 5.4 um and channel straps (trial on r10 routing)
     - 1.53%
     - 1.78%

The worst node of both rails is now at the centre of a macro, where its 2.5 mW enters
the grid. VSS is the weaker rail because the mesh carries two VSS straps in each 21.6 um
pitch against three VDD straps.

Slew
----

The 89 pins over the limit at SS in r10 fall into four groups. Every failing net was the
same in the stitched placement as in the final database.

.. list-table::
   :header-rows: 1

   * - group
     - pins (SS, TT, FF)
     - driver and wire
     - cause
     - repaired by
   * - scan-in hop to a chain head
     - 6, 2, 2 (worst 658 ps at ``g_vault[15].u_port.stage_flit[14]`` SI)
     - BUFx2 port buffers of ``scan_in`` 1, 2, 6 and 15, one load 243 to 363 um away
     - the functional constraints hold ``scan_in`` at 0, so no repair saw the nets
     - the slew repair after the shift-mode hold repair
   * - ``scan_mode`` and its inverter
     - 17, 13, 7 (worst 577 ps)
     - the unbuffered port, 279 um to 29 loads, and an INVx1 over 177 um
     - held constant in both modes, so no repair touched it
     - the same repair, with the case of ``scan_mode`` lifted
   * - weak scan-flop output on a long net
     - 14, 0, 0 (worst 352 ps)
     - SDFHx1 QN of three link-3 read-side flops, 114 to 126 um to the allocator
     - scan flops cannot be resized, and the repair at global route passed them
     - the same repair and the ECO stage
   * - crossbar select fanout
     - 52, 39, 55 (worst 340 ps)
     - BUFx10 to 104 loads, 38 um of HPWL and 146 um routed
     - placement estimates read it under 288 ps
     - a 15% slew margin at global route, and the ECO stage

``scan_clk`` itself reached the five root multiplexers from its pin with no port buffer,
because ``buffer_ports`` leaves out inputs under case analysis. It now gets a BUFx4 by
``insert_buffer``, and the shift-mode stage carries it along the south edge with
repeaters at most 40 um apart (the link-3 multiplexer input read 383 ps of slew from
one BUFx4 200 um away).

Shift-mode hold
---------------

The r10 misses by class (count at SS, TT and FF, worst slack):

.. list-table::
   :header-rows: 1

   * - class
     - SS
     - TT
     - FF
     - during shift
   * - ``rst_ctl_n`` to its synchronizer (removal)
     - 2, -50.9
     - 2, -56.8
     - 2, -54.1
     - cannot occur, the reset pins are held high
   * - ``error_flags`` to ``u_link_error_sync.meta`` (behind the ``clk_ctl`` gate)
     - 10, -121.9
     - 10, -106.9
     - 10, -101.9
     - repaired
   * - AXI4-Lite inputs to ``u_ctl_regs`` (behind the ``clk_ctl`` gate)
     - 32, -36.2
     - 38, -43.2
     - 54, -45.4
     - repaired
   * - ``scan_in`` to a chain head
     - 1, -67.5
     - 2, -65.7
     - 2, -60.4
     - repaired
   * - ``commit_slot`` to the read side (read-side gates)
     - 0
     - 6, -9.8
     - 44, -30.1
     - repaired
   * - ``commit_gray`` and ``hold_ack`` to first synchronizer stages
     - 11, -32.2
     - 24, -25.8
     - 62, -23.8
     - repaired
   * - ``head_len`` to ``u_allocator.head_length``
     - 0
     - 0
     - 2, -7.9
     - repaired
   * - ``lnk0_credit[1]`` output hold
     - 0
     - 0
     - 1, -0.2
     - repaired

The scan shift simulation holds all six reset pins at 1 through the whole shift, and the
shift constraints now do the same with ``set_case_analysis 1``, with the reason written
beside it. Timed at SS on the r10 final database, the new constraints removed exactly the
two removal endpoints. The other classes are left to repair, because a capture cycle on
``scan_clk`` would make them real and an exception would have to name every synchronizer.
The gated classes were untimed in the r10 repair, because ``scan_en`` was held at 1.

The ungated classes had a second cause. The link trees are about 150 ps shorter than the
``clk_core`` tree, and ``scan_clk`` reached the roots with up to 130 ps of wire between
them. The shift-mode stage now delays each early domain with BUFx2 cells ahead of its
root multiplexer until every domain's leaves are within about 10 ps of the latest. On
the r10 tree this took shift hold from -122.0 to -56.1 ps before repair (TNS -9,160 to
-2,573 ps).

Placement
---------

The first placement of this run (r11a) diverged. The placer kept the resizer's changes
of its second timing-driven iteration at 19% overflow (4,184 buffers removed and 4,710
inserted) and then spread the design without reverting::

        1990 |   0.1911 |  5.577054e+05 |   +4.34% |  6.85e-06 |
        2030 |   0.1497 |  7.282158e+05 |   +9.05% |  3.17e-05 |
        2060 |   0.0996 |  8.931137e+05 |   +5.39% |  9.88e-05 |
   [INFO GPL-1001] Global placement finished at iteration 2060

The stitched placement had 988,500 um of HPWL against 633,000 um in r10, every group of
nets was longer (the link port nets 4.6 times), clk_core missed by 391 ps after
placement, and global route needed 1,443,100 um of wire against 975,632 um. The layout
picture showed the cells spread evenly over the core, where r10 had the clusters of the
vault and link bands. The route was stopped in detailed routing.

A second placement (r11b) kept every timing-driven repair virtual. The placer then
reverted to its best snapshot (494,600 um), but the design lost the placer's buffering:
``u_core_reset.rst`` with about 7,000 loads got a chain of 30 slew buffers, clk_core read
-499 ps and TNS -477 ns after placement, and the repair after the tree still read
-273 ps after 130 iterations. It was stopped.

A third placement (r11c) kept the repairs and asked for the second one at 35% overflow.
That repair never ran, and the placer diverged all the same after its routability loop
reverted, from 537,000 um of HPWL at 16% overflow to 965,000 um at 10% in 66 iterations.
The divergence therefore comes from the last phase of the placer on this grid, not from
the repair.

The fourth placement, which this run continues with, stops the placer at 20% overflow and
keeps one timing-driven repair at 64%. The trajectory is the same as r11c up to that
point, so the placer stopped at iteration 1986 with 534,000 um, and legalization took the
remaining overlap.

.. list-table::
   :header-rows: 1

   * - placement
     - HPWL after stitching (um)
     - clk_core WNS placed (ps)
     - global-route wire (um)
   * - r10
     - 633,000
     - +36.7 (r07)
     - 975,632
   * - r11a, diverged
     - 988,500
     - -390.7
     - 1,443,100
   * - r11b, virtual repairs
     - not stitched
     - -499.4
     - not routed
   * - r11c, diverged
     - not stitched
     - -309.8
     - not routed
   * - r11, stopped at 20%
     - 629,600
     - -225.5
     - 959,097

The placed clk_core slack of -225.5 ps is the allocator's ``waiting`` to
``head_length`` enable path on ideal clocks. The repair after the tree met setup with
its 20 ps margin.

Clock tree and shift mode
-------------------------

The trunk report on the tree's estimate at SS::

   trunk: PASS gate arrival spread 9.0 ps, limit 30 ps
   trunk: PASS clk_core insertion 340.9 ps, limit 350 ps
   trunk: PASS clk_core skew 35.0 ps, limit 80 ps
   trunk: PASS clk_ctl insertion 362.5 ps, limit 420 ps
   trunk: PASS 5336 of 7923 clk_core flops gated (67.3%), limit 60%

The functional repair after the tree added 6,091 cells (about 6,000 hold buffers at FF,
as in r10) and met setup with its margin and hold by 14.2 ps or more at FF. The shift
stage balanced the scan clock (5 repeaters, 35 delay buffers, every domain within 11 ps
of the latest) and then repaired hold::

   shift_hold: shift setup WNS 6111.8 ps, hold WNS -53.9 ps over SS and FF
   [INFO RSZ-0046] Found 7700 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7472 hold buffers.
   shift_hold: 79 slew and 7 capacitance violations before repair
   shift_hold_repaired: shift setup WNS 6107.6 ps, hold WNS 17.1 ps over SS and FF
   shift_hold: 0 slew and 0 capacitance violations after repair

Balancing the scan clock took the worst shift-mode hold slack from about -100 to
-54 ps, but not the count of short hops. Most of the 7,700 endpoints are scan hops and
crossings within 20 ps of the margin, and each took a delay cell. That is 2.6 times the
2,876 buffers of r10 and about 1,500 um\ :sup:`2`. A smaller margin on the shift
repair, or scan hops stitched with a minimum length, are the next steps to lower it.

Global route
------------

Global route needed no extra iteration beyond those of r10 and ended with overflow 0 and
959,097 um of wire (29.1% of the derated resources). The repair at global route found
105 slew violations and fixed them with its new 15% margin::

   grt: clk_core setup WNS   -13.6 ps, TNS     -20.1 ps,     4 failing at SS, hold 11.8 ps at FF
   grt: clk_lnk2 setup WNS    -4.5 ps, TNS      -8.1 ps,     3 failing at SS, hold 8.8 ps at FF
   repaired: all groups at both corners

After the repair the worst clk_core path had +15.9 ps at SS, and hold was +10.6 ps or
more at FF. Cell area was 18,389 um\ :sup:`2` (53%).

ECO stage
---------

The ECO stage now records every cell, net and filler, legalizes only new and resized
cells, destroys the wires of only the nets whose pins changed or moved, and puts back
the old fillers wherever no new or moved cell stands. On the r10 database the repair
round (18 nets of slew, two setup endpoints) touched 54 nets and kept 129,037 of 129,088
fillers. An earlier test that placed every filler afresh found about 100 router
violations in the first pass whether 2 or 12 nets were rerouted, so the refill was the
likely source of the violations of r10's stopped ECO route. The detailed route of the
new stage has not been run to its end on a repair yet.

Views
-----

``make compare-views`` on the r10 views found the LEF equal to the database (2,807 pins,
each on its planned side, layer and shape) and two Liberty defects. The AXI4-Lite ports
had no arcs, because ``clk_ctl`` is made inside the block, and every clock-to-output
value was 5 to 14 ps high, because the output load of the constraints was counted in the
base delay. With both fixed in the views session, the SS view agreed with the database
within 4.0 ps.

Detailed route and routed timing
--------------------------------

The detailed route ended with no violation after 1 h 34 min at 14 threads, with a peak
of 40.4 GB (r10: 2 h 13 min at 10 threads, 38.0 GB)::

   [INFO DRT-0199]   Number of violations = 6951.    (second iteration; r10 6,724)
   [INFO DRT-0199]   Number of violations = 390.     (third; r10 403)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:25:15, elapsed time = 01:33:47, memory = 35320.57 (MB), peak = 40448.24 (MB)

The trunk report on the routed database with its extracted parasitics passed at both
corners (0 failures, excerpt in ``runs/r11-trunk-report.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - gate arrival spread
     - 11.6 ps
     - 10.6 ps
   * - clk_core insertion
     - 342.6 ps
     - 250.9 ps
   * - clk_ctl insertion
     - 354.6 ps
     - 257.4 ps
   * - link insertion, at most
     - 213.8 ps
     - 163.3 ps
   * - clk_core skew
     - 39.3 ps
     - ``-``

.. image:: pictures/routed_r11.png
   :width: 600

The ECO stage's own extraction read::

   eco: func mode routed setup WNS -24.2 ps, hold WNS 4.6 ps over SS and FF
   eco: 96 slew and 0 capacitance violations in func mode

The 15 ps setup margin at global route was not enough, and the worst routed slews are on
a select net (``_090985_/B2`` and its neighbours at 395 ps), where the 15% slew margin did
not cover the routed detour. The ECO stage went on to repair both and to reroute the
changed nets. Its result is not recorded here.

Not run
-------

The ECO stage's repair and route were running when this record was written. The final
database, the scan shift simulation on the final netlist, the views and the sign-off run
of r11 had not run. The drop of the r11 grid is
known only from the trial on the r10 routing. The 6,091 functional hold buffers after the
tree (about as many as in r10) were not looked into.

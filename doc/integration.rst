Reedmace-XBAR integration
=========================

Reedmace-XBAR is delivered as one hard macro, ``reedmace_xbar``, that sits between the
four host link layers on its south edge and the 16 vault controllers on its north edge,
with its AXI4-Lite control port on the west edge. The block makes ``clk_ctl`` itself
from ``clk_core``, and the parent finds that clock's edges from ``ctl_phase``. Port
behaviour is specified in the *Reedmace-XBAR interface*.


Requirements on the parent
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - requirement
     - reason
   * - ``clk_core`` comes from the cube's core PLL and enters at the southwest corner.
     - The clock trunk is planned from that corner.
   * - Each ``clk_lnki`` comes from its link's receive layer and enters beside its
       port.
     - The link ports are timed on their own clocks with small local trees.
   * - All link clocks run while ``rst_core_n`` is asserted and until every link has
       returned its window.
     - The core leaves reset only after every ingress has acknowledged the hold.
   * - The host's credit counter of link i is cleared by ``rst_core_n`` and by
       ``rst_lnki_n``, and it ignores ``lnki_credit`` while either is low.
     - Both resets void the link credits, and the block returns a new full window after
       each.
   * - The vault controllers are reset by ``rst_core_n``.
     - A core reset cuts off a packet in transfer, and the controller must discard it.
   * - Each vault controller accepts a flit in every core cycle and returns one credit
       per freed slot.
     - The vault port has no back-pressure.
   * - INIT_CREDITS is set to the vault controllers' command-queue depth, 5 to 63, with
       traffic stopped.
     - The pools apply a new value at once. Its reset value is 16.
   * - HASH_SEL is changed only with traffic stopped.
     - Packets to one address before and after the change can go to different vaults.
   * - ``scan_mode`` and ``scan_en`` are 0 in functional operation.
     - Either one changes the clocking.

Every reset pin is active low and asserted asynchronously. Minimum low times, the order
at power-up and the order whenever ``rst_core_n`` and ``rst_ctl_n`` are low together are
given in the *Reedmace-XBAR interface*, section Resets. Note that a reset of
``rst_core_n`` alone or ``rst_ctl_n`` alone never moves the phase of ``clk_ctl``, so the
AXI4-Lite master needs no reset of its own when the core is reset.


Using ``ctl_phase``
-------------------

The AXI4-Lite master in the parent runs on ``clk_core``. Sample ``ctl_phase`` on
``clk_core`` and use it as the clock enable of the master's AXI4-Lite flops, both those
that drive the block's inputs and those that capture its outputs. Each transfer then
starts and ends on a ``clk_ctl`` edge, and every AXI4-Lite path between the master and
the block is a two-cycle path on ``clk_core`` within the port budget. ``ctl_phase``
itself is a single-cycle path on ``clk_core`` with its own port budget.

At power-up ``ctl_phase`` is valid from the core's first release. Until then, hold the
master in reset, which the power-up order does because ``rst_ctl_n`` is released later.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins
   * - south
     - Link ports 0 to 3 from west to east, each with ``clk_lnki`` and ``rst_lnki_n``
       beside it. ``clk_core`` and ``rst_core_n`` at the southwest corner.
   * - north
     - Vault ports 0 to 15 from west to east, pins alternating between M5 and M7
   * - west
     - AXI4-Lite, ``rst_ctl_n``, ``ctl_phase``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out``

The vault controllers sit across the die, which is why the vault ports have the
largest external budget. Route the vault buses from the north edge in vault order to
avoid crossing them.


Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. It is fed at points on
its M9 straps at the pitch of the parent grid: the parent's straps are taken to cross every
M9 strap at a 43.2 um pitch, at the rows listed in `signoff/power_sources.toml`, and the
parent must connect at each of those crossings. The block's static drop must stay within
2% on each rail. This is the block's share of the supply's drop, because the parent's grid drop adds to it, and
the parent must keep its own share so that the sum meets the chip budget.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - Final layout
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and the supply mesh
   * - Liberty
     - Timing model at the slow and the fast corner, one file for each, with port
       timing in both modes
   * - netlist
     - Final Verilog netlist with scan chains
   * - SPEF
     - Parasitics at the slow and the fast corner
   * - SDC
     - Constraints for the func and the shift mode
   * - trunk report
     - Arrival of ``clk_core`` at each regional gate and at the leaves, at SS and FF

The Makefile builds every view from the routed database. The Liberty views are written
from constraints that leave out the clock port's driving cell, one corner in each
session, so that the driving cell is not counted into every arc and each view has its
own corner's delays.


Constraints
-----------

In the func mode the clocks are named after their ports and have the periods of the
interface's clock table. ``clk_ctl`` is a generated clock, divided by two from
``clk_core``, at the output of its gate. The link clocks are asynchronous to
``clk_core`` and to each other, while ``clk_ctl`` and ``clk_core`` are timed together.
Setup uncertainty is 35 ps on ``clk_core``, 65 ps on ``clk_ctl`` and 40 ps on the link
clocks, and hold uncertainty is 8 ps on all. The port budgets are those of the port
tables in the interface document. Every crossing between asynchronous clocks is a Gray
pointer, a synchronized reset or hold, or the HASH_SEL handshake, and each is bounded by
``set_max_delay -ignore_clock_latency`` at one period of the faster clock with
``set_false_path -hold``. Each of these exceptions has its reason written beside it.

In the shift mode ``scan_clk`` at 100 MHz is the only clock and reaches every root
through the scan multiplexers, with ``scan_mode`` and ``scan_en`` set to 1 by case
analysis. All ports are timed on ``scan_clk`` in this mode.

Both modes are timed at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation
on cells and nets, and hold is also checked at the fast corner.

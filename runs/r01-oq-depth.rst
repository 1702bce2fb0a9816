r01: first synthesis and the output-queue depth
===============================================

The first synthesis of the full RTL was run at each output-queue depth, with the flow's
synthesis settings (ORFS Yosys with the slang front end, ``abc_speed`` mapping at 1111 ps,
LVT at the WC corner, plain flip-flops before the scan swap). The RTL was at commit
8d22323, with ``OQ_DEPTH`` set by ``VERILOG_TOP_PARAMS``.

.. list-table::
   :header-rows: 1

   * - ``OQ_DEPTH``
     - cells
     - cell area (um2, macros included)
     - flip-flops (12 of them synchronizer flops with asynchronous reset)
   * - 1
     - 89,950
     - 15,500
     - 13,980
   * - 2
     - 94,182
     - 16,166
     - 16,076
   * - 3
     - 95,974
     - 16,700
     - 18,172

The line from the depth-2 report::

   94182 1.62E+04 cells
   16064 4.68E+03   DFFHQNx1_ASAP7_75t_L

Every depth is far above the estimate of about 50,000 cells. Depth 1 comes nearest, and
``OQ_DEPTH`` is set to 1. The flip-flop count matches the first estimate (about 15,300 at
depth 2), but the logic is about twice the estimate. Of the depth-2 netlist, 26,500 cells are
inverters and two-input buffers that the delay-driven mapping inserts, and the rest is
mostly the 64 head-length lookups of the allocator (about 13,400 cells in the allocator
alone), the per-queue occupancy and minimum logic of each ingress (about 5,800 cells a link),
and the 4:1 crossbar multiplexers of the vault ports. An area-driven mapping of the same RTL
gave 58,570 cells, which shows how much of the excess is the mapping's buffering. No logic
was added or removed to move the count.

Timing of the synthesized netlist was not checked in this run. The placement runs from r03
on cover it. The depth-1 and depth-3 syntheses were run once each, and the spread of ABC's
results between runs is not known.

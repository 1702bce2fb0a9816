r04: clock trunk, leaf trees and post-tree repair
=================================================

``make cts`` was run on the stitched placement of r03 (RTL 203828a, scripts of commit
e7d1492), with 6 threads, in 8 min 15 s. It builds the clk_core trunk as an H-tree of SLVT
BUFx12f buffers from the scan multiplexer at the southwest corner to the eight regional
gates, and hangs each ungated group on a branch buffer beside a gate on a stub of the same
length. It then builds the leaf trees below every tap with the gated nets listed, gives each
macro clock pin a separate buffer, reads the constraints again with the tree built, repairs
setup at SS and hold at FF with a 15 ps margin, and writes ``6_cts.odb``. The trunk report
(``make trunk-report``) then reads it once at each corner::

   trunk: PASS gate arrival spread 8.9 ps, limit 30 ps
   trunk: FAIL clk_core insertion 367.1 ps, limit 350 ps
   trunk: PASS clk_core skew 64.8 ps, limit 80 ps
   trunk: PASS 5336 of 7923 clk_core flops gated (67.3%), limit 60%
   trunk: 1 failures at SS
   trunk: 0 failures at FF

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - SS
     - FF
   * - arrival spread at the eight gates
     - 30 ps
     - 8.9 ps (204 to 213 ps)
     - 8.2 ps
   * - clk_core insertion
     - 350 ps
     - **367.1 ps, missed**
     - 262.1 ps
   * - clk_ctl insertion
     - 420 ps
     - 357.8 ps
     - 252.6 ps
   * - link clock insertion, worst
     - 350 ps
     - 221.4 ps
     - 154.3 ps
   * - skew clk_core, clk_ctl, worst link
     - 80 ps
     - 64.8, 23.2, 40.0 ps
     - 53.8, 21.0, 40.2 ps
   * - clk_core flops behind regional gates
     - 60%
     - 67.3%
     - 67.3%
   * - worst gate enable setup slack
     - not negative
     - +185.3 ps (G2)
     - +575.6 ps

After repair, setup meets at SS (clk_core +10.9 ps, TNS 0 in every clock) and hold at FF
(clk_core +12.1 ps, worst link +3.9 ps). Cells went from 87,397 to 94,992 (654 clock cells
and 6,943 repair cells, nearly all of them hold buffers and many on scan-input paths). SLVT
cells are 697 (0.7%).

The insertion miss comes from the read-side leaf trees. The trunk reaches the gates at 204 to
213 ps, close to the 195 ps of the insertion budget, but the read-side registers of each link
spread up to about 100 um from their gate. Those trees therefore take about 150 ps instead of
the budgeted 95 ps (leaf means 332 to 351 ps at G4 to G7, against 313 to 321 ps at the vault
gates). Larger buffers, larger gates, inverter trunks and column buffers each moved it by 5
ps at most. The figures are placement estimates with every clock wire on M5, which overstates
the wide M6 and M7 trunk. The extracted figure after routing has not been measured yet. Two
fixes remain: a placement region holding each link's read side beside its macros, and the
trunk on M6 and M7 in routing.

Gated flops are 67% of clk_core flops, not the 80% of the first estimate, because the
allocator, pools, synchronizers and counters hold more flops than that estimate counted.

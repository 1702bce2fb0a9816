r09: routed database, ECO stage, GDS and the first sign-off run
================================================================

``make route eco finish gds`` of r08 (commit a383015 with the ECO stage of a41be32, RTL
203828a) went on after the router with the antenna check (about 85 minutes), then the
ECO stage, which extracts the routed wires and found nothing to repair, then the final
database, the netlist, the SPEF and the GDS. Slack on the project's extraction, with one
SPEF read at both corners::

   eco: routed setup WNS 11.9 ps at SS, hold WNS 6.6 ps at FF
   eco: no violation, the routed database is kept

The trunk report on the final database with that SPEF (``TRUNK_SPEF``) misses the
clk_core insertion limit by 2.6 ps at SS. The placement estimate of r07 was 347.8 ps::

   trunk: PASS gate arrival spread 6.5 ps, limit 30 ps
   trunk: FAIL clk_core insertion 352.6 ps, limit 350 ps
   trunk: PASS clk_core skew 57.8 ps, limit 80 ps
   trunk: PASS clk_lnk2 skew 59.6 ps, limit 80 ps

The gates are reached at 211 to 218 ps, about 9 ps later than on the estimate, and the
latest leaves are those of the ungated branches.

The final stage's slew report lists 12,763 violations, all on the scan-enable pins of scan
flops, with slews of about 549 ns (``g_vault[15].u_port.port_flit[69]$_DFF_P_/SE`` and
others). The cause is in the stitching stage, which connected every scan-enable pin back to
the ``scan_en`` port net. That undid the tree that placement had built and left its buffers
without loads. In the final database ``scan_en`` again has 12,691 pins. Commit b8181f1
connects only an unconnected scan-enable pin. Stitching the r07 placement with that change
gives the same 16 chains, and the pin of ``g_vault[15].u_port.port_flit[69]`` then sits on a
28-pin net driven by a BUFx24 of the tree. The routed database of this run keeps the fault,
and stitching, the clock tree and routing must run again.

The routed GDS picture is ``runs/pictures/routed.png``. It shows the outline and the macro
row, and no detail at that size.

``signoff run signoff/reedmace_xbar.toml --record`` was started on this database. When this
record was first written, the run had passed size, placement, design and structure, had found
antenna not applicable (the PDK has no antenna rules), and was still running. Its verdict and
the remaining checks are given in the next section.

First sign-off run
------------------

``signoff run signoff/reedmace_xbar.toml -j 8 --record`` on this database took about 45
minutes and ended::

   SIGNOFF FAIL reedmace_xbar (not signed off): 25 passed; failed: ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=7.8952e+05 power_mw=145.74 period_ns=1.111
   setup_slack_ns=0.011853 hold_slack_ns=-0.13522 timed_endpoints=60380 ...

DRC, LVS, routing, gatesim, power, mutants, goals and every logic and function check
passed. Functional setup and hold have no violation at SS, TT or FF, and slack fails only in
shift mode. The failures are listed below.

.. list-table:: Failures of the first sign-off run
   :header-rows: 1
   :widths: 24 76

   * - check
     - failure
   * - electrical
     - The 12,725 scan-enable pins above
   * - slack, shift-mode hold
     - 386 of 28,021 endpoints at SS (421 at TT, 548 at FF), the worst -135.2 ps from
       ``g_link[0].u_ingress.commit_gray[16]`` to the synchronizer
       ``g_link[0].u_read.u_commit_sync.meta[16]``
   * - slack, shift-mode removal
     - From ``rst_ctl_n`` to its reset synchronizer, -127.5 ps at SS, 6 of 12 endpoints
   * - slack, shift-mode output hold
     - ``lnk0_credit`` at TT and FF, -22.9 ps at worst
   * - ir
     - Static drop 8.87% on VDD (62.1 mV worst) and 5.5% on VSS (38.5 mV) against 2%, with
       the feed points on every second M9 strap at 43.2 um

Each miss is listed in ``signoff/pending``. That file was written after the run had started,
and the verdict is therefore FAIL rather than OPEN. The figures are in ``runs/signoff.csv``.

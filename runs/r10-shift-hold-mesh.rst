r10: scan-enable tree, split branches, shift-mode hold and the thickened mesh
=============================================================================

This run rebuilds from the stitched placement of r07 (stitching as fixed in b8181f1, so
the ``scan_en`` tree is kept) with the clock, hold and supply changes of commits f51f523
and 68513d6. It answers the four misses of the first sign-off run (r09): the undone
``scan_en`` tree, the clk_core insertion 2.6 ps over its limit, shift-mode hold, and the
static drop.

Clock tree
----------

The latest clk_core leaves of r09 were those of the ungated branch beside gate G4 (795
flops) and G5 (493 flops), whose trees needed one level more than the gated trees. The
stage now splits an ungated group of more than 400 flops across its longer side into two
branches, each with a separate buffer beside the gate. Larger trunk and branch buffers were
tried first on the same placement and made the latest leaf later (355.0 ps before repair
with BUFx12f and BUFx8, 363.6 ps with BUFx16f and BUFx12f, 380.5 ps with BUFx24 and
BUFx16f), because the root multiplexer and the half-tree taps then drive more input load.

Trunk report on the placement estimate (SS), before and after the split:

.. list-table::
   :header-rows: 1

   * - figure
     - r07 tree
     - split branches
   * - clk_core insertion
     - 347.8 ps
     - 339.5 ps
   * - clk_core skew
     - 60.5 ps
     - 49.7 ps
   * - latest ungated leaf (B4)
     - 347.8 ps
     - 336.9 ps (B4b)

Shift-mode hold
---------------

In shift mode ``scan_clk`` reaches every root, so the crossings between the link domains
and ``clk_core`` and the reset pins through their bypass become paths of one clock. The
r09 sign-off run found 386 hold endpoints failing at SS, the worst -135.2 ps
(``g_link[0].u_ingress.commit_gray[16]`` to ``g_link[0].u_read.u_commit_sync.meta[16]``),
and 6 removal endpoints from ``rst_ctl_n``. The clock-tree stage now ends with a hold
repair on the shift constraints alone, with the HB delay cells allowed::

   shift_hold: shift setup WNS 6211.0 ps, hold WNS -98.1 ps over SS and FF
   [INFO RSZ-0046] Found 3722 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2876 hold buffers.
   shift_hold_repaired: shift setup WNS 6210.6 ps, hold WNS 19.8 ps over SS and FF

Some of those buffers sit on the capture pins of ``u_allocator.head_length``, which the
``head_len`` crossing shares with paths inside ``clk_core``. Global route read clk_core
setup at -134.4 ps (78 endpoints, the worst ``u_allocator.waiting[4]`` to
``u_allocator.head_length[14]``), and the repair at global route recovered it::

   grt: clk_core setup WNS  -134.4 ps, TNS   -1271.6 ps,    78 failing at SS, hold 7.3 ps at FF
   repaired: clk_core setup WNS     0.0 ps, TNS       0.0 ps,     0 failing at SS, hold 10.1 ps at FF
   route: SLVT 0.7% of cells
   route: overflow after repair 0

The ECO stage therefore repairs shift-mode hold in a separate round after the
functional round, with the cells and nets of functional paths within 50 ps held. On the
r09 database (functional repair and rerouting left out) that round took shift hold from
-135.2 ps to +5.0 ps.

Static drop
-----------

The drop of r09 (8.87% on VDD) came from two causes. The feed points sat on every second
M9 strap only, and the east edge was 43 um from the nearest one. And at about 4 W/mm2 the
1.6 um M8 and M9 straps at a 21.6 um pitch spread the current of each point too thinly.
Each change was measured with ``signoff run --only ir`` on the r09 routing:

.. list-table::
   :header-rows: 1

   * - grid and feed points
     - VDD
     - VSS
   * - r09: one feed point per bump on every second M9 strap
     - 8.87%
     - 5.50%
   * - same grid, parent lattice centred on the core
     - 7.05%
     - 5.50%
   * - two more VDD and one more VSS strap per pitch on M8 and M9
     - 5.53%
     - 4.35%
   * - and a point where each parent strap crosses each M9 strap
     - 3.04%
     - 3.38%
   * - and M7 straps at 10.8 um instead of 21.6 um (grid rebuilt on the r09 routing, not
       routable as it stands)
     - 2.12%
     - 2.11%
   * - and M7 straps 0.288 um wide at 5.4 um (the same way)
     - 1.99% (13.9 mV)
     - 1.79%

The extra M8 and M9 straps go in at the final stage, since no signal uses those layers.
pdngen drops a new strap that comes within 1.6 um of the other supply's existing strap, so
the extra straps keep 2.4 um from it. With feed points on every strap, the remaining drop
sits in the macro row (up to 18 mV on cells between the macros, 21 to 24 mV at the macro
pins), where the M6 straps carry the current up to 10.8 um from the nearest M7 strap.
Denser M7 straps need a new grid before placement, so they are left to the next run. The
last row passes with 0.1 mV to spare, and that grid needs some further margin, for example
in the macro row.

Routing, ECO and the final database
-----------------------------------

``make finish`` ran the clock tree, global route, repair and detailed route from committed
files at f51f523 (with the shift round of 68513d6 added before the ECO stage began).
Detailed routing ended with no violation after five iterations in 2 h 13 min at 10
threads, peak 38.0 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:53:41, elapsed time = 02:12:47, memory = 32078.11 (MB), peak = 38013.74 (MB)

The ECO stage read the routed database with the project's extraction and found a
functional setup miss::

   eco: func mode routed setup WNS -4.9 ps, hold WNS 6.6 ps over SS and FF
   eco: 12 nets touch new or resized cells

Its repair touched 12 nets, but the detailed route that follows works over the whole
block. Pin access took 10 minutes, the first iteration 29 minutes and ended with 107
violations, and the second was still at 97 after 23 minutes. The stage was stopped there,
so that the sign-off run could finish in this session. The routed database was copied by
hand to ``7_eco.odb``, and ``make finish`` then wrote the final database, with the extra
M8 and M9 straps, and the GDS::

   finish: VDD has 54 straps on M8 and M9
   finish: VSS has 37 straps on M8 and M9
   worst slack max -3.6
   worst slack min 6.6
   Design area 17947 um^2 52% utilization.

The one failing endpoint is ``g_link[0].u_read.u_flush_sync.q`` to
``u_allocator.match_eop[2]`` (-3.6 ps at SS). The shift round of the ECO stage did not run,
so shift-mode hold on the routed wires has only the 20 ps margin of the repair after the
clock tree. A repair that routes only the touched nets, with the fillers kept, is needed
before the ECO stage can close the last picoseconds in reasonable time.

Project checks on the final database
------------------------------------

The trunk report on the final database with its extracted parasitics passes at both
corners (``make trunk-report`` with ``TRUNK_DB`` and ``TRUNK_SPEF``)::

   trunk: PASS gate arrival spread 9.6 ps, limit 30 ps
   trunk: PASS clk_core insertion 331.6 ps, limit 350 ps
   trunk: PASS clk_core skew 47.9 ps, limit 80 ps
   trunk: PASS clk_ctl insertion 343.1 ps, limit 420 ps
   trunk: PASS clk_lnk1 insertion 200.9 ps, limit 350 ps
   trunk: PASS clk_lnk2 skew 45.6 ps, limit 80 ps
   trunk: PASS 5336 of 7923 clk_core flops gated (67.3%), limit 60%
   trunk: 0 failures at SS
   trunk: PASS clk_core insertion 235.0 ps, limit 350 ps
   trunk: 0 failures at FF

The SLVT check reads 730 of 99,860 standard cells (0.7%). The four-state check passes.
The scan shift simulation on the stitched netlist passes all 16 chains (longest 1,038
flops, 1,520 shift cycles). It was not run on the routed netlist.

The routed picture below (``make routed-picture``) shows the signal and clock wires with
the supply grid hidden. The vault buses fill the north half, wires cross the macro row,
and the link ingress band lies in the south.

.. image:: pictures/routed.png

Sign-off runs
-------------

``signoff run signoff/reedmace_xbar.toml -j 8 --record`` on the final database took 47
minutes and ended::

   SIGNOFF FAIL reedmace_xbar (not signed off): 25 passed; failed: electrical; open: ir, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=7.9084e+05 power_mw=145.9 period_ns=1.111
   setup_slack_ns=-0.003576 hold_slack_ns=-0.1219 timed_endpoints=60380 ...

DRC, LVS, routing, grid, power, gatesim, mutants (30 of 30 and 17 of 20), goals and every
logic and function check passed. The ``scan_en`` tree holds, and no scan-enable pin is over
its slew limit. The electrical check found other slews over the 320 ps limit, 89 pins at SS
(the worst 658 ps on ``g_vault[15].u_port.stage_flit[14]`` SI, then inputs behind
``_099248_``, the ``scan_in6`` buffer and the ``scan_clk`` input of the clk_lnk3 root
multiplexer), and ``scan_clk`` meets the root multiplexers with no port buffer. Their causes
are not traced yet. Slack misses functional setup by 3.6 ps on one endpoint and, in shift
mode, hold by 121.9 ps at SS on 54 endpoints (the worst from
``g_link[0].u_ingress.error_flags[2]`` to ``u_ctl_regs.u_link_error_sync.meta[2]``) and
removal from ``rst_ctl_n`` by 50.9 ps. The repair after the clock tree had left shift hold at
+19.8 ps on estimates, so routing moved those paths by up to 140 ps, which is not explained
yet. Static drop is 3.04% on VDD and 3.38% on VSS.

.. list-table:: Sign-off of run r09 and of this run
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - r09
     - r10
   * - verdict
     - FAIL (ir, slack and electrical failed)
     - FAIL (electrical failed, ir and slack open), OPEN on the repeat
   * - functional setup at SS
     - no violation
     - -3.6 ps on one endpoint
   * - shift-mode hold at SS
     - -135.2 ps, 386 endpoints
     - -121.9 ps, 54 endpoints
   * - shift-mode removal from ``rst_ctl_n``
     - -127.5 ps, 6 endpoints
     - -50.9 ps
   * - slew
     - 12,725 scan-enable pins
     - 89 pins, none of them a scan enable
   * - static drop, VDD and VSS
     - 8.87% and 5.5%
     - 3.04% and 3.38%
   * - power
     - 145.74 mW
     - 145.9 mW

The shift-mode misses come from the flow's timing, not from routing. The shift constraints
hold ``scan_en`` at 1, and an ICG whose test enable is held at 1 passes no clock edge in
OpenSTA. Every register behind a gate (``clk_ctl`` and the regional gates) was therefore
untimed in the hold repair after the clock tree. Sign-off times them. The worst path has no
delay cell at all: ``g_link[0].u_ingress.error_flags[2]`` launches at 194.5 ps on the link
tree, and ``u_ctl_regs.u_link_error_sync.meta[2]`` captures at 364.7 ps behind the
``clk_ctl`` gate. On the database after the global-route repair, with placement estimates,
shift hold read +3.1 ps with ``scan_en`` held and -109.4 ps on that path with ``scan_en``
left free. ``flow/shift_hold.tcl`` and the shift round of the ECO stage now leave ``scan_en``
free, but the routed database of this run predates that change. Run on the repaired
clock-tree database of the previous session, the changed stage found the gated paths and
repaired them on estimates::

   shift_hold: shift setup WNS 6103.9 ps, hold WNS -106.7 ps over SS and FF
   [INFO RSZ-0032] Inserted 3509 hold buffers.
   shift_hold_repaired: shift setup WNS 6103.9 ps, hold WNS 19.4 ps over SS and FF

The electrical row of ``signoff/pending`` was written after this run had started, so the run
was repeated on the same database with every miss listed. A repeat with ``-j 6`` beside the
first run and ``make views`` was ended by the kernel's out-of-memory killer (a 15 GB process)
after 8 of its checks. It was started again alone with ``-j 8 --record``. That run took 42
minutes and ended::

   SIGNOFF OPEN reedmace_xbar (not signed off): 25 passed; open: ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the same as the first run's and are in ``runs/signoff.csv``.

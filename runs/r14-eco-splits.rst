r14: slew splits in the ECO stage, one detailed route, SIGNOFF PASS
===================================================================

This run is ``make signoff`` at commit 38a2018 in the build folder of run r13. Against
r13 (commit 463eba5) only the ECO stage's script and its make rule changed, so every
stage up to the detailed route was kept by its content hash: its inputs are those of
r13, which was built from an empty build folder. The ECO stage, the final database, the
GDS, the sign-off command with ``--record`` and the project's own checks ran again.
The views were then written again and compared with the database. The documents and
the sign-off figures were committed afterwards (ea5e771 and later), and none of those
commits touches a stage's inputs.

Causes
------

**Clock slew.** The r13 sign-off run read 64.2 ps at TT on 8 of 14,048 register clock
pins, all on ``clknet_leaf_1_g_link[2].g_ram[0].u_ram.rclk``. A probe of the r13 final
database with sign-off's TT parasitics read the leaf as one BUFx12f at (170, 69) um
driving 30 registers: 22 within 15 x 6 um just south of it, and 8
(``xbar_flit[114]``, ``[115]``, ``[117]`` to ``[121]`` and ``address_eop``) in one row
at (149 to 164, 82) um. The
driver's output read 20.1 ps, and the wire added 20.9 ps of delay to the farthest
register. The net's route in the final DEF reaches that row by a detour: down and
east from the driver on M3 and M4, back west on M2 and M4 at y = 62 um, north on M5
and M3 at x = 164 um, and west on M2, M3 and M4 at y = 82 um, about 60 um of wire
for a register 34 um away, half of it on M2 and M3. The slew is therefore in the
wire, as in r12's ``clk_ctl`` leaf. The leaf spans about 50 um (width plus height),
under the tree stage's 85 um split threshold, and its placement estimate was 50.9 ps.

**Electrical.** As recorded in r13: ``net7033``, one BUFx24 driving the ``A2`` inputs
of 91 AO221 cells over 35 x 16 um with 35.9 fF of routed wire, read 354 ps at FF. The
stock slew repair of the ECO stage works from placement estimates and did not see it.

Fix
---

The ECO stage (``flow/eco.tcl``) now runs five steps on the routed database:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - step
     - what it does
   * - extract
     - Writes ``7_route.spef``, the one extraction that both repair rounds read.
   * - clock
     - Times the routed database at TT on that extraction and lists each register clock
       pin over 57 ps, 3 ps under the limit.
   * - repair, func
     - Moves the listed pins of each leaf to a new BUFx12f at their centroid. Cuts each
       net with a load over the slew limit on the extraction in halves at the median of
       its longer side until each part has at most 24 loads within 25 um, with a BUFx6f
       at each part's centroid. Runs the stock slew, setup and hold repairs, legalizes
       the new cells, reroutes the changed nets globally, and writes ``7_eco_func.odb``
       without a detailed route.
   * - critical
     - Lists the pins of functional paths within 50 ps of their limit.
   * - repair, shift
     - Repairs shift-mode hold off those pins, and routes the changes of both rounds in
       one detailed route.

The log of the clock step::

   eco: 8 register clock pins over 57.0 ps at TT, written to build/flow/results/7_route_clock.txt

The stage's own TT extraction read those pins at 60.2 to 64.0 ps, against sign-off's
60.4 to 64.2 ps.

ECO stage
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r13
     - r14
   * - functional round, own extraction: setup at SS, hold over SS and FF
     - +9.9 ps, +3.6 ps
     - +9.9 ps, +3.6 ps
   * - slew pins over 320 ps (functional mode, scan pins free)
     - 45 on 2 nets
     - 45 on 2 nets
   * - clock pins over 57 ps at TT
     - not read
     - 8 on 1 leaf
   * - functional changes
     - 1 buffer (stock slew repair), 2 nets
     - 1 leaf buffer for the 8 clock pins, ``net7033`` (91 loads) cut in 5 parts and
       ``net7135`` (70 loads) in 4, in all 10 cells and 13 nets. The stock repairs then
       found nothing.
   * - shift round: hold before repair, over SS and FF
     - -32.0 ps
     - -32.4 ps (functional changes without parasitics)
   * - shift-mode hold buffers, nets rerouted by that round
     - 93, 186
     - 95, 190
   * - detailed routes
     - 2 (64 and about 30 minutes)
     - 1: pin access 6 min, passes of 366, 94, 82, 3, 3 and 0 violations, 42 min, 40.2 GB
       peak at 14 threads
   * - stage time
     - 1 h 50 min
     - 63 min
   * - final cell area
     - 18,521 um\ :sup:`2` (53%)
     - 18,523 um\ :sup:`2` (53%)

The shift round reads the routed extraction, so the nets that the functional round
changed are timed there with their old parasitics, and its new nets without any. That
round's count of 0 slew violations comes from those readings. Sign-off's extraction of
the final database is what shows the slew closed.

Sign-off run
------------

``make signoff`` ran the command with ``--record``::

   PASS  clocks       25 of 25 items passed, 1886 s
   PASS  electrical   13 of 13 items passed, 583 s
   PASS  slack        39 of 39 items passed, 588 s
   PASS  ir           2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 2113 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  exceptions   3 of 3 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 2289 s
   figures: bench_line_rate_permille=1000 bench_idle_latency_cycles=12 synth_cells=93368 die_area_um2=35897 core_area_um2=34821 cell_area_um2=13854 wire_length_um=7.7312e+05 power_mw=146.37 period_ns=1.111 setup_slack_ns=0.009759 hold_slack_ns=0.004862 timed_endpoints=60362 exceptions=23 excepted_endpoints=3004 max_delays_ns=4.613
   SIGNOFF PASS reedmace_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - r13
     - r14
   * - register clock slew at TT, worst
     - 64.2 ps, 8 pins over 60 ps
     - 43.8 ps (``g_link[2].u_read.flush_done``), 0 pins over
   * - data slew, worst
     - 353.9 ps at FF, 36 pins over 320 ps
     - 282 ps at SS (``_097039_/B2``), 0 pins over
   * - setup, functional mode at SS
     - +9.9 ps
     - +9.8 ps, ``g_link[1].u_read.u_flush_sync.q`` to ``u_allocator.head_length[80]``
   * - hold, worst (shift mode, FF)
     - +4.7 ps
     - +4.9 ps, and +7.2 ps in functional mode at FF
   * - static drop, VDD and VSS
     - 1.51%, 1.76% at 146.4 mW
     - 1.51%, 1.76% at 146.4 mW
   * - port skew, clk_core at SS
     - not recorded
     - 21.2 ps against 55.6 ps

The mutant draw caught 30 of 30 in all modules (one other proved equivalent) and 17 of
20 in the control logic (bar 14). The three control survivors are a stuck
``lnk_reset & flush_seen`` term of ``flush_complete`` in ``g_link[3].u_ingress``, a
stuck ``address_valid`` term of ``group_busy`` in ``g_link[1].u_read`` (a read-side gate
enable held open), and ``group_enable`` stuck at 1 in ``u_clock_ctrl`` (a gate held
open). The last two change power only, not the ports. The first was probed with a
throwaway directed case on every link, in five scenarios: a reset in the link cycle after
the second of two tails to a vault with an empty pool, a second reset after a packet sent
at the first credit, 16 packets queued behind an empty pool, a second reset one link
cycle after the first credit, and a link reset inside a core reset. Every check of the
testbench passed on the mutant. The only difference at the ports was the first credit
after the reset, one link cycle earlier (14 against 15 link cycles with 16 packets
queued, 23 against 24 inside a core reset). The interface document bounds that credit
from above only, so no test of a documented rule can catch the mutant: the link's
read-pointer wait already covers the flush, and flush done follows the last read-pointer
step by about one link cycle. All three stay listed as weaknesses. The first rests on
those runs and on reasoning, not on a proof.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - r14
   * - trunk report, SS
     - Spread 8.6 ps. ``clk_core`` insertion 347.4 ps (2.6 ps to its 350 ps limit) and
       skew 35.9 ps, ``clk_ctl`` 370.3 ps and 40.4 ps, links at most 218.6 ps and
       66.5 ps. Gated share 67.3%, and every gate enable met. The ``g_link[2]`` read
       group's latest leaf went from 331.9 ps (r13) to 338.1 ps, the cost of the new leaf
       buffer
   * - trunk report, FF
     - spread 8.3 ps, ``clk_core`` insertion 255.8 ps, skew 36.6 ps, links' skew at most
       70.4 ps
   * - compare-views
     - PASS: 2,807 LEF pins against 2,807 terminals, 61 supply shapes, Liberty setup and
       hold equal to the block's timing, clock to output within 4.3 ps (SS), 3.1 ps (TT)
       and 2.5 ps (FF)
   * - scan shift
     - PASS: 16 chains, longest 1,038 flops, 1,520 shift cycles on the final netlist
   * - four-state check
     - PASS: 4,582 samples, 0 unknown values
   * - SLVT share
     - PASS: 918 of 104,554 standard cells (0.9%)
   * - floorplan check
     - PASS: utilization 48.5% placed, bands at 39.7%, 10.6% and 48.2%

``make signoff`` ended with ``7 passed, 0 failed``. The trunk report's excerpt is in
``runs/r14-trunk-report.txt``.

Skew of clk_lnk2
----------------

The trunk report gives ``clk_lnk2`` a skew of 66.5 ps at SS (70.4 ps at FF), against 30.6,
30.7 and 48.4 ps on the other links. The cause is one net of link 2's own tree. Each link
tree is built by the tree builder from the link's clock multiplexer, and only the
``clk_core`` roots are balanced afterwards. In link 2 the level-3 buffer
``clkbuf_2_2_0`` stands in the macro channel between link 2's last SRAM and link 3's
first, at (197.1, 36.3) um, and its net ``clknet_2_2_0`` drives 16 leaf buffers along the
south band from x = 164 to 243 um, the widest quadrant of any link tree. The four far
leaves (``clkbuf_leaf_28`` to ``clkbuf_leaf_31``) clock 120 of link 2's ingress flops
(``u_read_sync``, ``commit_slot``, ``speculative_slot``), which placement put 15 to 48 um
east of link 2's macros. Global route reaches them by leaving the channel to the west,
dropping to y = 4 to 6 um and running back east, about 106 um of wire to a leaf 57 um
away. That net's wire delay grows from 45.6 ps on the placement estimate to 64.0 ps on
global-route parasitics, while the other level-3 nets grow by 2 to 4 ps.

.. list-table:: clk_lnk2 skew at SS, rebuild r16
   :header-rows: 1
   :widths: 40 20 20 20

   * - database
     - earliest sink (ps)
     - latest sink (ps)
     - skew (ps)
   * - after the tree (``6_cts.odb``, placement estimate)
     - 172.5
     - 215.1
     - 42.5
   * - global route (``7_1_grt.odb``)
     - 177.6
     - 240.7
     - 63.1
   * - routed and extracted (r14 trunk report)
     - 152.1
     - 218.6
     - 66.5

The figure is the spread over all 1,508 sinks of the tree. Link 2's 135 port registers
span 14.0 ps on the global route, and the 66.5 ps is inside the 80 ps skew target. Only
an edit of the tree would change it, such as a separate buffer east of the channel for
those four leaves or a direct route for ``clknet_2_2_0``. Release 1.1 does not touch the
tree, so it keeps this figure. The routed arrivals of r16 were not read for this analysis.

Rebuild from an empty folder (r15)
----------------------------------

``make route`` ran at commit 246dd37, whose stage inputs equal those of 38a2018, in an
empty build folder. Each database it wrote had the same MD5 sum as r13's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - database
     - MD5 in r13 and r15
   * - ``1_synth.v`` (93,384 cells)
     - byte for byte equal (``cmp``)
   * - ``5_stitch.odb``
     - 435df998721b52bbfabad81974ea03c6
   * - ``6_1_cts.odb``
     - c92d6bfb2202ccd59fd1e3def06a6a0d
   * - ``6_cts.odb``
     - aef6ccbcdc91379c8e17c3627e3624dd
   * - ``7_1_grt.odb``
     - 8de469d97e1ce59b5ee373e820930c5b
   * - ``7_2_repair.odb``
     - 89571f4694bab12731433efd45eded26

The scan chain list was equal too. The detailed route of r15 was stopped unfinished at
the end of the session.

The MD5 sum of ``7_2_repair.odb`` is not stable from run to run. A later rebuild from an
empty folder at commit 43731ea wrote 159f39964e2941ae9cc6a798ef778064 there, with every
earlier database equal and every later figure equal. In run r16 (another machine, an
empty folder) the routing stage first wrote 89571f4694bab12731433efd45eded26, equal to
r13 and r15. That run was stopped in the detailed route, and the stage ran again on the
same inputs and wrote 4a3934b2894cbc129f89f18a3297555f. The repair lines of both logs
(buffers, resized cells, slack, area and overflow) are equal, line for line. The timing
repair at global route therefore writes a database whose bytes can differ while its
reports do not, and an MD5 sum there shows only that a run repeated exactly, not that it
differed in substance. ``7_1_grt.odb`` and every earlier database were equal in all
these runs.

Not run
-------

No stage before the ECO stage ran again in r14, and no stage after global route has been
rebuilt from an empty folder at this flow. The ECO stage's split steps were first tried on the r13 routed database
in a scratch folder, up to the start of the shift round's detailed route, which was then
stopped. That trial gave the same counts as r14.

Release run
-----------

After ``runs/signoff.csv`` was committed (ea5e771), ``signoff run
signoff/reedmace_xbar.toml --release`` ran on that tree and the r14 build::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS reedmace_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled its recorded value. This run and that commit are release 1.0.

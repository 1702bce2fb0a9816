r18: Release 1.2 from an empty build folder
===========================================

Run r18 built release 1.2 with one ``make signoff`` from an empty build folder. Run r20
(record *r20: Release 1.2 signed off*) later replaced the r18 and r19 databases. It
started at 22:26 on commit cd7cf98, whose stage inputs (RTL, constraints, flow scripts
and make rules) are those of every later commit of this session; the working tree
held uncommitted document changes only. The flow took 1 h 37 min to the GDS: synthesis
5 min, floorplan to scan stitching 4, the tree stage 6, global route and repair 12,
detailed route 36 (0 violations), the routed ECO 31 (0 violations), the final database
and GDS 3. The views took 7 min and the sign-off command 27 min.

``make signoff`` ended ``7 passed, 2 failed``. The sign-off command gave **SIGNOFF FAIL**
(25 passed; failed: crossings, drc, goals), and the trunk report failed at SS. Release
1.2 is therefore **not signed off**. ``signoff run --release`` was not run: with an
open pending row and failed checks it cannot pass.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.1 (r16)
     - 1.2 (r18)
     - goal or limit
   * - hold buffers, final database (``scripts/count_hold_buffers.tcl``)
     - 14,239 (1,258.6 um\ :sup:`2`)
     - **3,314** (259.3 um\ :sup:`2`: 1,510 ``HB4xp67`` and 1,804 ``HB1xp67``, RVT)
     - at most 7,119: met
   * - ``cell_area_um2``
     - 13,855.1
     - 12,912.1 (without hold buffers 12,652.8; 1.1: 12,596.4)
     - at most 12,850: **missed** by 62 um\ :sup:`2`, pending
   * - ``power_mw``
     - 146.372
     - 145.281
     - at most 145.4: met
   * - power split: macros, clock, sequential, combinational, leakage (mW)
     - 110.22, 9.70, 15.98, 10.47, 2.22
     - 110.21, 9.78, 16.05, 9.25, 2.21
     -
   * - worst setup slack
     - +9.9 ps (func, SS)
     - +18.7 ps (func, SS)
     - no lower: met
   * - worst hold slack, shift mode
     - +4.9 ps (FF)
     - +5.7 ps (FF)
     - no lower: met
   * - worst hold slack, functional
     - +7.2 ps (FF)
     - +6.0 ps (FF)
     - no lower: **missed** by 1.2 ps
   * - ``clk_core`` insertion at SS
     - 347.6 ps
     - 350.8 ps (ungated branch ``B4b``)
     - at most 350 (limit), no higher than 1.1: **missed**
   * - trunk spread at SS and FF
     - 8.6 ps
     - 12.4 and 12.1 ps
     - 30 ps: met
   * - DRC
     - pass (r16)
     - 4 markers of M6.W.3
     - none: **failed**
   * - scan shift, four-state check, SLVT share, floorplan check
     - pass
     - pass (16 chains, longest 1,038; SLVT under 1.1%)
     - pass
   * - ports, pin shapes and order, outline, macros
     - r16
     - equal to 1.1's
     - equal: met

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - repair
     - 1.1 (r16)
     - 1.2 (r18)
   * - functional, after the tree
     - 6,647 (4,714 endpoints, 15 ps)
     - 1,138 (310 and 855 endpoints in the two passes, 5 ps)
   * - shift mode, after the tree
     - 7,470 (7,692 endpoints, 20 ps)
     - 1,602 (956 and 603 endpoints, 10 ps)
   * - functional, after global route
     - 27 (26 endpoints, 10 ps)
     - 182 (3 and 170 endpoints, 10 ps)
   * - routed ECO, functional and shift
     - 95 (89 endpoints, 5 ps)
     - 3 and 383 (6 ps)

The tree stage re-linked the chains: ``cts: scan hops within one leaf 8429 before and
12006 after ordering, chain wire 28192 um before and 28786 um after``. Only 138 hold
buffers of 1.2 end on a scan input, against 8,273 in 1.1.

Ports, pins, outline and macros
-------------------------------

``scripts/dump_outline.tcl`` wrote the die and core boxes, all 2,807 ports with every
pin box and layer in database order, and the 16 macros with their masters, locations
and orientations, for the 1.1 final database (r16) and the 1.2 one. ``diff`` found no
difference. The LEF views of both were also compared pin by pin: 2,805 signal pins,
equal in order and in every rectangle, and the same size, 266.436 by 134.730 um.

The tool's own lines
--------------------

::

   eco: func mode routed setup WNS 25.2 ps, hold WNS 3.4 ps over SS and FF
   eco: func mode setup WNS 25.2 ps, hold WNS 6.3 ps after repair, new nets without parasitics
   eco: shift mode routed setup WNS 5853.3 ps, hold WNS -44.6 ps over SS and FF
   eco: 383 new cells, 0 resized cells, 762 nets rerouted, 0 violations after detailed route
   hold_count: 3314 hold buffers, 259.3 um2, of 94441 standard cells
   hold_count: PASS 3314 hold buffers, at most 7119
   trunk: FAIL clk_core insertion 350.8 ps, limit 350 ps
   FAIL  crossings    8 of 9 items passed, 136 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: _159280_ (clk_core) to g_link[0].u_ingress.hash_field_a[0] (clk_lnk0), ...
   FAIL  drc          3 of 4 items passed, 1138 s
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (116.92, 82.58) in reedmace_xbar, (116.52, 82.58) in reedmace_xbar, (45.26, 128.66) in reedmace_xbar and 1 more; stock blocks have none
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   FAIL  goals        7 of 9 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.005987 (at least 0.007209)
           fail cell_area_um2: 12912 (at most 12850) [open: ...]
   SIGNOFF FAIL reedmace_xbar (not signed off): 25 passed; failed: crossings, drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed, and why
--------------------

1. **Crossings.** Synthesis of the 1.1 RTL left three HASH_SEL flops without a name,
   not two as in 1.0, and the configuration listed two. The third, ``_159280_`` (FIELD_A
   bit 0), is now listed (commit c2a3842), found as the only unnamed start point in the
   fan-in of ``hash_field_a[0]``. The check passed alone on the r18 database with the
   new list (section below). The netlist needs no change.
2. **DRC, M6.W.3.** The four markers are the two ends of two wrong-way M6 pieces of the
   trunk: ``clock_trunk_centre_3_out`` at (116.56 to 116.89, 82.58) and
   ``clock_trunk_half0_1_out`` at (44.70 to 45.23, 128.66). The trunk's own wire rule is
   0.064 um wide on M6, twice the minimum width, and the rule bars a wrong-way width that
   is an even multiple. The final DEF holds 8 wrong-way M6 pieces on trunk nets; the
   deck's windows covered two. **1.1 has the same fault:** its DEF holds 3 such pieces
   (``clock_trunk_centre_2_out`` and ``clock_trunk_half0_1_out``), outside the windows
   that its sign-off runs drew. The fix is a trunk rule whose M6 width is no even
   multiple of 0.032 um, or no wrong-way M6 on the trunk; it changes the tree stage and
   was not run.
3. **Functional hold at FF, +6.0 ps against 1.1's +7.2 ps.** The ECO margin of 6 ps
   rested on r16, where the ECO's own extraction read the worst functional endpoint
   3.6 ps below sign-off. Here its worst endpoint after repair read +6.3 ps and sign-off
   +6.0 ps, so the offset is not a constant. A functional ECO margin of 9 ps would cover
   1.1's floor with this run's offset; it was not run.
4. **clk_core insertion 350.8 ps at SS.** The latest sink hangs on the second half of
   ungated group 4 (``B4b``, 404 sinks, 332.6 to 350.8 ps). The 1.2 netlist put 808
   sinks in that group against 790 in r16, and the tree that the builder made under that
   branch is one step later. No hold change touches the clock; the tree comes out of a
   new synthesis and placement. Not mended in this run.
5. **Cell area 12,912.1 um\ :sup:`2`.** Hold buffers fell by 999.3 um\ :sup:`2`, but
   the cells without hold buffers are 56.4 um\ :sup:`2` larger than 1.1's (12,652.8
   against 12,596.4), because the 1.1 RTL was synthesized afresh; before any hold repair
   the tree-stage database was 12,478.3 um\ :sup:`2` against 1.1's 12,403.1. What 1.2
   still delays is real misses: macro inputs, input ports, and shift-mode paths between
   the link trees and the ``clk_core`` tree. Three attempts were made (derived margins
   with HB cells, chains re-linked by leaf, two-pass HB4xp67 and HB1xp67 repair); the
   miss stays in ``signoff/pending``.

Crossings on the new list
-------------------------

``signoff run signoff/reedmace_xbar.toml --only crossings`` on the r18 database with the
list of commit c2a3842::

   PASS  crossings    9 of 9 items passed, 74 s
   SIGNOFF PARTIAL reedmace_xbar (not signed off): 1 passed; not run: ...

Continuous integration
----------------------

``.ci/run`` at commit cd7cf98, in a clean clone with an empty HOME, passed in 626 s on
this machine while the flow ran beside it (the flow to placement and the early sign-off
run 113 s of that; mutants 339 s). The CI service's own time for this commit is not
known here.

r19: the routed ECO again, on r18's routed database
---------------------------------------------------

Commit 49da263 changed only ``flow/eco.tcl``: the trunk nets take a rule of 0.160 um
on M6 (a width of the layer's width table and an odd multiple of the minimum) and are
routed again in the ECO, and the functional ECO hold margin is 9 ps. Run r19 copied the
r18 build folder and ran ``make signoff`` on it, so the stages up to the detailed route
were kept by their content hashes and the ECO, the final database, GDS, views, sign-off
command and own checks ran again. It is not a build from an empty folder.

::

   eco: 6 trunk nets take the 0.160 um M6 rule
   eco: func mode setup WNS 25.2 ps, hold WNS 9.0 ps after repair, new nets without parasitics
   eco: 383 new cells, 0 resized cells, 762 nets rerouted, 0 violations after detailed route
   PASS  crossings    9 of 9 items passed, 116 s
   PASS  drc          3 of 3 items passed, 1103 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.007097 (at least 0.007209)
           fail cell_area_um2: 12914 (at most 12850) [open: ...]
   SIGNOFF FAIL reedmace_xbar (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   trunk: PASS clk_core insertion 349.2 ps, limit 350 ps
   hold_count: 3345 hold buffers, 261.1 um2, of 94472 standard cells

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r16)
     - 1.2, r18
     - 1.2, r19
   * - hold buffers
     - 14,239
     - 3,314
     - 3,345
   * - ``cell_area_um2``
     - 13,855.1
     - 12,912.1
     - 12,913.9 (goal 12,850: missed)
   * - ``power_mw``
     - 146.372
     - 145.281
     - 145.280 (split 110.21, 9.77, 16.05, 9.25, 2.21)
   * - worst setup
     - +9.9 ps
     - +18.7 ps
     - +18.6 ps
   * - worst hold, shift / functional (FF)
     - +4.9 / +7.2 ps
     - +5.7 / +6.0 ps
     - +5.3 / +7.1 ps (functional missed by 0.1 ps)
   * - ``clk_core`` insertion at SS; trunk spread
     - 347.6 ps; 8.6 ps
     - 350.8 ps; 12.4 ps
     - 349.2 ps (within the limit, above 1.1's); 17.7 ps
   * - DRC, crossings
     - pass
     - fail, fail
     - pass, pass
   * - ports, pins, outline, macros
     - r16
     - equal to 1.1's
     - equal to 1.1's

The new trunk rule left 22 wrong-way M6 pieces of 0.160 um on the trunk, which the deck
passed in its windows. The functional margin of 9 ps gave +7.1 ps in sign-off, because
the ECO's own extraction read the worst functional endpoint 1.9 ps above sign-off this
time (r18: 0.3 ps). That goal and the cell area stay in ``signoff/pending`` (commit
d536abd). ``signoff run signoff/reedmace_xbar.toml`` on the r19 database with those rows
then gave::

   OPEN  goals        7 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN reedmace_xbar (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

That run was outside ``make signoff``. ``make signoff`` on r19 ended ``8 passed, 1 failed``:
the sign-off command failed (goals), and the four-state check, SLVT share, floorplan
check, trunk report at SS and FF, scan shift, hold count (``hold_count: PASS 3345 hold
buffers, at most 7119``) and the views comparison passed. ``make hold-count-selftest``
rejected a bar of 10 buffers.

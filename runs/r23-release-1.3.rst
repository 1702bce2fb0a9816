r21 to r23: Release 1.3 with spare cells
=========================================

Release 1.3 is release 1.2 with 70 groups of spare gates and flops spread over the
standard-cell area, so that a later logic fix can be made in the metal layers alone.
The RTL, the ports, the outline, the macros and the clock plan are those of 1.2. Run
r23 built it with one ``make signoff`` from an empty build folder at commit 18fca05.
The flow took from 09:10 to 10:47 to the GDS, and the views and the sign-off step
followed. ``make signoff`` ended ``10 passed, 0 failed``, and the sign-off command gave::

   SIGNOFF PASS reedmace_xbar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run's checkout lay outside the project's workspace, where sign-off finds no lock,
so ``lock`` read N/A there. ``runs/signoff.csv`` holds r23's figures, and ``signoff run
--release`` then ran on r23's database in the workspace (section *Release run*).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - run
     - commit
     - what it was for
   * - r21
     - 5304ed7, r20's synthesis
     - Trial of the spares from placement to global route on 1.2's synthesis, with the
       first mix (1,416 cells, no buffer or delay cell). Placement read exactly r20's
       slack (``place: clk_core WNS -168.2 ps``), the tree stage 342.6 ps of
       ``clk_core`` insertion against r20's 343.0 ps, and the global-route repair ended
       at +37.0 ps setup and +8.6 ps hold (r20: +39.9 ps). The review of the plan
       measured its cases on this trial.
   * - r22
     - e483741
     - ``make signoff`` with the final mix and a synthesis that kept the three HASH_SEL
       flops' names. Stopped after the GDS, then the sign-off command ran on its
       database: ``SIGNOFF FAIL``, 27 passed, goals failed (shift-mode hold +1.9 ps
       against +4.9 ps). The trunk report read ``clk_core`` insertion 354.5 ps at SS,
       over the 350 ps limit.
   * - r22e
     - r22's routed database
     - A routed ECO that put a repeater halfway along each clk_core leaf feed over
       50 um whose registers arrived after 340 ps. It made those leaves later
       (364.6 ps), and it is not in the flow.
   * - r23
     - 18fca05
     - Release 1.3: ``make signoff`` from an empty build folder.

Causes and fixes
----------------

1. **Spares.** The placement stage creates the groups after global placement and the
   tie split, from the plan in ``flow/spare_plan.tcl`` (specification, section *Spare
   cells*). Each group's cells go to the free sites nearest its point, FIRM, with one
   tie cell per group, dont_touch on gates and ties and supply pins connected at once
   (``global_connect`` skips dont_touch cells)::

      spares: spare_vault_48 at 8.2 119.0 um, 23 cells
      spares: 1644 cells in 70 groups, 187.8 um2

2. **Review.** A review that read only the requirements and the changed plan gave
   DR-26 to DR-36. It added the buffer, the two delay cells and the allocator's
   async-reset flop to the mix, and it changed the metal-only procedure: a gate is
   taken from the nearest group of any region, a spare flop is clocked from a leaf with
   the root of the registers that it joins, untouched nets are held in the fix's route,
   and the frozen check keeps the base layers and the placement but not the netlist.
3. **Regional gates in the testbench.** Two control mutants of 1.2's draw hold a
   regional gate open and change nothing at the ports. The specification now states
   when each gate is closed, and the testbench checks it in its RTL runs
   (``tb/run.sh`` defines ``GATE_ENABLE_CHECK``). ``make test`` also runs the check on
   two mutated copies of the RTL and needs both to fail
   (``gate mutants: group_enable PASS, gate G0 enable is 1``). Sign-off's bench rules
   allow no reference into the design, so sign-off builds the bench without the check,
   and its draw still lists mutants 102 and 108 as survivors.
4. **HASH_SEL names.** The stock synthesis script rebuilds three HASH_SEL flops in
   ``opt_dff`` after it names the flops, so they keep generated names and the crossing
   lists them by instance. Running ``opt_dff`` once before the naming step kept every
   name with a netlist of the same connections and the same 92,863 cells, and r22 was
   built with it. It renumbers the generated names of later cells, however, and with
   them the placer's order. r22's placement then led to two ungated leaves fed across
   the macro row (split buffers 56 and 60 um from their drivers, input slew 72 and
   96 ps at SS), and ``clk_core`` reached 354.5 ps. Release 1.3 therefore keeps 1.2's
   synthesis, and the crossing entry keeps the three names with that reason.
5. **Long clock feeds.** r22e tried the direct cure on r22's routed database. The
   repeaters landed beside the macros, and their two wires around the macro row were
   slower than the one they replaced (``clkbuf_leaf_11_clock_branch6_out`` from 337.9
   to 359.5 ps). The idea is left out.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.3 target
     - 1.2 (r20)
     - 1.3 (r23)
   * - spare cells (own check)
     - planned mix, at most 256 um\ :sup:`2`
     - none
     - 1,644 in 70 groups, 187.8 um\ :sup:`2`
   * - farthest cell from a spare of each kind (own check)
     - at most 40 um
     - ``-``
     - 34.4 um (placed database)
   * - ``cell_area_um2``
     - at most 13,050
     - 12,792.3
     - 12,985.3
   * - cell area without the spares (own check)
     - at most 12,850
     - 12,792.3
     - 12,797.5
   * - ``power_mw``
     - at most 145.5
     - 145.336
     - 145.362
   * - power split: macros, clock, sequential, combinational, leakage (mW)
     - ``-``
     - 110.20, 9.94, 16.07, 9.12, 2.21
     - 110.20, 9.96, 16.08, 9.12, 2.21
   * - leakage of the spares at TT (own check)
     - stated
     - ``-``
     - 1.84 uW
   * - worst setup slack (SS)
     - at least +20 ps
     - +27.3 ps
     - +22.5 ps
   * - worst hold slack, shift / functional (FF)
     - at least +4.9 / +7.2 ps
     - +5.3 / +10.9 ps
     - +7.6 / +8.1 ps
   * - hold buffers (own count)
     - at most 3,632
     - 3,302
     - 3,319 (261.5 um\ :sup:`2`)
   * - ``clk_core`` insertion at SS (FF)
     - at most 345 ps
     - 342.3 (251.2) ps
     - 343.5 (250.3) ps
   * - trunk spread, largest domain skew at SS
     - 30 ps, 80 ps
     - 15.7, 55.4 ps
     - 9.9, 56.8 ps
   * - SLVT share of the logic cells
     - under 25%
     - 1.0%
     - 0.9% (862 of 93,025; spares 1,504 LVT and 140 RVT)
   * - control mutants caught
     - bar 14 of 20
     - 17 of 20
     - 18 of 20
   * - static drop, wire length, DRC
     - 2%, ``-``, 0
     - 1.76%, 747,441 um, 0
     - 1.76%, 748,862 um, 0

The 1.3 figures are sign-off's on r23's final database, except the rows marked as own
checks, which come from ``make signoff``'s own items on the same database.

Equal to 1.2
------------

``scripts/dump_outline.tcl`` on 1.2's and 1.3's final databases (r20 and r23) wrote the
die, the core, 2,807 ports with their layer and shape, and 16 macros with their place
and orientation, and ``diff`` found no difference. The 5 trunk buffers, the 10 branch
buffers and the nine gates have the same masters and places as in r20, except gate G3,
which stands 0.05 um (one site) aside. Scan shift passed through 16 chains, the longest
of 1,038 flops (``scan_shift: PASS 16 chains, longest 1038 flops, 1520 shift cycles``),
and sign-off's crossings check passed, so no chain ends on a synchronizer's first
stage. The stitched chain list equals r21's, which equalled r20's, because the chains take
only scan flops and the spares are plain flops.

Spares
------

The spare check on r23's final database against its placed one::

   spares: counted 70 groups against 70 in the plan, regions alloc, ctl, lnk0, lnk1, lnk2, lnk3, read0, read1, read2, read3, vault
   spares: 184 spare flops measured, 0 more than 15.0 um from a register clock pin of their domain
   spares: 1644 spare cells, 187.8 um2, 1.47% of the 12797.5 um2 of the other standard cells
   spares: leakage of the spares 1.84 uW at TT (0.7 V, 25 C, the kit's TT Liberty views)
   spares: PASS

On the placed database every kind lies within 32.2 to 34.4 um of every other standard
cell (``OA222x2``, held by vault groups only, within 22.0 um of the cells whose nearest
group is a vault group). 87,487 of 88,337 cells lie within 25 um. The farthest cells
are repair buffers and allocator registers in the macro row's channels, about 39 um
above the core's south edge. Groups per region: 11, 8, 8 and 7 for the links, 1, 3, 2
and 4 for the read sides, 9 for the allocator, 16 for the vault queues and 1 for the
control registers. ``runs/pictures/spares.png`` shows them on the stitched placement.

``make spare-check-selftest`` on r22's placed database passed the good database and
rejected each broken copy: a removed spare, an input on a logic net, an input on
another group's tie, a spare moved 50 um, an area bar of 1,000 um\ :sup:`2`, the moved
spare against the reference database, and (CI's placed-design check) a spare clock pin
on another group's tie.

Own checks and the tool's lines
-------------------------------

``make signoff``'s own items on r23::

   trunk: PASS clk_core insertion 343.5 ps, release target 345.0 ps
   hold_count: spares 1644 cells, 187.8 um2, none counted (delay cells among them: HB1xp67_ASAP7_75t_R 70, HB4xp67_ASAP7_75t_R 70)
   hold_count: PASS 3319 hold buffers, at most 3632
   slvt: 862 of 93025 logic cells are SLVT, 0.9% against the limit of 25%
   scan_shift: PASS 16 chains, longest 1038 flops, 1520 shift cycles
   10 passed, 0 failed

The trunk report at SS and FF is in ``runs/r23-trunk-report.txt``. ``make
trunk-report-selftest`` was not rerun with the new release target; the target's failure
on a bad input was not shown. The test command's gate check failed as required on both
mutated copies (``2 passed, 0 failed``).

What failed or was not checked
------------------------------

- r22 failed two targets (shift-mode hold +1.9 ps, ``clk_core`` insertion 354.5 ps), and
  r22e's repeaters made the late leaves later. Both are described above.
- ``clk_core`` insertion holds its 345 ps target by 1.5 ps. It rests on 1.2's
  placement: any change of the synthesized netlist's names can move it by 10 ps.
- The three HASH_SEL flops keep generated names (finding 2 of 1.2's review), for the
  reason above.
- Mutants 102 and 108 still survive sign-off's draw. The project's RTL runs catch them,
  and sign-off's bench rules do not allow that check there. Mutant 100 survives as in
  1.2.
- The metal-only procedure of the specification has not been run. No fix has used a
  spare, and the ``[frozen]`` check has not judged one.
- The DRC deck ran on 76 of the die's 378 windows, as in every run.

Release run
-----------

``signoff run --release`` ran on r23's database in the workspace at de68844, whose
stage inputs are those of 18fca05, and compared the figures with r23's record::

   PASS  lock         2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS reedmace_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` at 18fca05 in a clean clone with an empty HOME passed in 646 s while the
release run used the same machine (``CI passed``), with the spare check on the placed
database in its floorplan-and-scan step.

r20: Release 1.2 signed off
===========================

Run r20 built release 1.2 with one ``make signoff`` from an empty build folder. It
started at 03:36 on commit a31fb7c. Before its sign-off step began, commit a5f2079
emptied ``signoff/pending``, which no stage reads, so every stage ran on the inputs of
a5f2079. The flow took 1 h 33 min to the GDS: synthesis 5 min, floorplan to scan
stitching 4, the tree stage 9, global route and repair 11, detailed route 36 (0
violations), the routed ECO 26 (0 violations) and the final database and GDS 2. The
views took 11 min, the sign-off command 27 and the own checks 3.

``make signoff`` ended ``9 passed, 0 failed``, and the sign-off command gave::

   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reedmace_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds that run's figures (commit 86b3fff). ``signoff run
--release`` then ran on the same database at 86b3fff and compared the figures with
that record::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS reedmace_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) at a5f2079 passed in a clean clone with an empty HOME in 829 s, while
the release run used the same machine.

Causes and fixes
----------------

Run r19 missed two goals and sat 0.8 ps under the ``clk_core`` insertion limit. Four
changes went into r20, each from a reading of r19's databases.

1. **Tie cells.** 1,024 of r19's 1,057 tie cells held the macros' write-mask pins high,
   one cell for each pin. The 64 pins of a macro sit side by side over 9.1 um, and a tie
   cell has no timing arc or load limit, so placement now keeps one tie for each macro
   (``place: 16 macro write-mask ties shared, 1008 tie cells removed``, 44 um\ :sup:`2`).
2. **Slew margin on the global route.** At 30% the repair inserted 781 buffers in 403
   nets on r19's global route. Extracted against estimated slew on r19, a net estimated
   above 200 ps rose by at most 1.27 times (330 nets), so 22% keeps such nets under the
   320 ps limit once routed. On r19's global route 22% inserted 381 buffers. In r20 the
   stage grew the design area by 84 um\ :sup:`2` against r19's 167, and the routed ECO
   split one net that still missed (``eco: 104 loads of net8207 split in 8 parts``).
3. **Wide leaves.** r19's tree cut one wide branch 6 leaf a level below its buffer, and
   those 29 registers arrived 22 ps after their branch's mean, at 349.2 ps. The tree
   stage now cuts each leaf over 60 um into two leaves at the depth of the others (19
   leaves in r20). At the tree stage the latest sink moved from 369.9 to 361.1 ps.
4. **Functional ECO hold margin.** 11 ps, 1.1's floor and twice the largest optimistic
   offset seen between the ECO's extraction and sign-off (r19: 1.9 ps). The flow's final
   report read +10.9 ps, equal to sign-off's.

Review rows DR-23 to DR-25 of the design review cover the leaf rule.

One idea was tried and left out. ``repair_timing -recover_power 100 -setup_margin 30``
on r19's repaired global-route database, timed on placement estimates, had cut the
design area by 0.2% after 28,700 iterations (661 cells resized), while the worst setup
slack fell from 16.7 to 8.4 ps, under the 30 ps margin that it was given. It was stopped
there and is not in the flow.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - figure
     - 1.1 (r16)
     - 1.2 (r19)
     - 1.2 (r20)
     - goal or limit
   * - hold buffers (``scripts/count_hold_buffers.tcl``)
     - 14,239 (1,258.6 um\ :sup:`2`)
     - 3,345 (261.1 um\ :sup:`2`)
     - 3,302 (254.1 um\ :sup:`2`)
     - at most 7,119
   * - ``cell_area_um2``
     - 13,855.1
     - 12,913.9
     - **12,792.3**
     - at most 12,850
   * - ``power_mw``
     - 146.372
     - 145.280
     - 145.336
     - at most 145.4
   * - power: macros, clock, sequential, combinational, leakage (mW)
     - 110.22, 9.70, 15.98, 10.47, 2.22
     - 110.21, 9.77, 16.05, 9.25, 2.21
     - 110.20, 9.94, 16.07, 9.12, 2.21
     -
   * - worst setup slack (func, SS)
     - +9.9 ps
     - +18.6 ps
     - +27.3 ps
     - no lower than 1.1
   * - worst hold slack, shift and functional (FF)
     - +4.9 and +7.2 ps
     - +5.3 and +7.1 ps
     - +5.3 and **+10.9** ps
     - no lower than 1.1
   * - ``clk_core`` insertion at SS and FF
     - 347.6 ps
     - 349.2 and 254.0 ps
     - **342.3** and 251.2 ps
     - 350 ps; no higher than 1.1, aim 340
   * - ``clk_ctl`` insertion at SS
     - ``-``
     - 369.4 ps
     - 349.7 ps
     - 420 ps
   * - trunk spread at SS and FF; worst skew of a domain
     - 8.6 ps; 66.5 ps
     - 17.7 and 18.1 ps; 58.6 ps
     - 15.7 and 15.5 ps; 55.4 ps
     - 30 ps; 80 ps
   * - standard cells; wire
     - ``-``
     - 94,472; 750,528 um
     - 93,028; 747,441 um
     -
   * - DRC, crossings and every other sign-off check
     - pass
     - pass
     - pass
     - pass
   * - scan shift, four-state check, SLVT share, floorplan check, views
     - pass
     - pass
     - pass (16 chains, longest 1,038; SLVT 1.0%)
     - pass

The clock power rose by 0.17 mW, in a tree with 19 more leaf buffers, and the
combinational power fell by 0.13 mW.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - repair
     - 1.2 (r18)
     - 1.2 (r20)
   * - functional, after the tree (5 ps)
     - 1,138
     - 1,099
   * - shift mode, after the tree (10 ps)
     - 1,602
     - 1,665
   * - functional, after global route (10 ps)
     - 182
     - 63
   * - routed ECO, functional and shift
     - 3 and 383 (6 ps)
     - 87 (11 ps) and 388 (6 ps)

Ports, pins, outline and macros
-------------------------------

``make outline`` on r20's final database wrote the die and core boxes, all 2,807 ports
with every pin box and layer in database order, and the 16 macros. ``diff`` against the
dump of 1.1's final database (r16) found no difference. ``compare-views`` passed on
r20's views.

The tool's own lines
--------------------

::

   cts: split clknet_leaf_11_clock_branch6_out, 29 registers over 19.8 x 68.6 um, into 16 and 13 at a gap of 24.3 um, clkbuf_leaf_11_clock_branch6_out removed
   cts: latest sink 361.1 ps, roots raised to 301.1 ps
   eco: func mode routed setup WNS 28.2 ps, hold WNS 5.4 ps over SS and FF
   eco: func mode setup WNS 28.2 ps, hold WNS 11.0 ps after repair, new nets without parasitics
   eco: 388 new cells, 0 resized cells, 776 nets rerouted, 0 violations after detailed route
   hold_count: PASS 3302 hold buffers, at most 7119
   trunk: PASS clk_core insertion 342.3 ps, limit 350 ps
   scan_shift: PASS 16 chains, longest 1038 flops, 1520 shift cycles
   PASS  drc          3 of 3 items passed, 1045 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others

What is still open
------------------

- ``clk_core`` insertion is 342.3 ps at SS, under 1.1's 347.6 ps but above the 340 ps
  aim. Ungated branch ``B5`` sets it (342.3 ps), then ``B4b`` (337.8 ps) and read group
  ``G5`` (337.7 ps). The late ``B5`` leaf is compact (31 commit-synchronizer flops of
  link 1 within 3 um), and its buffer sits about 42 um from the buffer above it: the
  clock reaches the upper buffer's output at 288.6 ps and the leaf buffer's at 335.5 ps.
  The leaf rule does not touch it, since it cuts only wide leaves.
- The DRC deck ran on 76 of the die's 378 windows, as in every run; other windows were
  not drawn.
- The power margin is 0.064 mW.

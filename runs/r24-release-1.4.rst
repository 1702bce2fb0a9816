r24 and r24e: Release 1.4, link ingress faults mended
=====================================================

Release 1.4 is release 1.3 with two faults of the link ingress mended and HASH_SEL
writes spaced (design review rows DR-37 to DR-39, specification section *Resets and
modes*). The RTL changed in ``lnk_ingress`` and ``ctl_regs``, so the block went through
the whole flow again. Run r24 built it with ``make signoff-build`` from an empty build
folder at 8c6d17d and missed two goals at sign-off. Run r24e rebuilt the routed ECO
with new margins on a copy of r24's build folder at e632003, whose stage inputs up to
routing are those of 8c6d17d, and ``make signoff`` there gave ``10 passed, 0 failed``, with::

   SIGNOFF PASS reedmace_xbar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run's checkout lay outside the project's workspace, where sign-off finds no lock,
so ``lock`` read N/A there. ``runs/signoff.csv`` holds r24e's figures.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - run
     - commit
     - what it was for
   * - r24
     - 8c6d17d (stages), fa78b4d (sign-off)
     - Release 1.4 from an empty build folder, 22:23 to 00:24 to the views. The sign-off
       command gave ``SIGNOFF FAIL``, 26 passed, with the goals failing on setup
       (+19.4 ps against +20) and shift-mode hold (+3.5 ps against +4.9). The
       project's own items did not run.
   * - r24e
     - e632003
     - The routed ECO again with a 22 ps setup margin and a 10 ps shift-mode hold
       margin, then the final database, GDS, views and ``make signoff``.

Causes and fixes
----------------

1. **CREDIT check (DR-38).** ``outstanding`` gains the credits returned at the edge
   that launches them on ``lnki_credit``, which is also the edge that loads a flit into
   the input register. The check ``outstanding != 0`` therefore counted a credit that
   the host could use only in the next cycle. The check is now ``outstanding >
   lnk_credit``. Run ``credit_in_flight`` sends a flit in every cycle before a freed
   slot's credit and before the first credit after a link reset. On 1.3's
   ``lnk_ingress.sv`` it fails::

      ERROR at 288.864 ns: vault 4 delivered packet 39, which link 0 sent with no credit on its way, so it had to be dropped with CREDIT

2. **HASH_SEL copy in reset (DR-37).** The copy loaded the bus at every edge while the
   link was blocked, so its last load could catch a write's bits at different edges.
   The link now samples the bus into ``hash_sample`` until its reset, flush and hold
   end, stays blocked for six more link cycles, and copies the sample into the
   steering copy at the sixth edge, after the toggle of any change caught in flight
   has reloaded both (at the fifth edge at the latest). Run ``hash_skew_at_release``
   forces one link's HASH_SEL bits to change at different edges around its release,
   at 17 positions. On 1.3's RTL::

      ERROR at 923.913 ns: link 3 steers by FIELD_A 5 FIELD_B 8 out of reset, a value that HASH_SEL never had, so its copy took a mix of two values

3. **Back-to-back HASH_SEL writes (DR-39).** The review of the fix found that a link
   loads its copy on the toggle up to 7.4 ns after a change, while the slave could
   accept the next changing write 4.4 ns after it. ``ctl_regs`` now holds its write
   readies low until the fourth ``clk_ctl`` edge after a change. The ``registers`` run
   checks the spacing at the ports, and ``hash_skew_back_to_back`` skews the second
   write across the first load. The review's other finding, two changes while a link
   clock is stopped (DR-40), is not mended, and the interface asks for every link clock
   to run while HASH_SEL is written.

4. **Register names.** The new RTL changes the netlist and the placement in any case,
   so synthesis runs the ``opt_dff`` hook of r22 again, and the HASH_SEL crossing names
   registers only (``u_ctl_regs.field_a`` and ``field_b`` to ``hash_sample``,
   ``hash_field_a`` and ``hash_field_b``). Sign-off's crossings check passed.

5. **Setup and shift-mode hold (r24 to r24e).** r24's ECO repaired setup only below its
   11 ps margin, which dated from 1.1's goal, and r24's sign-off read +19.4 ps against
   the +20 ps goal on an allocator path from ``g_link[0].u_read.u_flush_sync.q`` to
   ``u_allocator.link_busy[3]``. Its shift round read +6.0 ps after repair, where
   sign-off read +3.5 ps on ``g_link[2].u_ingress.commit_gray[55]`` to its synchronizer,
   because the round times the nets that it adds on wire estimates (r22: +6.0 against
   +1.9). The ECO now repairs setup to 22 ps and shift-mode hold to 10 ps (specification,
   section *Hold repair*)::

      eco: func mode setup WNS 24.3 ps, hold WNS 11.0 ps after repair, new nets without parasitics
      eco: shift mode setup WNS 6020.7 ps, hold WNS 10.0 ps after repair, new nets without parasitics
      eco: 304 new cells, 0 resized cells, 608 nets rerouted, 0 violations after detailed route

   The first r24e ECO was stopped by the kernel for memory (make's error 137) while r24's
   sign-off ran beside its detailed route, and it was run again alone.

Synthesis
---------

The new RTL gave 94,481 cells in synthesis against 1.3's 92,863 (the same script on
5f74d5e), and 83 um\ :sup:`2` more area. 54 flops are new (40 for ``hash_sample``, 12
for the settle counters, 2 for the write spacing). Most of the rest is ABC mapping the
same logic differently: the 2,048 bits of the vault port crossbar went from ``OA222x2``
and ``OAI21x1`` to ``AO32x1`` and ``AO221x1`` (29 um\ :sup:`2` less), and the link
pointer and allocator cones grew by about 50 um\ :sup:`2`. The final cell area still
came out below 1.3's.

The floorplan sizes the south band from the ingress flops, which grew from 1,755 to
1,770 um\ :sup:`2`, so the macro row stands 0.288 um higher than in 1.3. The die, the
core and the 2,805 ports with their layers and shapes are equal: ``scripts/dump_outline.tcl``
on 1.3's floorplan database (synthesized and floorplanned again at 5f74d5e) and r24's
gave no difference other than the 16 macro lines.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - figure
     - goal
     - 1.3 (r23)
     - r24
     - 1.4 (r24e)
   * - spare cells (own check)
     - planned mix, at most 256 um\ :sup:`2`
     - 1,644 in 70 groups, 187.8 um\ :sup:`2`
     - ``-``
     - 1,644 in 70 groups, 187.8 um\ :sup:`2`
   * - farthest cell from a spare of each kind (own check)
     - at most 40 um
     - 34.4 um (placed database)
     - ``-``
     - 34.0 um (final database)
   * - ``cell_area_um2``
     - at most 13,050
     - 12,985.3
     - 12,961
     - 12,966
   * - cell area without the spares (own check)
     - at most 12,850
     - 12,797.5
     - ``-``
     - 12,778.2
   * - ``power_mw``
     - at most 145.5
     - 145.362
     - 145.317
     - 145.320
   * - worst setup slack (SS)
     - at least +20 ps
     - +22.5 ps
     - +19.4 ps
     - +22.4 ps
   * - worst hold slack, shift / functional (FF)
     - at least +4.9 / +7.2 ps
     - +7.6 / +8.1 ps
     - +3.5 / +10.0 ps
     - +8.1 / +10.0 ps
   * - hold buffers (own count)
     - at most 3,632
     - 3,319
     - ``-``
     - 3,271 (251.8 um\ :sup:`2`)
   * - ``clk_core`` insertion at SS (FF)
     - at most 345 ps
     - 343.5 (250.3) ps
     - 342.0 ps
     - 341.9 (248.2) ps
   * - trunk spread, largest domain skew at SS
     - 30 ps, 80 ps
     - 9.9, 56.8 ps
     - 8.6, 63.9 ps
     - 8.6, 63.9 ps
   * - SLVT share of the logic cells
     - under 25%
     - 0.9%
     - ``-``
     - 0.9% (870 of 93,428)
   * - control mutants caught
     - bar 14 of 20
     - 18 of 20
     - 17 of 20
     - 17 of 20
   * - synthesized cells
     - ``-``
     - 92,863
     - 94,465
     - 94,465
   * - wire length, DRC
     - ``-``, 0
     - 748,862 um, 0
     - 756,418 um, 0
     - 756,469 um, 0

The r24 and r24e figures are sign-off's, except the rows marked as own checks.

Own checks and the tool's lines
-------------------------------

``make signoff``'s own items on r24e::

   signoff: SIGNOFF PASS reedmace_xbar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   trunk: PASS clk_core insertion 341.9 ps, release target 345.0 ps
   hold_count: PASS 3271 hold buffers, at most 3632
   slvt: 870 of 93428 logic cells are SLVT, 0.9% against the limit of 25%
   scan_shift: PASS 16 chains, longest 1038 flops, 1520 shift cycles
   spares: the other standard cells take 12778.2 um2, at most 12850 um2
   spares: PASS
   XCHECK PASS
   compare_views: PASS
   10 passed, 0 failed

``make test`` at fa78b4d gave ``68 passed, 0 failed``, among them the fault runs on the
three mutated copies::

   fault mutants: credit_early PASS in credit_in_flight
   fault mutants: hash_in_reset PASS in hash_skew_at_release
   fault mutants: hash_no_spacing PASS in registers
   fault mutants: hash_no_spacing PASS in hash_skew_back_to_back

What failed or was not checked
------------------------------

- r24 failed the setup and shift-mode hold goals, as above.
- Sign-off's draw caught 17 of 20 control mutants (1.3's run: 18). The survivors are
  100 (``lnk_reset & flush_seen`` stuck at 1 in ``flush_complete``), and 102 and 107,
  which hold a regional gate open and which ``make test``'s gate check catches.
- The testbench does not skew HASH_SEL around the release of a core reset, and does not
  aim a flit at the cycle before the first credit after a core reset.
- DR-40 stays open.
- 1.3's final database was not rebuilt, so the outline comparison used floorplan
  databases. The trunk and gate places were not compared with 1.3's.
- ``make trunk-report-selftest`` was not rerun.
- The DRC deck ran on 76 of the die's 378 windows, as in every run.

Release run
-----------

``signoff run --release`` ran on r24e's database in the workspace at 04b9ee4, with the
same stage inputs as e632003, and compared the figures with r24e's record::

   PASS  lock         2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS reedmace_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` at e632003 in a clean clone with an empty HOME passed in 774 s, while r24e's
views and sign-off ran on the same machine (``CI passed``). At e76409b, after the last
testbench change, it passed again in 753 s.

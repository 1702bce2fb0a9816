r17: Hold diagnosis of release 1.1
==================================

Release 1.1 (run r16) holds 14,239 hold buffers, 1,258.6 um\ :sup:`2` of its
13,855 um\ :sup:`2` of cells. ``scripts/count_hold_buffers.tcl`` counted them on the 1.1
final database::

   hold_count:   BUFx2_ASAP7_75t_L          6674 cells    486.5 um2
   hold_count:   HB4xp67_ASAP7_75t_L        7565 cells    772.1 um2
   hold_count:   ending on a macro pin       319
   hold_count:   ending on a other pin      5647
   hold_count:   ending on a scan input     8273
   hold_count: 14239 hold buffers, 1258.6 um2, of 104564 standard cells

They come from four repairs. The logs of r16 give 6,647 from the functional repair after
the tree (4,714 endpoints, margin 15 ps), 7,466 and 4 from the shift-mode repair (7,692
endpoints, margin 20 ps), 27 from the repair after global route (26 endpoints, margin
10 ps), and 95 from the shift round of the routed ECO (89 endpoints, margin 5 ps). The
1.1 ECO itself added no hold buffer.

Method
------

The 1.1 tree stage was run again on the r16 stitched database, the 1.0 database that
1.1 was made from, with its scripts stopped just before each hold repair. Release 1.1
changed no clock or scan net, so these are 1.1's repairs. The 1.2 stage scripts write
the same two databases (``6_1_tree.odb`` and ``6_2_shift_tree.odb``) themselves, and
``make hold-diagnosis`` reads them. ``scripts/hold_diagnosis.tcl`` times each one as its
stage does (SS and FF loaded, placement estimates, M5 clock wires, the flow's
constraints, ``scan_en`` free in shift mode) and lists every endpoint under the stage's
margin. For each it gives the path kind, the clock root above the launch and the
capture register (a regional gate, an ungated branch, the control gate or a link
multiplexer) and whether both hang on one leaf net. The path kinds are: a scan hop
(into a scan flop's SI), a path into a macro, a path from an input port, a path into a
gate enable, a crossing between clocks, a path from or into a synchronizer or reset
register, and any other functional path. The same script then read the r16 databases
after the tree (``6_cts.odb``, placement estimates) and at the end (``8_final.odb`` with
its SPEF), so that each endpoint's slack could be followed from the tree stage to the
extracted wires.

Table
-----

One row per endpoint, at its worse corner. That is FF for all but 214 of the shift-mode
endpoints from the read gates into the link synchronizers, 161 of the shift-mode port
endpoints and a few others, which are worse at SS. *Need* is the time that the data path must take after
the launch register's output for zero slack: the capture clock's arrival less the
launch clock's, plus hold time and the 8 ps uncertainty, with the derates. *Delay* is
what the path took before the repair. *Slack* is the median before the repair; an
endpoint whose slack lies between zero and the margin was repaired only for the margin.

.. list-table:: Endpoints under the margin before each tree-stage repair of 1.1 (medians in ps)
   :header-rows: 1
   :widths: 12 20 24 9 9 9 8 9

   * - mode
     - path kind
     - launch and capture
     - endpoints
     - below zero
     - need
     - delay
     - slack
   * - functional
     - **all**
     -
     - **4,705**
     - **924**
     -
     -
     -
   * - functional
     - scan hop
     - one tree: vault gate
     - 1,598
     - 0
     - -12.9
     - 0.1
     - 13.0
   * - functional
     - into a macro
     - one tree: link
     - 853
     - 537
     - 44.8
     - 41.8
     - -3.4
   * - functional
     - scan hop
     - one tree: link
     - 787
     - 63
     - -10.7
     - 0.1
     - 10.9
   * - functional
     - from an input port
     - port to link
     - 508
     - 230
     - 22.1
     - 22.8
     - 1.1
   * - functional
     - synchronizer or reset
     - same leaf
     - 258
     - 0
     - -9.6
     - 4.6
     - 14.2
   * - functional
     - scan hop
     - one tree: ungated
     - 108
     - 0
     - -10.9
     - 0.2
     - 11.0
   * - functional
     - synchronizer or reset
     - one tree: link
     - 101
     - 24
     - -0.3
     - 4.6
     - 5.4
   * - functional
     - scan hop
     - same leaf
     - 67
     - 0
     - -14.7
     - 0.0
     - 14.8
   * - functional
     - synchronizer or reset
     - one tree: ungated
     - 65
     - 0
     - -4.7
     - 4.9
     - 9.9
   * - functional
     - functional
     - one tree: vault gate
     - 64
     - 0
     - -8.9
     - 5.0
     - 13.9
   * - functional
     - scan hop
     - read gate to ungated
     - 54
     - 10
     - -4.5
     - 0.2
     - 4.6
   * - functional
     - scan hop
     - ungated to read gate
     - 43
     - 6
     - -6.9
     - 0.1
     - 7.3
   * - functional
     - scan hop
     - ungated to ungated
     - 42
     - 7
     - -8.2
     - 0.2
     - 9.4
   * - functional
     - scan hop
     - vault gate to vault gate
     - 35
     - 13
     - -2.5
     - 0.1
     - 2.7
   * - functional
     - from an input port
     - port to ctl gate
     - 25
     - 1
     - 27.6
     - 28.7
     - 3.3
   * - functional
     - scan hop
     - one tree: read gate
     - 25
     - 3
     - -11.2
     - 0.1
     - 11.3
   * - functional
     - crossing
     - ungated to ctl gate
     - 24
     - 12
     - 87.8
     - 83.8
     - 0.2
   * - functional
     - other classes (6)
     - -
     - 48
     - 18
     - -
     - -
     - -
   * - shift
     - **all**
     -
     - **7,366**
     - **552**
     -
     -
     -
   * - shift
     - scan hop
     - same leaf
     - 4,145
     - 0
     - -16.4
     - 0.1
     - 16.5
   * - shift
     - functional
     - one tree: vault gate
     - 585
     - 0
     - -13.6
     - 5.0
     - 18.7
   * - shift
     - scan hop
     - one tree: link
     - 502
     - 0
     - -15.8
     - 0.2
     - 17.4
   * - shift
     - scan hop
     - one tree: vault gate
     - 385
     - 0
     - -15.5
     - 0.1
     - 16.2
   * - shift
     - synchronizer or reset
     - link to ungated
     - 327
     - 302
     - 38.8
     - 13.5
     - -25.8
   * - shift
     - into a macro
     - one tree: link
     - 313
     - 0
     - 44.7
     - 62.9
     - 17.3
   * - shift
     - synchronizer or reset
     - read gate to link
     - 264
     - 202
     - 23.2
     - 11.5
     - -11.7
   * - shift
     - from an input port
     - port to link
     - 222
     - 4
     - 71.6
     - 80.2
     - 13.9
   * - shift
     - scan hop
     - one tree: ungated
     - 174
     - 0
     - -17.1
     - 0.2
     - 17.5
   * - shift
     - from an input port
     - port to ctl gate
     - 55
     - 34
     - 61.5
     - 47.7
     - -12.9
   * - shift
     - scan hop
     - one tree: read gate
     - 48
     - 0
     - -17.1
     - 0.1
     - 17.7
   * - shift
     - synchronizer or reset
     - one tree: link
     - 47
     - 0
     - -3.7
     - 14.4
     - 18.2
   * - shift
     - synchronizer or reset
     - one tree: ungated
     - 45
     - 0
     - -3.9
     - 14.7
     - 18.7
   * - shift
     - synchronizer or reset
     - same leaf
     - 43
     - 0
     - -10.8
     - 5.4
     - 16.0
   * - shift
     - scan hop
     - read gate to ungated
     - 39
     - 0
     - -3.5
     - 13.9
     - 18.7
   * - shift
     - scan hop
     - ungated to read gate
     - 39
     - 0
     - -13.4
     - 1.9
     - 17.6
   * - shift
     - functional
     - one tree: link
     - 38
     - 0
     - -9.1
     - 8.0
     - 17.4
   * - shift
     - scan hop
     - ungated to ungated
     - 25
     - 0
     - -3.9
     - 12.5
     - 17.4
   * - shift
     - scan hop
     - vault gate to vault gate
     - 20
     - 0
     - -0.3
     - 17.6
     - 17.1
   * - shift
     - other classes (9)
     - -
     - 50
     - 10
     - -
     - -
     - -

What the table shows
--------------------

- **Most repairs were for the margin alone.** Of 4,705 functional endpoints, 924 were
  below zero; of 7,366 shift-mode endpoints, 552. The other 10,595 were repaired only
  to reach 15 or 20 ps.
- **Scan hops are the largest class.** A hop needs no delay for zero slack: its need is
  -13 ps between leaves of one tree and -15 to -16 ps within one leaf, so it has 11 to
  17 ps of slack with nothing added, and the 15 and 20 ps margins caught nearly every
  hop. The shift-mode repair then met hops that the functional repair had already
  raised to 15 ps, and took them to 20 ps: 5,367 hops, none below zero. A third of the
  chain hops join two leaves (in the 1.2 rebuild, run r17, 8,429 of 12,674 hops were
  within one leaf), because the chains were stitched by location before the tree
  existed.
- **Real misses are few and have a cause each.** Into the macros, 537 endpoints need
  about 45 ps, because the macro's only view asks for 50 ps of hold. From the input
  ports, 230 link endpoints need about 22 ps against the port budgets. In shift mode,
  the paths from link registers into the synchronizers of ungated registers (302) and
  from the read gates into the link synchronizers (202) need 23 to 39 ps, because the
  link trees and the ``clk_core`` tree meet on one scan clock there and their arrivals
  differ by that much in each direction, so no balance of the scan clock suits both.
- **The functional repair used plain buffers.** The HB delay cells were barred there,
  so its 6,647 cells were ``BUFx2`` at about 14 ps each; the shift repair, with them
  freed, used 7,466 ``HB4xp67``.

Slack lost from the tree stage to extraction
--------------------------------------------

For each endpoint under 40 ps at FF in both r16 databases, the slack on the final
extracted database less the slack at the tree stage (10,119 functional and 11,813
shift-mode endpoints; a later repair can only raise it):

.. list-table::
   :header-rows: 1

   * - endpoints
     - median loss
     - 95th percentile
     - 99th percentile
     - largest
   * - functional, all
     - 0.2 ps
     - 3.6 ps
     - 6.6 ps
     - 23.8 ps
   * - functional, launch and capture on one leaf
     -
     - 2.2 ps
     - 4.5 ps
     -
   * - functional, on two leaves
     -
     - 4.6 ps
     - 8.5 ps
     -
   * - shift, all
     - 0.0 ps
     - 3.8 ps
     - 14.6 ps
     - 35.7 ps
   * - shift, on two leaves
     -
     - 5.2 ps
     - 21.6 ps
     -

Repair margins of 1.1 and where they came from
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - repair
     - margin
     - source
   * - functional, after the tree
     - 15 ps
     - The comment in the tree script: the difference between the stage's two-corner
       session and sign-off's one-corner timing. Never measured.
   * - shift mode, after the tree
     - 20 ps
     - The comment in the shift script: the two trees move apart by up to 20 ps from
       placement estimates to extracted wires. That holds for endpoints between trees
       (99th percentile above), not for the hops that made up most of the repair.
   * - functional, after global route
     - 10 ps
     - Set with the route stage in r05; no record gives a source.
   * - routed ECO
     - 5 ps
     - Set with the ECO stage in r12; no record gives a source.
   * - ``-max_buffer_percent 20``
     - 20%
     - ``repair_timing``'s default cap, written out. No repair came near it.

Causes and fixes for 1.2
------------------------

1. Margins: each is derived in the specification, section *Hold repair*, from the
   losses above and from sign-off's floor in 1.1. The tree's functional margin is 5 ps,
   the shift margin 10 ps, the global-route margin 10 ps and the ECO's 6 ps.
2. Scan hops: each chain is re-linked by clock leaf after the tree (same section). In
   the 1.2 rebuild this raised the hops within one leaf from 8,429 to 12,006 of 12,674, for 2%
   more chain wire. Scan hops then have 11 to 17 ps with no delay and pass the 10 ps
   shift margin.
3. Delay cells: the HB cells are freed for every hold repair, RVT ones too.
   ``HB4xp67_ASAP7_75t_R`` gives about 38 ps at FF for 0.102 um\ :sup:`2`, against
   14 ps for 0.073 um\ :sup:`2` from ``BUFx2``.
4. Left as they are, with their reason: the macro inputs' 50 ps of hold (the macro's
   view), the input ports' budgets (the specification's port budgets), and the
   shift-mode paths between the link trees and the ``clk_core`` tree, which need delay in
   both directions.

Effect at the tree stage (run r17)
----------------------------------

Trials on the 1.2 stitched database, with the other 1.2 changes as stated:

.. list-table::
   :header-rows: 1

   * - trial
     - functional repair
     - shift repair
   * - A: margins 10 and 10, HB cells freed, chains as stitched
     - 2,106 endpoints, 1,794 buffers
     - 855 endpoints, 940 buffers
   * - B: margins 7 and 7, HB cells freed, chains as stitched
     - 1,652 endpoints, 1,386 buffers
     - 823 endpoints, 889 buffers
   * - C: margins 5 and 10, HB cells freed, chains re-linked by leaf (the 1.2 flow)
     - 1,234 endpoints, 1,048 buffers
     - 1,064 endpoints, 1,128 buffers
   * - 1.1 (r16): margins 15 and 20, chains as stitched
     - 4,714 endpoints, 6,647 buffers
     - 7,692 endpoints, 7,470 buffers

r16: Rebuild of 1.0 and functional ECO 1 (release 1.1)
======================================================

Run r16 rebuilt release 1.0 from an empty build folder on a new machine (15 cores,
47 GB) and then made release 1.1 on its final database. 1.1 refuses an INIT_CREDITS
write below 5 with SLVERR. The 1.0 stages ran at commit 43731ea, whose stage inputs are
those of release 1.0, and the ECO ran with ``make eco1`` on the scripts of commit
e320e6e.

Rebuild of 1.0
--------------

``make finish`` ran from an empty folder. The first detailed route was killed by the
kernel when a trial of the patch finder took the machine's memory, and the routing stage
then ran again from the tree database. The databases up to ``7_1_grt.odb`` had the MD5
sums of r13 and r15. ``7_2_repair.odb`` had r13's sum in the first run and another in
the second, with equal repair reports (see the r14 record). The routed figures of the
ECO stage and the final report were equal to r14's::

   eco: func mode routed setup WNS 9.9 ps, hold WNS 3.6 ps over SS and FF
   eco: 8 register clock pins over 57.0 ps at TT, written to build/flow/results/7_route_clock.txt
   eco: 91 loads of net7033 split in 5 parts
   eco: 70 loads of net7135 split in 4 parts
   eco: 95 new cells, 0 resized cells, 190 nets to reroute
   Design area 18523 um^2 53% utilization.

The stages took 6 minutes to placement, 9 minutes for the tree, 53 minutes for the
second routing stage (47 of them detailed route), 32 minutes for the ECO stage and 3
minutes for the final database and GDS.

The logic difference
--------------------

The patched RTL was synthesized with the 1.0 settings (92,863 cells against 1.0's
93,384). ``eco/find_patch.py`` read the 1.0 final netlist and that netlist::

   find_patch: 9037 register classes after 20 rounds
   find_patch: 106 registers in scope, 0 of them over 300000 decision nodes and compared on random patterns only
   find_patch: 7 registers change their next state
   find_patch: 8 gates added, 1 pins moved to eco1_net7, 6 registers repaired
   find_patch: 2 gates added, 2 pins moved to eco1_net9, 1 registers repaired
   find_patch: 7 registers, 10 cells added, 3 pins moved, 0 start gates left without a load

The changed registers are ``u_ctl_regs.init_credits[0]`` to ``[5]`` and
``u_ctl_regs.s_axi_bresp[1]``. The patch file ``build/eco1/patch.txt`` gives the new
cells with their pins and nets, all LVT:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - cell
     - master
     - pins
   * - ``eco1_cell0``
     - AO21x1
     - ``A1=_000927_ A2=_000928_ B=_000929_ Y=eco1_net0``
   * - ``eco1_cell1``
     - OA21x2
     - ``A1=net18345 A2=net18506 B=net18356 Y=eco1_net1``
   * - ``eco1_cell2``
     - AND4x1
     - ``A=_000931_ B=_000932_ C=_062763_ D=eco1_net0 Y=eco1_net2``
   * - ``eco1_cell3``
     - INVx1
     - ``A=eco1_net2 Y=eco1_net3``
   * - ``eco1_cell4``
     - OR2x2
     - ``A=net18537 B=_062763_ Y=eco1_net4``
   * - ``eco1_cell5``
     - OR3x1
     - ``A=net18494 B=eco1_net4 C=eco1_net1 Y=eco1_net5``
   * - ``eco1_cell6``
     - AOI21x1
     - ``A1=eco1_net5 A2=eco1_net3 B=_062785_ Y=eco1_net6``
   * - ``eco1_cell7``
     - OR4x1
     - ``A=_062841_ B=_062846_ C=_062837_ D=eco1_net6 Y=eco1_net7``
   * - ``eco1_cell8``
     - NOR2x1
     - ``A=_062841_ B=_062837_ Y=eco1_net8``
   * - ``eco1_cell9``
     - AO21x1
     - ``A1=eco1_net6 A2=eco1_net8 B=_062846_ Y=eco1_net9``

.. list-table:: Pins moved
   :header-rows: 1
   :widths: 34 33 33

   * - pin
     - from
     - to
   * - ``_124643_/B``
     - ``_062837_``
     - ``eco1_net7``
   * - ``_124676_/B``
     - ``_062846_``
     - ``eco1_net9``
   * - ``_124643_/C``
     - ``_062846_``
     - ``eco1_net9``

Three pins of two 1.0 gates moved to the new nets, and no 1.0 gate was left without a
load.

Placement and routing
---------------------

The new cells went to free sites at the west edge, 1.8 to 9.7 um from the core's edge
and 56 to 74 um up, beside the control registers. Every 1.0 cell was locked while they
were legalized. 13 fillers under them were taken out, 17 fillers filled the gaps beside
them, and the other 125,574 were put back in place. The 25 nets of the new cells and
moved pins were routed again::

   eco1: 10 new cells, 25 nets rerouted, 0 violations after detailed route
   [INFO DRT-0267] cpu time = 03:22:06, elapsed time = 00:17:26, memory = 34807.44 (MB), peak = 38553.35 (MB)
   eco1: func mode setup WNS 9.9 ps, hold WNS 7.2 ps over SS and FF

The worst paths through the new cells had 498.5 ps of setup slack and 72.5 ps of hold
slack, so nothing was repaired. The stage took about 25 minutes: 3 for the patch,
about 19 for the placement and routing (17.4 of them detailed route), 1 for the
extraction and 2.5 for the GDS. Sign-off counts 77 nets rerouted, against the 25 whose
wires the stage removed, because the router also moved wires of neighbouring nets.

Sign-off
--------

The two sign-off runs shared the machine, and the kernel killed the ``rtl`` check's
Yosys in both for memory. The ``frozen`` check of 1.1 also failed, because its
exception for fill cells matched nothing: sign-off leaves fill cells out of the compare.
The exception was removed, and ``rtl`` of both configurations and ``frozen`` of 1.1
ran again alone and passed::

   SIGNOFF FAIL reedmace_xbar (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL reedmace_xbar_eco1 (not signed off): 27 passed; failed: rtl, frozen; not applicable: antenna, rebuilt, levels, faults, record
   PASS  rtl          6 of 6 items passed, 291 s      (1.0, alone)
   PASS  frozen       6 of 6 items passed, 111 s      (1.1, alone)
   PASS  rtl          6 of 6 items passed, 345 s      (1.1, alone)

.. list-table:: Before and after, sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 (r14 and r16)
     - 1.1 (r16)
   * - setup slack, worst (func, SS)
     - +9.8 ps
     - +9.9 ps
   * - hold slack, worst (shift, FF)
     - +4.9 ps
     - +4.9 ps
   * - hold slack, func at FF
     - +7.2 ps
     - +7.2 ps
   * - setup slack, func at TT (the largest drop)
     - +262.5 ps
     - +261.9 ps
   * - cells added, removed, resized, moved
     - ``-``
     - 10, 0, 0, 0
   * - nets rerouted
     - ``-``
     - 77
   * - placed standard cells
     - 104,554
     - 104,564
   * - wire length
     - 773,118 um
     - 773,216 um
   * - power at the workload
     - 146.371 mW
     - 146.372 mW
   * - static drop, worst rail
     - 1.76% (12.3 mV)
     - 1.76% (12.3 mV)
   * - register clock slew at TT
     - 43.8 ps
     - 43.8 ps
   * - mutants, all and control
     - 100% and 85%
     - 100% and 85%, the same three survivors
   * - bench
     - 20 of 20 items
     - 20 of 20 items, ``registers`` checks the new rule

The power of both splits the same way: 110.2 mW in the 16 macros, 9.7 mW in the clock
network, 16.0 mW in sequential cells and 10.5 mW in combinational cells, with 2.2 mW of
leakage among the last three.

The project's own checks passed on both databases:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - 1.0 (r16)
     - 1.1 (r16)
   * - trunk spread, SS and FF
     - 8.6 and 8.3 ps
     - 8.6 and 8.3 ps
   * - ``clk_core`` insertion at SS
     - 347.4 ps
     - 347.6 ps
   * - ``clk_core`` skew at SS
     - 35.9 ps
     - 35.8 ps
   * - link skew at SS, worst (``clk_lnk2``)
     - 66.5 ps
     - 66.5 ps
   * - scan shift
     - 16 chains, longest 1,038, 1,520 cycles
     - the same
   * - four-state check (RTL)
     - 4,582 samples, 0 unknown
     - 4,582 samples, 0 unknown
   * - SLVT share
     - 918 of 104,554 (0.9%)
     - 918 of 104,564 (0.9%)

The ``clk_core`` insertion rose by 0.2 ps, which leaves 2.4 ps to the 350 ps limit. The
tree was not changed, and the rise comes from the wires that the router moved. The
trunk report's excerpt is in ``runs/r16-eco1-trunk-report.txt``.

``make eco1-patch-selftest`` ran the finder with the scope ``u_allocator.``, which leaves
out the changed registers. It refused, because 240 pool registers that read
INIT_CREDITS then matched no 1.0 register.

Not run
-------

``make signoff`` ran at commit e0f9ae4 in the r16 build, which ``make finish`` and
``make eco1`` had made from an empty folder. It kept every stage by its hash and ran both
sign-off runs and the own checks of both releases::

   SIGNOFF PASS reedmace_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS reedmace_xbar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   13 passed, 0 failed

No single ``make signoff`` has run from a clean checkout to both sign-offs. The four-state check simulates the RTL, the patched RTL for
1.1, and not the netlist; the gate-level simulations of sign-off (``gatesim``) ran on
both final netlists.

Release run
-----------

After the record was committed (e320e6e), the release run of the 1.1 configuration ran on
that tree and the r16 build, alone on the machine::

   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS reedmace_xbar_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

That commit is release 1.1. The release run of the 1.0 configuration then ran on commit
103c203 and the same build, alone, and gave ``SIGNOFF PASS reedmace_xbar: 29 passed``
with the record 17 of 17, so the shared settings file and the named HASH_SEL flops keep
1.0 signed off. ``make eco1-compare-views`` then wrote the 1.1 views from the
r16 database and passed: 2,807 LEF pins and 61 supply shapes equal to the database, and
each Liberty corner within 5 ps of the database's own timing.

r02: testbench, mutants and coverage
====================================

The twelve testbench runs were first run through the sign-off command at commit 34a6aed
(``OQ_DEPTH`` 2) and again at 4194871 (``OQ_DEPTH`` 1)::

   PASS  bench        20 of 20 items passed, 57 s
   figures: bench_line_rate_permille=1000 bench_idle_latency_cycles=11

The first mutant draw on that testbench passed its bars but left seven survivors. Four of
them were real gaps: an off-by-one pool on one vault, a stuck grant-pointer bit, a stuck
head-length bit in the pool compare, and a link that could leave reset before the core's
flush ended. The others were a read response that could change while held, a clk_ctl gate
clocked on the wrong edge, and a vault-group gate enable stuck on.

The testbench was then extended: an exact pool probe on every vault, grant and accept order
followed from the deliveries, tight pools against multi-flit heads on every queue, a long
flush that must drop its backlog and still take the next packet, and a check that AXI4-Lite
and vault outputs change only on the rising core edge. Each new check was run against its
mutant by hand and failed there.

.. list-table::
   :header-rows: 1

   * - draw
     - commit
     - all modules caught (bar 26 of 30)
     - control logic caught (bar 14 of 20)
   * - default seed, first testbench
     - 34a6aed
     - 26 of 30
     - 17 of 20
   * - default seed, extended testbench
     - 96d83f4 with the extended testbench not yet committed
     - 30 of 30
     - 18 of 20
   * - seed 2, extended testbench
     - 3d30b97 with the extended testbench not yet committed
     - 27 of 30
     - 17 of 20

The survivors of the last two draws change nothing at the ports in functional mode: the
scan-mode reset bypass and clock multiplexer select (shift mode only), clock-gate enables
held open (power only), a HASH_SEL toggle that applies a few link cycles earlier (allowed by
the specification), and the link's read-pointer wait, which never changes the outcome while
the read pointers cross back before the flush acknowledge. They are listed as weaknesses
of the testbench.

After the extension, line coverage is 100% (594 of 594) and branch coverage 99.4% (169 of
170). The one branch left is the shift-mode arm of the reset synchronizer's bypass, which is
excluded in the sign-off configuration with its reason.

Gate-level simulation was not run, because it needs the final netlist.

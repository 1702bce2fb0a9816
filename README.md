# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Routed layout of run r13: signal and clock wires with the supply grid hidden, vault buses in the north half, the macro row across the middle and the link ingress band in the south](runs/pictures/routed.png)

The picture is the final database of run r13 (commit 463eba5), drawn by
`make routed-picture` with the supply grid and the standard cells hidden.

The specification is in [doc/specification.rst](doc/specification.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The block is **not signed off**. Only a `SIGNOFF PASS` from the sign-off command signs it
off. Each figure names the commit and the run that gave it; the runs are recorded under
[runs/](runs/runs.rst), and the last sign-off run's figures are in `runs/signoff.csv`.

**RTL freeze.** The RTL is frozen at commit 203828a. No run since has called for an RTL
change, and every later commit changes only the flow, the checks and the documents.

| target | limit | measured | commit, run |
|---|---|---|---|
| line rate, uniform one-flit reads on all links | 1000 permille | 1000 permille | 203828a, sign-off bench ([r02](runs/r02-bench-mutants.rst)); again in the r10 sign-off run |
| idle latency, link port to vault port | at most 16 core cycles | 12 core cycles | 203828a, r02; again in the r10 sign-off run |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (seed 2: 27 and 17); 30 of 30 and 17 of 20 in the r10 sign-off run | 3adba25, r02; r10 |
| coverage | 90% of lines and branches | lines 100%, branches 99.4% | 3adba25, r02; in CI |
| directed interface cases | each meeting of requests has an outcome in the interface document and a run | 6 of 6 pass in `make test` (18 runs with the bench); outside the sign-off bench, which accepts at most twelve runs (a sign-off run with 18 failed its design check on that count) | 8750454; r12 sign-off attempt |
| cells at synthesis | about 50,000 (estimate), 100,000 ceiling | 93,368 at `OQ_DEPTH` 1, **far above the estimate** | 203828a, [r01](runs/r01-oq-depth.rst) |
| `OQ_DEPTH` | 1 to 3, nearest 50,000 cells | 1 | r01 |
| outline, and the die-area goal | 2:1, vault edge long; at most 35,900 um2 | die 266.436 x 134.730 um (35,897 um2), core 263.736 x 132.030 um, now fixed in the floorplan script | 8f93e46; fb98c86, r11 |
| starting utilization | 46% | 45.9% of cells and macros at floorplan, 48.5% placed, 53% on the final database (18,513 um2) | f54678f, r12, `make check-floorplan` |
| band utilization | at most about 55% | south 39.7%, macro row 10.6%, north 48.2% (placed) | f54678f, r12, `make check-floorplan` |
| scan chains | one domain each, at most 1,200 flops, 16 ports | 16 chains, longest 1,038; shift simulation passed every chain (1,520 shift cycles) on the final netlist | 463eba5, r13, `make signoff` |
| SLVT share | at most 25% of cells | 0.9% (917 of 104,543) on the final database | 463eba5, r13, `make signoff` |
| four-state reset check | no unknown control output | passes (4,582 samples, 0 unknown) | 463eba5, r13, `make signoff` |
| trunk arrival spread at the eight gates | 30 ps | 8.6 ps at SS and 8.3 ps at FF on the final database and its SPEF (r12 [excerpt](runs/r12-trunk-report.txt): 10.5 and 9.7 ps) | 463eba5, r13, `make signoff` |
| insertion delay, clk_core and link clocks / clk_ctl | 350 ps / 420 ps | clk_core 347.5 ps at SS (2.5 ps to spare), links at most 218.3 ps, clk_ctl 370.3 ps, on the final database and its SPEF | 463eba5, r13, `make signoff` |
| skew per domain | 80 ps | clk_core 35.8 ps, clk_ctl 40.4 ps, links at most 66.5 ps at SS, on the final database and its SPEF | 463eba5, r13, `make signoff` |
| clk_core flops behind regional gates | at least 60% | 67.3% (5,336 of 7,923) | 463eba5, r13 |
| setup and hold after the clock tree (estimated wires) | no negative slack | setup met with a 20 ps margin at SS, hold +14.2 ps or more at FF; shift-mode hold +17.1 ps after its repair, 0 slew and 0 capacitance violations | 463eba5, r13 |
| setup and hold after global route and repair | no negative slack | worst setup +40.0 ps at SS (40 ps margin), hold +10.3 ps at FF, overflow 0, 961,908 um of wire | 463eba5, r13 |
| detailed route | no marker | 0 violations (1 h 51 min at 14 threads, 40.2 GB peak); the ECO stage's two rounds rerouted 2 and 186 nets with 0 violations, in 1 h 50 min | 463eba5, r13 |
| setup and hold, routed and extracted (own extraction) | no negative slack | functional setup +9.9 ps at SS, hold +3.6 ps, 45 slew pins on two nets (one buffer added, the worst net left, see the sign-off row); shift-mode hold -32.0 ps, repaired by the ECO stage with 93 hold buffers | 463eba5, r13 |
| setup and hold in sign-off, every mode and corner | no negative slack | passes (39 of 39 items): worst setup +9.9 ps at SS, worst hold +4.7 ps (shift mode, FF); r12: +21.0 and +5.4 ps | 463eba5, r13 sign-off run |
| slew, capacitance and port buffers in sign-off | Liberty's limits; 60 ps on clock pins at TT | **electrical fails: 36 pins at FF up to 353.9 ps against 320 ps, all loads of one net**; **clock slew at TT 64.2 ps on 8 register clock pins of one `g_link[2]` leaf**; the r12 `clk_ctl` leaf (67.9 ps) is split and passes; both open | 463eba5, r13 sign-off run |
| static IR drop | 2% per rail | 1.51% on VDD and 1.76% on VSS at 146.4 mW (r10: 3.04% and 3.38%) | 463eba5, r13 sign-off run |
| DRC and LVS | no error beyond a stock block's | both pass | 463eba5, r13 sign-off run |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes | all written from the r13 final database; `make compare-views` passes: LEF pins equal to the database (2,807), Liberty setup and hold equal and clock-to-output within 4.3 ps at SS, TT and FF | 463eba5, r13 |
| sign-off | `SIGNOFF PASS` | **SIGNOFF FAIL** on r13 from `make signoff` on an empty build folder: 26 checks pass, exceptions among them; **clocks** and **electrical** fail on the two slews above (r12: clocks and exceptions failed) | 463eba5, r13 sign-off run, `runs/signoff.csv` |

What is closed: the specification and review table, the Murphi models, the reference model, the
full RTL at `OQ_DEPTH` 1 and its freeze, the testbench with both goals met and the directed
interface cases, mutants and coverage (in CI), the constraints of both modes and their
written reasons, the flow from synthesis to GDS from committed files, rebuilt from an empty
build folder by `make signoff` in r13 with its ECO stage, every clock target of the trunk
report at SS on the final database and its SPEF, functional and shift-mode slack, static
drop, DRC and LVS in the r13 sign-off run, the hand-off views of r13 and their check, and the
project's own checks with their self-tests on broken inputs.

What is open: the sign-off itself, so there is no release 1.0. The r13 sign-off run failed
two checks, both listed in `signoff/pending`. **electrical**: one net inside the block, a
BUFx24 driving 91 inputs with 35.9 fF of wire, reads up to 353.9 ps of slew against 320 ps.
The ECO stage's slew repair ran without parasitics and left it. **clocks**: eight register
clock pins of one `g_link[2]` read leaf read 64.2 ps at TT against 60 ps. The r12 `clk_ctl`
leaf is split by the clock-tree stage and passes; the cause of the new leaf has not been
read yet. The `clk_core` insertion (347.5 ps at SS) leaves 2.5 ps to its 350 ps limit. The ECO stage took
1 h 50 min against an aim of about 30 minutes, because each of its two rounds runs the
router's full passes (64 minutes for one buffer). The shift-mode repair adds 7,466 hold
buffers, most of them on short scan hops within its 20 ps margin; this is listed as a
weakness. The cell count is far above the plan's estimate at every output-queue depth; the
design was neither padded nor cut. CI took 1,631 s in the CI run of commit 6e39d19 (1,264 s
at commit 236d48a with the same steps overlapped; 1,816 s before the overlap), against an aim
of 20 minutes (1,200 s): 431 s over. The flow from synthesis through placement, whose
database every later CI step reads, took 22 minutes on the build machine in run r13.

## Tools

The project needs these tools, as installed on the build machine:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off command (design, bench, coverage, mutants, timing, layout, DRC, LVS) |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys with `read_slang` | synthesis and equivalence of RTL edits |
| Verilator 5 | the testbench |
| Icarus Verilog | the four-state check |
| KLayout | GDS and layout pictures |
| rumur (Debian package) | the Murphi models, `make model` (outside CI) |
| Python 3 | the reference model |

The ASAP7 kit is used as installed under `$FLOW_HOME/platforms/asap7`; no kit file is kept in
this repository.

## Test command

```
make test
```

It builds the testbench in Verilator and runs the twelve runs of the sign-off bench and
the six directed interface cases (two links to one vault, a credit at a match, register
writes in traffic, and each reset in mid-traffic), runs the reference model's self-test, and ends with a line
`N passed, M failed`. CI (`.ci/run`) starts the flow through global placement, this test
command, and `signoff run signoff/reedmace_xbar.toml --only` with lock, design and bench,
with coverage, and with mutants, each in a folder of its own, side by side. Once the placed
database is written, the constraint, macro and supply checks, the floorplan check and
`signoff run --early` on the placed database run together. Every step's exit status and
report are collected, and a summary table gives each step's verdict and time.

## Building

| command | result |
|---|---|
| `make synth floorplan pdn scan place` | the stages through global placement, a database under `build/flow/results/` after each |
| `make stitch cts route eco finish gds` | scan stitching, the clock trunk and trees, the balanced scan clock with the shift-mode hold and slew repair, routing, the timing and slew ECO on the routed database (a functional round, then a shift-mode round, rerouting only the nets that changed), the final database with the thickened M8 and M9 mesh, and the GDS |
| `make ci-flow` | synthesis through global placement with the constraint, macro and supply checks |
| `make check-floorplan trunk-report scan-shift xcheck check-slvt` | the project's own checks (floorplan and scan targets, clock targets at SS and FF, scan shift through every chain of the final netlist, four-state simulation, SLVT share) |
| `make compare-views` | the LEF view against the database's pins, and each Liberty view against the block's own timing at its corner |
| `make check-floorplan-selftest trunk-report-selftest scan-shift-selftest xcheck-selftest check-slvt-selftest compare-views-selftest` | each own check run once on a broken input, which it must reject |
| `make power-sources` | the supply feed points for the drop analysis, `signoff/power_sources.toml` (committed, generated) |
| `make model` | both Murphi models and their counterexamples |
| `make routed-picture` | `runs/pictures/routed.png` from the final database (committed, generated) |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes under `build/views/` |
| `make signoff` | every stage to GDS, the sign-off command and the project's own scripts |

A stage is rebuilt when the content of its inputs changes. `build/` holds every result and is
not committed.

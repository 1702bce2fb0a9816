# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Routed layout of run r12: signal and clock wires with the supply grid hidden, vault buses in the north half, the macro row across the middle and the link ingress band in the south](runs/pictures/routed.png)

The picture is the final database of run r12 (commit f54678f), drawn by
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
| scan chains | one domain each, at most 1,200 flops, 16 ports | 16 chains, longest 1,038; shift simulation passed every chain (1,520 shift cycles) on the final netlist | f54678f, r12, `make scan-shift` |
| SLVT share | at most 25% of cells | 0.9% (992 of 104,469) on the final database | f54678f, r12, `make check-slvt` |
| four-state reset check | no unknown control output | passes (4,582 samples, 0 unknown) | bd4d550, `make xcheck` |
| trunk arrival spread at the eight gates | 30 ps | 10.5 ps at SS and 9.7 ps at FF on the final database and its SPEF ([excerpt](runs/r12-trunk-report.txt)) | f54678f, r12 |
| insertion delay, clk_core and link clocks / clk_ctl | 350 ps / 420 ps | clk_core 340.1 ps at SS (248.5 at FF), links at most 212.3 ps, clk_ctl 351.1 ps, on the final database and its SPEF | f54678f, r12 |
| skew per domain | 80 ps | clk_core 37.4 ps, clk_ctl 28.0 ps, links at most 61.4 ps at SS, on the final database and its SPEF | f54678f, r12 |
| clk_core flops behind regional gates | at least 60% | 67.3% (5,336 of 7,923) | f54678f, r12 |
| setup and hold after the clock tree (estimated wires) | no negative slack | setup met with a 20 ps margin at SS, hold +14.2 ps or more at FF; shift-mode hold +17.1 ps after its repair, 0 slew and 0 capacitance violations (r12 repeats r11 to this stage) | f54678f, r12 |
| setup and hold after global route and repair | no negative slack | worst setup +42.0 ps at SS (40 ps margin), hold +10.6 ps at FF, overflow 0, 961,915 um of wire | f54678f, r12 |
| detailed route | no marker | 0 violations (1 h 56 min at 14 threads, 39.4 GB peak); the ECO stage rerouted 106 nets with 0 violations | f54678f, r12 |
| setup and hold, routed and extracted (own extraction) | no negative slack | functional setup +21.9 ps at SS, hold +5.7 ps at FF, 0 slew violations; shift-mode hold -8.4 ps, repaired by the ECO stage with 53 hold buffers (r11: setup -24.2 ps, 96 slew pins) | f54678f, r12 |
| setup and hold in sign-off, every mode and corner | no negative slack | passes (39 of 39 items): worst setup +21.0 ps at SS, worst hold +5.4 ps at FF (r10: setup -3.6 ps, shift-mode hold -121.9 ps) | f54678f, r12 sign-off run |
| slew, capacitance and port buffers in sign-off | Liberty's limits | electrical passes (13 of 13 items; r10: 89 slew pins, no `scan_clk` port buffer); **clock slew at TT 67.9 ps on 7 clock pins against 60 ps** (one `clk_ctl` leaf), open | f54678f, r12 sign-off run |
| static IR drop | 2% per rail | 1.51% on VDD and 1.76% on VSS at 146.3 mW (r10: 3.04% and 3.38%) | f54678f, r12 sign-off run |
| DRC and LVS | no error beyond a stock block's | both pass | f54678f, r12 sign-off run |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes | all written from the r12 final database; `make compare-views` passes: LEF pins equal to the database (2,807), Liberty setup and hold equal and clock-to-output within 4.3 ps at SS, TT and FF | f54678f, r12 |
| sign-off | `SIGNOFF PASS` | **SIGNOFF FAIL** on r12: 26 checks pass (slack, electrical and ir among them, all three open on r10); **clocks** fails on the clock slew above, and **exceptions** on two hold false paths whose reason stood two lines above them (moved directly above at the next commit, see below) | f54678f, r12 sign-off run, `runs/signoff.csv` |

What is closed: the specification and review table, the Murphi models, the reference model, the
full RTL at `OQ_DEPTH` 1 and its freeze, the testbench with both goals met and the directed
interface cases, mutants and coverage (in CI), the constraints of both modes, the flow from
synthesis to GDS from committed files, rebuilt from an empty build folder in r12 with its ECO
stage, every clock target of the trunk report on the final database and its SPEF, functional
and shift-mode slack, slew and capacitance, static drop, DRC and LVS in the r12 sign-off run,
the hand-off views and their check, and the project's own checks (scan shift on the final
netlist, four-state, SLVT, floorplan, trunk report, views) with their self-tests on broken
inputs.

What is open: the sign-off itself. The r12 sign-off run failed two checks. **clocks**: one
`clk_ctl` leaf buffer drives ten synchronizer flops spread over 76 x 37 um, and seven of its
clock pins see 67.9 ps of slew at TT against 60 ps; it is listed in `signoff/pending` and is
not fixed yet. **exceptions**: the hold false paths on `rst_core_n` and `rst_ctl_n` had their
written reason two lines above them, where the command does not look for it; each now has its
reason directly above it, and `signoff run --only exceptions` on the r12 database then
passed (3 of 3 items, 1,972 s, at commit 463eba5). No `make signoff` has run on a clean checkout, and release 1.0 is not made. The
ECO stage took 68 minutes against an aim of about 30. The shift-mode repair adds 7,472 hold
buffers (r10: 2,876), most of them on short scan hops within its 20 ps margin; this is listed
as a weakness. The cell count is far above the plan's estimate at every output-queue depth;
the design was neither padded nor cut. CI took 1,631 s in the CI run of commit 6e39d19
(1,264 s at commit 236d48a with the same steps overlapped; 1,816 s before the overlap),
against an aim of 20 minutes (1,200 s): 431 s over. The flow from synthesis through placement,
whose database every later CI step reads, took 22 minutes on the build machine in run r13.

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

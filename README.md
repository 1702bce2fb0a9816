# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Routed layout: signal and clock wires with the supply grid hidden, vault buses in the north half, the macro row across the middle and the link ingress band in the south](runs/pictures/routed.png)

The picture is the final database of run r10 (commit 68513d6), drawn by `make routed-picture`
with the supply grid and the standard cells hidden.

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
| cells at synthesis | about 50,000 (estimate), 100,000 ceiling | 93,368 at `OQ_DEPTH` 1, **far above the estimate** | 203828a, [r01](runs/r01-oq-depth.rst) |
| `OQ_DEPTH` | 1 to 3, nearest 50,000 cells | 1 | r01 |
| outline | 2:1, vault edge long | die 266.436 x 134.730 um, core 263.74 x 132.03 um | 203828a, r03 |
| starting utilization | 46% | 43.0% at floorplan, 48.6% placed, 52% final (17,947 um2) | a383015, `make check-floorplan`; r10 final stage |
| band utilization | at most about 55% | south 40.2%, macro row 10.9%, north 48.0% | a383015, `make check-floorplan` |
| scan chains | one domain each, at most 1,200 flops, 16 ports | 16 chains, longest 1,038; shift simulation passes every chain | a383015 and b8181f1, [r10](runs/r10-shift-hold-mesh.rst), `make scan-shift` |
| SLVT share | at most 25% of cells | 0.7% (730 of 99,860) on the final database | 68513d6, r10, `make check-slvt` |
| four-state reset check | no unknown control output | passes | r10, `make xcheck` |
| trunk arrival spread at the eight gates | 30 ps | 9.6 ps at SS and FF, routed and extracted | f51f523, r10 |
| insertion delay, clk_core and link clocks / clk_ctl | 350 ps / 420 ps | clk_core 331.6 ps at SS (235.0 at FF); links at most 200.9 ps; clk_ctl 343.1 ps, routed and extracted | f51f523, r10 |
| skew per domain | 80 ps | clk_core 47.9 ps, clk_ctl 18.7 ps, links at most 45.6 ps at SS, routed | f51f523, r10 |
| clk_core flops behind regional gates | at least 60% | 67.3% (5,336 of 7,923) | r10 |
| gate enables against their gate's clock | setup met | met at SS and FF, routed | r10 |
| setup and hold after the clock tree (estimated wires) | no negative slack | met at SS and FF, worst hold +13.4 ps; shift-mode hold +19.8 ps after its repair | f51f523, r10 |
| setup and hold after global route and repair | no negative slack | setup +1.1 ps at SS, hold +10.1 ps at FF, overflow 0 | f51f523, r10 |
| detailed route | no marker | 0 violations after five iterations (2 h 13 min at 10 threads, 38.0 GB) | f51f523, r10 |
| setup and hold, routed and extracted (own extraction, functional mode) | no negative slack | **setup -3.6 ps at SS on one endpoint**, hold +6.6 ps at FF; the ECO stage was stopped in its detailed route | 68513d6, r10 |
| setup and hold in sign-off, every mode and corner | no negative slack | functional setup **-3.6 ps at SS on one endpoint**, met at TT and FF; functional hold met (+6.6 ps at FF); **shift-mode hold -121.9 ps at SS** (54 endpoints, 174 at FF) and removal from `rst_ctl_n` -50.9 ps, missed | r10, sign-off run |
| slew, capacitance and port buffers in sign-off | Liberty's limits | **slew over the limit on 89 pins at SS** (worst 658 ps on a scan input), 54 at TT, 64 at FF; **no port buffer on `scan_clk`**; capacitance met (r09: 12,725 scan-enable pins) | r10, sign-off run |
| static IR drop | 2% per rail | **3.04% on VDD (21.3 mV) and 3.38% on VSS (23.7 mV), missed** (r09: 8.87% and 5.50%); feed points on every M9 strap at the 43.2 um parent rows | r10, sign-off run |
| DRC and LVS | no error beyond a stock block's | both pass, with the thickened M8 and M9 mesh | r10, sign-off run |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes | all eleven files written from the final database, each corner in a session of its own | r10, `make views` |
| sign-off | `SIGNOFF PASS` | **SIGNOFF OPEN**: 25 checks pass; electrical, ir and slack open, each listed in `signoff/pending`; power 145.9 mW (a first run, before the electrical row was listed, ended FAIL) | r10, `runs/signoff.csv` |

What is closed: the specification and review table, the Murphi models, the reference model, the
full RTL at `OQ_DEPTH` 1 and its freeze, the testbench with both goals met, mutants and coverage
(in CI), the constraints of both modes, the flow from synthesis to GDS from committed files
(r09; in r10 the ECO stage was stopped and the routed database passed on by hand), the
hand-off views, every clock target on the routed and extracted database (r10), the `scan_en` tree, a
detailed route with no violation, DRC and LVS, and the project's own checks (scan shift,
four-state, SLVT, floorplan, trunk report) with their self-tests on broken inputs.
What is open: functional setup (-3.6 ps on one endpoint), because the ECO stage's detailed
route takes about 25 minutes an iteration over the whole block and was stopped; shift-mode
hold from the crossings into gated domains and the reset pins, which the repair after the
clock tree did not see, because with `scan_en` held at 1 OpenSTA passes no edge through a
clock gate (the scripts now leave `scan_en` free; this database predates that); slew on a few scan and logic inputs and the missing `scan_clk` port
buffer; and the static IR drop, which needs denser M7 straps and so a new grid before
placement (M7 straps at 5.4 um read 1.99% in a trial). Each stands in `signoff/pending`.
The cell count is far above the plan's estimate at every output-queue depth; the design was
neither padded nor cut. CI takes about 30 minutes against an aim of 20.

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

It builds the testbench in Verilator and runs its twelve sign-off runs and the six directed
interface cases (two links to one vault, a credit at a match, register writes in traffic,
and each reset in mid-traffic), runs the reference model's self-test, and ends with a line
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

# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Placed layout: the macro row with the link ingress band south of it and the allocator and vault ports north](runs/pictures/placed.png)

The picture is the stitched placement of run r07 (commit a383015); no routed layout exists yet.

The specification is in [doc/specification.rst](doc/specification.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The block is **not signed off**. Only a `SIGNOFF PASS` from the sign-off command signs it
off, and the full sign-off run has not been made yet. Each figure names the commit and the run that gave it; the runs are recorded under
[runs/](runs/runs.rst).

**RTL freeze.** The RTL is frozen at commit 203828a. No run since has called for an RTL
change, and every later commit changes only the flow, the checks and the documents.

| target | limit | measured | commit, run |
|---|---|---|---|
| line rate, uniform one-flit reads on all links | 1000 permille | 1000 permille | 203828a, sign-off bench ([r02](runs/r02-bench-mutants.rst)); again in CI at c1ab436 |
| idle latency, link port to vault port | at most 16 core cycles | 12 core cycles | 203828a, r02; again in CI at c1ab436 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (seed 2: 27 and 17) | 3adba25, r02 |
| coverage | 90% of lines and branches | lines 100%, branches 99.4% | 3adba25, r02; in CI |
| cells at synthesis | about 50,000 (estimate), 100,000 ceiling | 93,368 at `OQ_DEPTH` 1, **far above the estimate** | 203828a, [r01](runs/r01-oq-depth.rst), `signoff --only size` on the r07 tree |
| `OQ_DEPTH` | 1 to 3, nearest 50,000 cells | 1 | r01 |
| outline | 2:1, vault edge long | die 266.436 x 134.730 um, core 263.74 x 132.03 um | 203828a, r03 |
| starting utilization | 46% | 43.0% at floorplan, 48.6% placed | a383015, `make check-floorplan` |
| band utilization | at most about 55% | south 40.2%, macro row 10.9%, north 48.0% | a383015, `make check-floorplan` |
| clk_core setup, placed, SS with 5% OCV | within 5% of the period (-55 ps) | +36.7 ps | a383015, [r07](runs/r07-read-band.rst) |
| link clocks and clk_ctl setup, placed | within 5% | +178.5 ps worst link, clk_ctl +371.8 ps | a383015, r07 |
| scan chains | one domain each, at most 1,200 flops, 16 ports | 16 chains, longest 1,038 | a383015, r07 |
| SLVT share | at most 25% of cells | 0.8% after global route and repair | a383015, [r08](runs/r08-route.rst) |
| clock-domain crossings, equivalence, structure | pass | crossings, equiv, rtl, structure and size pass on the clock-tree database | a383015, `signoff --only size,equiv,rtl,structure,crossings` on 6_cts.odb |
| trunk arrival spread at the eight gates | 30 ps | 7.5 ps at SS (placement estimate) | a383015, r07 |
| insertion delay, clk_core and link clocks / clk_ctl | 350 ps / 420 ps | clk_core 347.8 ps at SS; links at most 219.8 ps; clk_ctl 354.8 ps (placement estimate) | a383015, r07 |
| skew per domain | 80 ps | clk_core 60.5 ps, clk_ctl 23.3 ps, links at most 38.4 ps at SS | a383015, r07 |
| clk_core flops behind regional gates | at least 60% | 67.3% (5,336 of 7,923) | a383015, r07 |
| gate enables against their gate's clock | setup met | met at SS and FF | a383015, r07 |
| setup and hold after the clock tree (estimated wires) | no negative slack | met at SS and FF, worst hold +13.4 ps | a383015, r07 |
| setup and hold after global route and repair | no negative slack | setup +1.2 ps at SS, hold +9.7 ps at FF, overflow 0 | a383015, r08 |
| detailed route | no marker | 0 markers after ten router iterations (3 h 3 min at 10 threads) | a383015, r08 |
| setup and hold, routed and extracted (own extraction, functional mode) | no negative slack | setup +11.9 ps at SS, hold +6.6 ps at FF | a383015 database, [r09](runs/r09-routed.rst) |
| clk_core insertion, routed and extracted | 350 ps | **352.6 ps at SS, missed by 2.6 ps**; gate spread 6.5 ps, skew 57.8 ps | r09 |
| slew on the routed database | Liberty's limits | **12,763 scan-enable pins reported at about 549 ns**: stitching had undone the `scan_en` tree (fixed in the stitching script, not yet rerun) | r09 |
| setup and hold in sign-off, every mode and corner | no negative slack | func met at SS, TT and FF; **shift-mode hold from the reset ports -127.5 ps at SS** | r09, sign-off run |
| static IR drop | 2% per rail | **8.87% on VDD, 5.5% on VSS, missed** (feed points at 43.2 um) | r09, sign-off run |
| DRC and LVS | no error beyond a stock block's | both pass | r09, sign-off run |
| sign-off | `SIGNOFF PASS` | **SIGNOFF FAIL**: 25 checks pass, electrical, slack and ir fail (listed in `signoff/pending`), power 145.7 mW | r09, `runs/signoff.csv` |

What is closed: the specification and review table, the Murphi models, the reference model, the
full RTL at `OQ_DEPTH` 1 and its freeze, the testbench with both goals met, mutants and coverage
(in CI), the constraints of both modes, the flow through global placement and scan stitching,
the clock trunk and trees with every clock target met on placement estimates (r07), and a global
route without overflow that meets setup and hold after repair (r08).
Detailed routing ends with no marker (r08), and the flow has reached GDS from committed files
(r09). What is open: the static IR drop (8.87% on VDD against 2%), shift-mode hold from the
reset ports, the routed clk_core insertion (2.6 ps over), the `scan_en` tree, which
stitching undid in this database (fixed, stitching to routing must run again), the hand-off views and a finished full sign-off run. The cell count is far above the plan's
estimate at every output-queue depth; the design was neither padded nor cut. CI takes about
30 minutes against an aim of 20.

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

It builds and runs the twelve testbench runs in Verilator, runs the reference model's
self-test, and ends with a line `N passed, M failed`. CI (`.ci/run`) runs it, then the flow
through global placement with its checks while
`signoff run signoff/reedmace_xbar.toml --only lock,design,bench,coverage,mutants` runs beside
it, then `signoff run --early` on the placed database and the floorplan check.

## Building

| command | result |
|---|---|
| `make synth floorplan pdn scan place` | the stages through global placement, a database under `build/flow/results/` after each |
| `make stitch cts route eco finish gds` | scan stitching, clock trunk and trees, routing, the timing ECO on the routed database, the final database and the GDS |
| `make ci-flow` | synthesis through global placement with the constraint, macro and supply checks |
| `make check-floorplan trunk-report scan-shift xcheck check-slvt` | the project's own checks (floorplan and scan targets, clock targets at SS and FF, scan shift through every chain, four-state simulation, SLVT share) |
| `make check-floorplan-selftest trunk-report-selftest scan-shift-selftest xcheck-selftest check-slvt-selftest` | each own check run once on a broken input, which it must reject |
| `make power-sources` | the supply feed points for the drop analysis, `signoff/power_sources.toml` (committed, generated) |
| `make model` | both Murphi models and their counterexamples |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes under `build/views/` |
| `make signoff` | every stage to GDS, the sign-off command and the project's own scripts |

A stage is rebuilt when the content of its inputs changes. `build/` holds every result and is
not committed.

# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Routed layout: signal and clock wires with the supply grid hidden, vault buses in the north half, the macro row across the middle and the link ingress band in the south](runs/pictures/routed.png)

The picture is the final database of release 1.2 in run r20 (commit a31fb7c), drawn by
`make routed-picture` with the supply grid and the standard cells hidden.

The specification is in [doc/specification.rst](doc/specification.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded under [runs/](runs/runs.rst).

## Targets and results

**Release 1.2 is signed off.** Run r20 built it with one `make signoff` from an empty
build folder (commit a31fb7c; `signoff/pending` emptied by a5f2079 before the sign-off
step, which no stage reads): `SIGNOFF PASS reedmace_xbar: 28 passed`, every goal met,
and the own checks `9 passed, 0 failed`. `runs/signoff.csv` holds r20's figures, and
`signoff run --release` on the same database (commit 86b3fff) gave `SIGNOFF PASS
reedmace_xbar: 29 passed`, record 17 of 17.
Records: [r17 hold diagnosis](runs/r17-hold-diagnosis.rst), [r18 and r19](runs/r18-release-1.2.rst),
[r20](runs/r20-release-1.2.rst).

| target | limit or goal | 1.1 (r16, e320e6e) | 1.2 (r20, a31fb7c) |
|---|---|---|---|
| hold buffers, final database (own count) | at most 7,119 | 14,239, 1,258.6 um2 | 3,302, 254.1 um2 |
| `cell_area_um2` | at most 12,850 | 13,855.1 | 12,792.3 |
| `power_mw` | at most 145.4 | 146.372 | 145.336 |
| power: macros, clock, sequential, combinational, leakage (mW) | `-` | 110.22, 9.70, 15.98, 10.47, 2.22 | 110.20, 9.94, 16.07, 9.12, 2.21 |
| worst setup slack | no lower | +9.9 ps (SS) | +27.3 ps (SS) |
| worst hold slack, shift / functional (FF) | no lower | +4.9 / +7.2 ps | +5.3 / +10.9 ps |
| `clk_core` insertion at SS | 350 ps; no higher, aim 340 | 347.6 ps | 342.3 ps: under 1.1, **above the aim** |
| trunk spread; skew per domain | 30 ps; 80 ps | 8.6 ps; at most 66.5 ps | 15.7 ps; at most 55.4 ps |
| DRC, LVS, crossings, every other sign-off check | pass | pass | pass |
| scan shift, four-state check, SLVT share, floorplan and scan check | pass | pass | pass |
| ports, pin shapes and order, outline, macro placement | equal to 1.1 | `-` | equal |
| bench, coverage, mutants; line rate, idle latency | pass; 1000 permille, 16 cycles | pass; 1000, 12 | pass; 1000, 12 |
| sign-off | SIGNOFF PASS | PASS | PASS (r20) |

## Releases

| release | what it is | commit and run | how to build it |
|---|---|---|---|
| 1.0 | the block as specified; INIT_CREDITS takes any value | ea5e771, r14 (rebuilt in r16) | check out 87095d9, `make finish` |
| 1.1 | 1.0 with a write of INIT_CREDITS below 5 refused with SLVERR, made as a functional ECO on the 1.0 final database | e320e6e, r16 | check out 87095d9, `make finish eco1` |
| 1.2 | 1.1's function, with the rule in the RTL, rebuilt by the whole flow with the hold repair at its cause; a drop-in replacement for 1.1 (same ports, pin positions and order, outline and macro placement) | a31fb7c, r20 (signed off; sign-off step at a5f2079) | `make signoff` on main |

At commit 87095d9, `make signoff` builds and signs off 1.0 and 1.1 (r16: SIGNOFF PASS,
28 and 29 passed). Their targets, figures and build history are in
[runs/releases-1.0-1.1.md](runs/releases-1.0-1.1.md). The repository holds no tags;
each release is named by its commit.

## What is open

- `clk_core` insertion is 342.3 ps at SS, under 1.1's 347.6 ps but 2.3 ps above the
  340 ps aim; one compact leaf of ungated branch B5, whose buffer sits about 42 um from
  the buffer above it, sets it.
- **1.0 and 1.1 carry a latent DRC fault**: their trunk rule (0.064 um on M6, twice the
  minimum width) left wrong-way M6 pieces that break M6.W.3 (3 in 1.1's DEF), outside
  the windows that their DRC runs drew. 1.2's ECO moves the trunk to 0.160 um on M6.
  Sign-off's DRC deck runs on 76 of the die's 378 windows in every run.
- The power margin is 0.064 mW against the 145.4 mW goal.
- The four-state check simulates the RTL only; netlists are covered by sign-off's gatesim.
- Three control mutants survive; the first only changes a credit's earliest time, which
  the interface does not bound (runs and reasoning, not a proof).
- CI: `.ci/run` at a5f2079 passed in a clean clone with an empty HOME in 829 s on the
  build machine, beside a sign-off run; the CI service's own time is not known here.

## Tools

The project needs these tools, as installed on the build machine:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off command (design, bench, coverage, mutants, timing, layout, DRC, LVS); only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys with `read_slang` | synthesis |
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

It builds the testbench in Verilator, runs the twelve runs of the sign-off bench and the
eight directed interface cases and the reference model's self-test, and ends with
`N passed, M failed`. CI (`.ci/run`) runs the flow to placement, this command and the
sign-off bench, coverage and mutants side by side, then the placed-database checks and
`signoff run --early`, and ends with a table of each step's verdict and time.

## Building

| command | result |
|---|---|
| `make synth floorplan pdn scan place stitch` | the stages through scan stitching, a database under `build/flow/results/` after each |
| `make cts route eco finish gds` | the clock trunk and trees with the chains re-linked by leaf and the tree-stage hold repairs, the shift-mode scan clock and hold repair, routing with the main functional hold repair, the routed ECO, the final database and the GDS |
| `make views compare-views` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes under `build/views/`, and their comparison with the database |
| `make signoff` | every stage to GDS and the views, the sign-off command, and the project's own checks: four-state check, SLVT share, floorplan and scan targets, trunk report at SS and FF, scan shift through every chain, hold-buffer count, views |
| `make hold-diagnosis` | the endpoints that each tree-stage hold repair takes, by path kind and clock roots |
| `make check-floorplan-selftest trunk-report-selftest scan-shift-selftest xcheck-selftest check-slvt-selftest compare-views-selftest hold-count-selftest` | each own check run once on a broken input, which it must reject |
| `make power-sources routed-picture model` | the supply feed points (`signoff/power_sources.toml`), `runs/pictures/routed.png` (both committed, generated), and the Murphi models |

A stage is rebuilt when the content of its inputs changes. `build/` holds every result and is
not committed.

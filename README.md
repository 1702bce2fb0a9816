# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Routed layout: signal and clock wires with the supply grid hidden, vault buses in the north half, the macro row across the middle and the link ingress band in the south](runs/pictures/routed.png)

The picture is the final database of release 1.4 in run r24e (commit e632003), drawn by
`make routed-picture` with the supply grid and the standard cells hidden.

The specification is in [doc/specification.rst](doc/specification.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded under [runs/](runs/runs.rst).

## Targets and results

**Release 1.4 is signed off.** Run r24e built it with `make signoff` at commit e632003,
from the routed database of run r24 (built from an empty folder at 8c6d17d, whose stage
inputs up to routing are e632003's) with the routed ECO rebuilt: `SIGNOFF PASS reedmace_xbar: 27 passed`, every goal
met, and the own checks `10 passed, 0 failed`. `runs/signoff.csv` holds r24e's figures, and
`signoff run --release` on the same database in the workspace gave `SIGNOFF PASS reedmace_xbar: 29 passed`, lock 2 of 2 and record 17 of 17.
Record: [r24 and r24e](runs/r24-release-1.4.rst); 1.3's is [r23](runs/r23-release-1.3.rst).

| target | limit or goal | 1.3 (r23, 18fca05) | 1.4 (r24e, e632003) |
|---|---|---|---|
| spare cells (own check) | planned mix, at most 256 um2 | 1,644 in 70 groups, 187.8 um2 | 1,644 in 70 groups, 187.8 um2 |
| farthest standard cell from a spare of each kind (own check) | at most 40 um | 34.4 um | 34.0 um |
| `cell_area_um2`; without the spares (own check) | at most 13,050; 12,850 | 12,985.3; 12,797.5 | 12,966; 12,778.2 |
| `power_mw` | at most 145.5 | 145.362 | 145.320 |
| worst setup slack (SS) | at least +20 ps | +22.5 ps | +22.4 ps |
| worst hold slack, shift / functional (FF) | at least +4.9 / +7.2 ps | +7.6 / +8.1 ps | +8.1 / +10.0 ps |
| hold buffers (own count) | at most 3,632 | 3,319 | 3,271 |
| `clk_core` insertion at SS | at most 345 ps | 343.5 ps | 341.9 ps |
| trunk spread; skew per domain | 30 ps; 80 ps | 9.9 ps; at most 56.8 ps | 8.6 ps; at most 63.9 ps |
| control mutants caught | 14 of 20 | 18 | 17 |
| fault runs on the mended faults (`make test`) | each fails on its fault | `-` | 4 of 4 |
| DRC, LVS, crossings, every other sign-off check | pass | pass | pass |
| scan shift, four-state check, SLVT share, floorplan and scan check | pass | pass | pass |
| ports, pin shapes and order, outline | equal to 1.3 | equal to 1.2 | equal on the floorplan databases (macro row 0.288 um higher) |
| sign-off | SIGNOFF PASS | PASS (r23) | PASS (r24e) |

Release 1.4 mends two faults of the link ingress against the interface. The CREDIT
check no longer counts the credit launched with a flit's own sample edge, and a link
leaving reset takes HASH_SEL through a sample register and six settle cycles, so its
steering copy never holds a mix of two values. The AXI4-Lite slave also spaces HASH_SEL
changes, so that a link never loads its copy while the next change is crossing. The
specification's section *Resets and modes* derives both bounds, and design review rows
DR-37 to DR-40 give the cases.

## Spare cells

The block holds 70 groups of spare cells, as since release 1.3, each with 16 gates, a buffer, two delay
cells and two flops (an async-reset flop more in the link, allocator and control
groups, an OA222 more in the vault groups), inputs tied through one tie cell per group
and outputs open. They stand on a 16-column grid at the vault pitch in four rows and at
the read sides, the allocator and the control registers, so that a metal-only fix
finds every kind within 34 um of any cell. The flow creates them after global
placement (`flow/spares.tcl`, plan in `flow/spare_plan.tcl`), and `scripts/check_spares.tcl`
checks them in `make signoff` and in CI. The specification's section *Spare cells*
derives the plan and gives the metal-only procedure.

![Stitched placement of run r24 with the spare groups highlighted](runs/pictures/spares.png)

## Releases

| release | what it is | commit and run | how to build it |
|---|---|---|---|
| 1.0 | the block as specified; INIT_CREDITS takes any value | ea5e771, r14 (rebuilt in r16) | check out 87095d9, `make finish` |
| 1.1 | 1.0 with a write of INIT_CREDITS below 5 refused with SLVERR, made as a functional ECO on the 1.0 final database | e320e6e, r16 | check out 87095d9, `make finish eco1` |
| 1.2 | 1.1's function, with the rule in the RTL, rebuilt by the whole flow with the hold repair at its cause; a drop-in replacement for 1.1 | a31fb7c, r20 | check out e390b75, `make signoff` |
| 1.3 | 1.2 with spare cells for metal-only fixes; a drop-in replacement for 1.2 (same ports, pins, outline, macros, trunk and gates) | 18fca05, r23 | check out 5f74d5e, `make signoff` |
| 1.4 | 1.3 with the link ingress's CREDIT check and HASH_SEL copy mended and HASH_SEL writes spaced; a drop-in replacement for 1.3 (same ports, pins and outline) | e632003, r24e | `make signoff` on main |

At commit 87095d9, `make signoff` builds and signs off 1.0 and 1.1 (r16). Their targets,
figures and build history are in [runs/releases-1.0-1.1.md](runs/releases-1.0-1.1.md).
The repository holds no tags; each release is named by its commit.

## What is open

- Two HASH_SEL changes while a link clock is stopped leave that link on the old value,
  because the link sees a toggle and not a level (DR-40). The interface asks for every
  link clock to run while HASH_SEL is written; the design is unchanged.
- `clk_core` insertion reached 341.9 ps in r24e on a new placement, within its 345 ps
  target. Long leaf feeds across the macro row set it, as in r22 (354.5 ps), and no
  cure of them is in the flow.
- Mutants 102 and 108 (gates held open) are caught by the project's RTL runs and by
  `make test`, but sign-off's bench may not look inside the design, so its draw still
  lists them; mutant 100 survives as in 1.2. The HASH_SEL skew runs reach inside the
  design too, so they run in `make test` only.
- The testbench does not skew HASH_SEL around the release of a core reset, and does not
  aim a flit at the cycle before the first credit after a core reset. The same logic
  serves both resets, and both are covered after a link reset.
- The metal-only procedure has not been run; no fix has used a spare.
- Sign-off's DRC deck runs on 76 of the die's 378 windows in every run. 1.0 and 1.1
  carry the latent M6.W.3 fault of their trunk rule.
- The four-state check simulates the RTL only; netlists are covered by sign-off's gatesim.
- CI: `.ci/run` passed in a clean clone with an empty HOME at e632003 in 774 s, beside
  r24e's sign-off, and at e76409b in 753 s on the build machine; the CI service's own
  time is not known here.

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

It builds the testbench in Verilator with its check of the regional gate enables and its
HASH_SEL skew runs, runs the twelve runs of the sign-off bench and the eleven directed
interface cases, runs the workload on two mutated copies of the RTL that hold a gate
open, runs the credit and HASH_SEL cases on three mutated copies that restore the faults
they cover (each run must fail), runs the reference model's self-test, and ends with `N passed, M failed`. CI (`.ci/run`) runs the flow to placement, this command and the
sign-off bench, coverage and mutants side by side, then the placed-database checks (the
spare check among them) and `signoff run --early`, and ends with a table of each step's
verdict and time.

## Building

| command | result |
|---|---|
| `make synth floorplan pdn scan place stitch` | the stages through scan stitching, a database under `build/flow/results/` after each |
| `make cts route eco finish gds` | the clock trunk and trees with the chains re-linked by leaf and the tree-stage hold repairs, the shift-mode scan clock and hold repair, routing with the main functional hold repair, the routed ECO, the final database and the GDS |
| `make views compare-views` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes under `build/views/`, and their comparison with the database |
| `make signoff` | every stage to GDS and the views, the sign-off command, and the project's own checks: four-state check, SLVT share, floorplan and scan targets, trunk report at SS and FF, scan shift through every chain, hold-buffer count, views, spares |
| `make hold-diagnosis` | the endpoints that each tree-stage hold repair takes, by path kind and clock roots |
| `make spare-check spare-check-placed spare-picture` | the spare check on the final database against the placed one, or on the placed one alone, and `runs/pictures/spares.png` |
| `make check-floorplan-selftest trunk-report-selftest scan-shift-selftest xcheck-selftest check-slvt-selftest compare-views-selftest hold-count-selftest spare-check-selftest` | each own check run once on a broken input, which it must reject |
| `make power-sources routed-picture model` | the supply feed points (`signoff/power_sources.toml`), `runs/pictures/routed.png` (both committed, generated), and the Murphi models |

A stage is rebuilt when the content of its inputs changes. `build/` holds every result and is
not committed.

# Reedmace-XBAR

Reedmace-XBAR is the vault request crossbar of a memory cube's logic die. It takes request
packets from 4 host links, keeps them in 16 virtual output queues per link (16 SRAM macros in
all), matches links to the 16 vaults once per core cycle with iSLIP, and delivers each packet
whole to its vault's port. It is hardened as one flat block, `reedmace_xbar`, on ASAP7 at
900 MHz, with a planned clock trunk and eight regional clock gates.

![Routed layout: signal and clock wires with the supply grid hidden, vault buses in the north half, the macro row across the middle and the link ingress band in the south](runs/pictures/routed.png)

The picture is the final database of release 1.2 in run r18 (commit cd7cf98), drawn by
`make routed-picture` with the supply grid and the standard cells hidden.

The specification is in [doc/specification.rst](doc/specification.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded under [runs/](runs/runs.rst).

## Targets and results

**Release 1.2 is not signed off.** Run r18 built it with one `make signoff` from an empty
build folder (commit cd7cf98); it ended `7 passed, 2 failed`, and the sign-off command
gave SIGNOFF FAIL (25 passed; crossings, DRC and goals failed). The hold-buffer count,
power, setup and shift-mode hold met their goals; the causes of each miss are in the
[r18 record](runs/r18-release-1.2.rst). The table gives 1.2's figures beside 1.1's.

| target | limit or goal | 1.1 (r16, e320e6e) | 1.2 (r18, cd7cf98) |
|---|---|---|---|
| hold buffers, final database (own count) | at most 7,119 (half of 1.1) | 14,239, 1,258.6 um2 | **3,314**, 259.3 um2 |
| `cell_area_um2` | at most 12,850 | 13,855.1 | 12,912.1: **missed** (pending row) |
| `power_mw` at the sign-off workload | at most 145.4 | 146.372 | 145.281 |
| power split: macros, clock, sequential, combinational, leakage (mW) | `-` | 110.22, 9.70, 15.98, 10.47, 2.22 | 110.21, 9.78, 16.05, 9.25, 2.21 |
| worst setup slack | no lower than 1.1 | +9.9 ps (func, SS) | +18.7 ps (func, SS) |
| worst hold slack, shift mode | no lower than 1.1 | +4.9 ps (FF) | +5.7 ps (FF) |
| worst hold slack, functional | no lower than 1.1 | +7.2 ps (FF) | +6.0 ps (FF): **missed** |
| `clk_core` insertion at SS | 350 ps limit; no higher than 1.1, aim 340 | 347.6 ps | 350.8 ps: **fails the limit** |
| trunk spread at SS / FF, skew per domain | 30 ps, 80 ps | 8.6 ps, at most 66.5 ps | 12.4 / 12.1 ps, at most 58.6 ps |
| DRC and LVS | no error beyond a stock block's | pass (sampled windows; see open items) | LVS pass; DRC **4 markers of M6.W.3** on the trunk |
| crossings | every crossing listed | pass | failed on an unlisted HASH_SEL flop; passes alone with the list of c2a3842 |
| scan shift, four-state check, SLVT share, floorplan and scan check | pass | pass | pass (16 chains, longest 1,038) |
| ports, pin shapes and order, outline, macro placement | equal to 1.1 | `-` | equal (outline dump and LEF compared) |
| bench, coverage, mutants | 20 runs; 90%; 26 of 30 and 14 of 20 | pass | 20 of 20; pass; pass (three control survivors) |
| line rate, idle latency | 1000 permille; at most 16 cycles | 1000; 12 | 1000; 12 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (e320e6e) | SIGNOFF FAIL in r18 |

## Releases

| release | what it is | commit and run | how to build it |
|---|---|---|---|
| 1.0 | the block as specified; INIT_CREDITS takes any value | ea5e771, r14 (rebuilt in r16) | check out 87095d9, `make finish` |
| 1.1 | 1.0 with a write of INIT_CREDITS below 5 refused with SLVERR, made as a functional ECO on the 1.0 final database | e320e6e, r16 | check out 87095d9, `make finish eco1` |
| 1.2 | 1.1's function, with the rule in the RTL, rebuilt by the whole flow with the hold repair at its cause; a drop-in replacement for 1.1 (same ports, pin positions and order, outline and macro placement) | cd7cf98, r18 (not signed off) | `make signoff` on main |

At commit 87095d9, `make signoff` builds and signs off 1.0 and 1.1 (r16: SIGNOFF PASS,
28 and 29 passed). Their targets, figures and build history are in
[runs/releases-1.0-1.1.md](runs/releases-1.0-1.1.md). The repository holds no tags;
each release is named by its commit.

## What is open

- **Not signed off.** The 1.2 sign-off run of r18 failed three checks:
  - *drc*: the tree stage's trunk rule (0.064 um on M6, twice the minimum width) leaves
    wrong-way M6 pieces that break M6.W.3. **1.1's database has 3 such pieces too**,
    outside the windows that its DRC runs drew.
  - *goals*: functional hold at FF +6.0 ps against 1.1's +7.2 ps, and cell area (below).
  - *crossings*: a third unnamed HASH_SEL flop, now listed; the check passes alone.
- The own trunk report fails: `clk_core` insertion 350.8 ps at SS against the 350 ps
  limit, set by the second half of ungated group 4 in the new tree.
- Cell area 12,912.1 um2 against the goal of 12,850, after three attempts; it stays in
  `signoff/pending` with its reason. Hold-buffer area fell by 999 um2, but the cells
  without hold buffers are 56 um2 larger than 1.1's after the fresh synthesis.
- `signoff run --release` was not run on 1.2: it cannot pass with failed checks.
- The four-state check simulates the RTL, not the netlist; netlists are covered by
  sign-off's gatesim only.
- Hold margins in sign-off are small (+5.7 ps in shift mode); keep margin at your level.
- Three control mutants survive (a stuck `lnk_reset & flush_seen` term and two clock-gate
  enables held open); the first changes only a credit's earliest time, which the
  interface does not bound. This rests on runs and reasoning, not on a proof.
- CI: `.ci/run` at cd7cf98 passed in a clean clone with an empty HOME in 626 s on the
  build machine; the CI service's own time is not known here.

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
eight directed interface cases, runs the reference model's self-test, and ends with a line
`N passed, M failed`. CI (`.ci/run`) starts the flow through global placement, this test
command, and `signoff run signoff/reedmace_xbar.toml --only` with lock, design and bench,
with coverage, and with mutants, side by side; on the placed database it then runs the
constraint, macro and supply checks, the floorplan check and `signoff run --early`, and
ends with a table of each step's verdict and time.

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

# Releases 1.0 and 1.1: targets, results and build history

This page keeps the record of releases 1.0 and 1.1 as the README gave it at commit
87095d9, where `make signoff` builds and signs off both. On main, release 1.2 replaced
them: the 1.1 register rule is in the RTL, and the 1.1 ECO files (`eco/`, the
configuration `signoff/reedmace_xbar_eco1.toml` and its make rules) are only in the
history. To build 1.0 or 1.1, check out 87095d9 and run `make finish` (1.0) or
`make finish eco1` (1.1); paths below are those of that commit.

### Releases

| release | what it is | commit, run | how it is built |
|---|---|---|---|
| 1.0 | the block as specified; INIT_CREDITS takes any value | ea5e771, r14; rebuilt unchanged in r16 | `make finish`, final database in `build/flow/results/` |
| 1.1 | 1.0 with a write of INIT_CREDITS below 5 refused with SLVERR, made as a functional ECO on the 1.0 final database | e320e6e, r16 | `make eco1` after 1.0, final database in `build/eco1/results/` |

In 1.1 a write to INIT_CREDITS with `s_axi_wstrb[0]` at 1 and `s_axi_wdata[5:0]` below 5
gets SLVERR and changes no bit, during traffic and in reset too. Every other access
behaves as in 1.0, which took any value, so that a pool below 5 left longer packets
waiting for ever. The interface document marks each 1.1 outcome and names the 1.0
difference. The 1.0 RTL, testbench and test vectors are locked and its scripts are
unchanged, so `make finish` still builds the 1.0 database. The 1.1 RTL and testbench
changes are the patches `eco/rtl.patch` and `eco/tb.patch`, which `make eco1-sources`
applies to a copy under `build/eco1`. The specification's section *Release 1.1* gives the
method, and [runs/r16-eco1.rst](runs/r16-eco1.rst) the record.

| figure | 1.0 (r14, again in r16) | 1.1 (r16, commit e320e6e) |
|---|---|---|
| logic difference | `-` | 7 registers (`u_ctl_regs.init_credits[0..5]`, `u_ctl_regs.s_axi_bresp[1]`) |
| cells added, removed, moved, resized (goals: at most 40 added, 0 moved) | `-` | 10, 0, 0, 0 (sign-off's frozen compare of ports, pins, pin order, outline, placement and clock tree passes) |
| nets rerouted (goal: at most 100) | `-` | 77 in sign-off's count; the stage removed the wires of 25, and the router moved neighbours' |
| ECO stage time | `-` | about 25 minutes: patch 3, placement and routing about 19 (detailed route 17.4), extraction 1, GDS 2.5 |
| detailed route | 0 violations | 0 violations |
| setup slack in sign-off, worst | +9.8 ps (func, SS) | +9.9 ps (func, SS); every mode and corner within 0.7 ps of 1.0 (goals: 1.0 less 2 ps) |
| hold slack in sign-off, worst | +4.9 ps (shift, FF); func +7.2 ps at FF | +4.9 ps (shift, FF); func +7.2 ps at FF |
| trunk spread, clk_core insertion and skew at SS | 8.6 ps, 347.4 ps, 35.9 ps | 8.6 ps, 347.6 ps, 35.8 ps ([excerpt](runs/r16-eco1-trunk-report.txt)); FF also passes |
| link skew at SS, worst | 66.5 ps (`clk_lnk2`) | 66.5 ps (`clk_lnk2`) |
| power, static drop | 146.371 mW, 1.76% | 146.372 mW, 1.76% |
| scan shift on the final netlist | 16 chains, 1,520 cycles, pass | 16 chains, 1,520 cycles, pass |
| four-state check (RTL) | 4,582 samples, 0 unknown | 4,582 samples, 0 unknown (patched RTL) |
| SLVT share | 0.9% (918 of 104,554) | 0.9% (918 of 104,564) |
| bench, mutants, coverage | 20 of 20; 30 of 30 and 17 of 20; 100% | 20 of 20 (`registers` checks the new rule); 30 of 30 and 17 of 20; 100% |
| testbench runs with the directed cases (`make test`, `make eco1-test`) | 19 of 19 | 20 of 20 (`init_credits_min` added); the new checks fail on the 1.0 RTL |
| sign-off | SIGNOFF PASS (r14); r16: 27 passed and `rtl` passed alone | **SIGNOFF PASS**, 30 passed, in the release run on e320e6e (r16 build) |

**Sign-off of 1.1.** The r16 run of `signoff/reedmace_xbar_eco1.toml` passed 27 checks and
all its goals. Its `rtl` check was killed for memory while the 1.0 run shared the machine,
and its `frozen` check failed only on a fill-cell exception that matched nothing. After
the exception was removed, `rtl` and `frozen` passed alone. **Release 1.1** is commit
e320e6e: `signoff run signoff/reedmace_xbar_eco1.toml --release` on
its tree and the r16 build gave `SIGNOFF PASS reedmace_xbar_eco1: 30 passed`, with every
goal (20 of 20) and every recorded figure (17 of 17) met. The 1.1 hand-off views were
written from the r16 database, and `make eco1-compare-views` passes (2,807 LEF pins, 61
supply shapes, Liberty within 5 ps of the database at each corner). The commits after
e320e6e change only documents and the patch finder's self-test rule.

### Targets and results of 1.0

The block is **signed off**: `make signoff` in run r14 (commit 38a2018) gave
`SIGNOFF PASS reedmace_xbar: 28 passed` and passed every one of the project's own checks.
**Release 1.0** is commit ea5e771: `signoff run signoff/reedmace_xbar.toml --release` on
its tree and the r14 build gave `SIGNOFF PASS reedmace_xbar: 29 passed`, with every main
figure within its bar of `runs/signoff.csv` (record, 17 of 17). Run r16 rebuilt 1.0 from
an empty folder on a new machine with the same figures (its sign-off run passed 27
checks, and its `rtl` check, killed for memory in that run, passed alone). The commits
after ea5e771 leave the 1.0 stages' inputs unchanged. They add release 1.1, move the
shared sign-off settings to `signoff/reedmace_xbar.common.toml` and name the HASH_SEL
source flops of the qualified crossing, which the r16 run's `crossings` check passed.
`signoff run signoff/reedmace_xbar.toml --release` on commit 103c203 and the r16 build
gave `SIGNOFF PASS reedmace_xbar: 29 passed`, record 17 of 17, so 1.0 stays signed off
with the new settings files.
Each figure names the commit and the run that gave it. The runs are recorded under
[runs/](runs/runs.rst), and the sign-off run's figures are in `runs/signoff.csv`.

**RTL freeze.** The 1.0 RTL is frozen at commit 203828a and locked. Release 1.1 changes it
only through `eco/rtl.patch`, applied to a copy.

| target | limit | measured | commit, run |
|---|---|---|---|
| line rate, uniform one-flit reads on all links | 1000 permille | 1000 permille | 203828a, sign-off bench ([r02](runs/r02-bench-mutants.rst)); again in the r10 sign-off run |
| idle latency, link port to vault port | at most 16 core cycles | 12 core cycles | 203828a, r02; again in the r10 sign-off run |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 17 of 20 in the r14 sign-off run (r02: 30 of 30 and 18 of 20, seed 2: 27 and 17); three control survivors listed below | 38a2018, r14; 3adba25, r02 |
| coverage | 90% of lines and branches | lines 100%, branches 100% with the one listed exclusion (r02: 99.4% of branches without it) | 38a2018, r14 sign-off run; in CI |
| directed interface cases | each meeting of requests has an outcome in the interface document and a run | 7 of 7 pass in `make test` (19 testbench runs with the bench, and 39 reference-model checks: `58 passed, 0 failed`); outside the sign-off bench, which accepts at most twelve runs (a sign-off run with 18 failed its design check on that count). The seventh, `link_reset_after_tail`, runs the scenario of review row DR-21 on the block, but it also passes with the read-pointer wait removed, because in RTL simulation the read-pointer copies never trail flush done | 97d2cd6; r12 sign-off attempt |
| cells at synthesis | about 50,000 (estimate), 100,000 ceiling | 93,368 standard cells at `OQ_DEPTH` 1 (sign-off's `synth_cells`), **far above the estimate**; the synthesis report's 93,384 also counts the 16 macros | 203828a, [r01](runs/r01-oq-depth.rst); r14 sign-off run |
| `OQ_DEPTH` | 1 to 3, nearest 50,000 cells | 1 | r01 |
| outline, and the die-area goal | 2:1, vault edge long; at most 35,900 um2 | die 266.436 x 134.730 um (35,897 um2), core 263.736 x 132.030 um, now fixed in the floorplan script | 8f93e46; fb98c86, r11 |
| starting utilization | 46% | 45.9% of cells and macros at floorplan, 48.5% placed, 53% on the final database (18,523 um2) | 38a2018, r14, `make check-floorplan` |
| band utilization | at most about 55% | south 39.7%, macro row 10.6%, north 48.2% (placed) | 38a2018, r14, `make check-floorplan` |
| scan chains | one domain each, at most 1,200 flops, 16 ports | 16 chains, longest 1,038; shift simulation passed every chain (1,520 shift cycles) on the final netlist | 38a2018, r14, `make signoff` |
| SLVT share | at most 25% of cells | 0.9% (918 of 104,554) on the final database | 38a2018, r14, `make signoff` |
| four-state reset check | no unknown control output | passes (4,582 samples, 0 unknown) | 38a2018, r14, `make signoff` |
| trunk arrival spread at the eight gates | 30 ps | 8.6 ps at SS and 8.3 ps at FF on the final database and its SPEF ([excerpt](runs/r14-trunk-report.txt)) | 38a2018, r14, `make signoff` |
| insertion delay, clk_core and link clocks / clk_ctl | 350 ps / 420 ps | clk_core 347.4 ps at SS (2.6 ps to spare), links at most 218.6 ps, clk_ctl 370.3 ps, on the final database and its SPEF | 38a2018, r14, `make signoff` |
| skew per domain | 80 ps | clk_core 35.9 ps, clk_ctl 40.4 ps, links at most 66.5 ps at SS (70.4 ps at FF), on the final database and its SPEF; `clk_lnk2`'s figure comes from one long level-3 net of its own tree (cause in the [r14 record](runs/r14-eco-splits.rst)) | 38a2018, r14, `make signoff` |
| clk_core flops behind regional gates | at least 60% | 67.3% (5,336 of 7,923) | 38a2018, r14 |
| setup and hold after the clock tree (estimated wires) | no negative slack | setup met with a 20 ps margin at SS, hold +14.2 ps or more at FF; shift-mode hold +17.1 ps after its repair, 0 slew and 0 capacitance violations | 463eba5, r13 (stage kept in r14) |
| setup and hold after global route and repair | no negative slack | worst setup +40.0 ps at SS (40 ps margin), hold +10.3 ps at FF, overflow 0, 961,908 um of wire | 463eba5, r13 (stage kept in r14) |
| detailed route | no marker | 0 violations (1 h 51 min at 14 threads, 40.2 GB peak); the ECO stage routed the changes of both its rounds (203 nets) in one detailed route with 0 violations (42 min), and took 63 min in all (r13: 1 h 50 min) | 463eba5, r13; 38a2018, r14 |
| setup and hold, routed and extracted (own extraction) | no negative slack | functional setup +9.9 ps at SS, hold +3.6 ps; 45 slew pins on two nets, whose loads the ECO stage split into 9 parts; 8 register clock pins over 57 ps at TT, moved to a new leaf buffer; shift-mode hold -32.4 ps, repaired with 95 hold buffers | 38a2018, r14 |
| setup and hold in sign-off, every mode and corner | no negative slack | passes (39 of 39 items): worst setup +9.8 ps at SS, worst hold +4.9 ps (shift mode, FF), functional hold +7.2 ps at FF | 38a2018, r14 sign-off run |
| slew, capacitance and port buffers in sign-off | Liberty's limits; 60 ps on clock pins at TT | pass: worst data slew 282 ps at SS against 320 ps, worst register clock slew 43.8 ps at TT against 60 ps (r13: 353.9 ps and 64.2 ps, both failed) | 38a2018, r14 sign-off run |
| static IR drop | 2% per rail | 1.51% on VDD and 1.76% on VSS at 146.4 mW (r10: 3.04% and 3.38%) | 38a2018, r14 sign-off run |
| DRC and LVS | no error beyond a stock block's | both pass | 38a2018, r14 sign-off run |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes | all written from the r14 final database, each Liberty corner in a session of its own; `make compare-views` passes: LEF pins equal to the database (2,807), Liberty setup and hold equal and clock to output within 4.3 ps at SS, 3.1 ps at TT and 2.5 ps at FF | 38a2018, r14 |
| sign-off | `SIGNOFF PASS` | **SIGNOFF PASS**, 28 checks pass, 6 not applicable with their reasons; `signoff/pending` holds no row; `make signoff` ended `7 passed, 0 failed` | 38a2018, r14 sign-off run, `runs/signoff.csv` |

What is closed: the specification and review table, the Murphi models, the reference model,
the full RTL at `OQ_DEPTH` 1 and its freeze, the testbench with both goals met and the
directed interface cases, mutants and coverage (in CI), the constraints of both modes and
their written reasons, the flow from synthesis to GDS from committed files with its ECO
stage, the sign-off (SIGNOFF PASS in r14, with every clock target of the trunk report met at
SS and FF on the final database and its SPEF), the hand-off views of r14 and their
comparison with the database, and the project's own checks with their self-tests on broken
inputs. For 1.1: the RTL and testbench patches, the patch finder and its self-test, the ECO
stage, the 1.1 sign-off configuration with its frozen table and goals, the release run
(SIGNOFF PASS, 30 passed), the own checks on the 1.1 database and its views.

How r14 was built: `make signoff` ran at commit 38a2018 in the build folder of run r13, which
`make signoff` had built from an empty folder at commit 463eba5. Only the ECO stage's script
and make rule changed between the two, so the stages up to the detailed route were kept by
their content hashes, and the ECO stage, the final database, the GDS, the sign-off command
and the own checks ran again. A rebuild from an empty folder at commit 246dd37 (run r15, whose
stage inputs equal those of 38a2018) wrote databases byte for byte equal to r13's at
synthesis, placement, stitching, both tree steps, global route and its repair. Run r16
then rebuilt every 1.0 stage from an empty folder on a new machine, to the final database
and GDS, with routed and sign-off figures equal to r14's. The MD5 sum of the global-route
repair database is not stable between runs of that stage, though its reports are (see the
r14 record).

What is open, and the known weaknesses:

- `make signoff` at commit e0f9ae4 ran over both releases in the r16 build and ended
  `13 passed, 0 failed`, with `SIGNOFF PASS reedmace_xbar: 28 passed` and
  `SIGNOFF PASS reedmace_xbar_eco1: 29 passed`. That build was made from an empty folder
  by `make finish` and `make eco1`, and the stages were kept by their hashes, so no single
  `make signoff` has yet run from a clean checkout to both sign-offs. Two sign-off runs
  side by side exceed the machine's memory (the `rtl` check's Yosys was killed in both),
  and `make signoff` runs them one after the other.
- The four-state check simulates the RTL (the patched RTL for 1.1), not the 1.1
  netlist. The netlist of each release is simulated by sign-off's `gatesim` from random
  starts.
- The patch finder matches registers on random patterns and compares each changed one
  exactly, and it checks its patch on a second set of patterns. Only sign-off's
  equivalence check (passed on 1.1) proves the result.
- After the ECO, the `clk_core` insertion is 347.6 ps at SS, 2.4 ps under the limit.

- The `clk_core` insertion is 347.4 ps at SS against 350 ps, so any change to the tree or
  the ECO stage's clock splits can break it. The r14 leaf buffer moved the latest
  `g_link[2]` read leaf from 331.9 to 338.1 ps.
- Hold margins in sign-off are small (+4.9 ps in shift mode, +7.2 ps functional). Keep
  margin at your level, as the integration notes say.
- The mutant draw of r14 left three control survivors: a stuck `lnk_reset & flush_seen`
  term of a link's flush completion, and two clock-gate enables held open. The last two
  change power only and are not visible at the ports. The first was probed with five
  link-reset scenarios on every link (a throwaway directed case, not committed): its only
  effect at the ports is that a link's first credit after its reset can come one link
  cycle earlier (14 instead of 15 link cycles after the release), and the interface
  document gives that credit a latest time but no earliest. No test of a documented rule can therefore catch
  it, and it stays a survivor. This rests on those runs and on reasoning, not on a proof.
- The ECO stage took 63 minutes in r14, against an aim of about 30. Its one detailed route
  took 42 minutes for 203 nets, because the router's first two passes cover the whole
  block however few nets changed.
- The shift-mode repair adds 7,466 hold buffers at the clock-tree stage, most of them on
  short scan hops within its 20 ps margin.
- The cell count is far above the plan's estimate at every output-queue depth; the design
  was neither padded nor cut.
- CI took 1,296 s in the CI run of commit 2190641 (1,631 s at 6e39d19), against an aim of
  20 minutes (1,200 s): 96 s over. On the build machine, `.ci/run` at commit 2502600 took
  1,541 s: the flow through placement 1,285 s, then the early sign-off run on the placed
  database 256 s. That run cannot start sooner, because on the unplaced database its
  placement check judges one item of two, and the function checks end within the flow's
  time (mutants 563 s). On the machine of run r16 (15 cores), `.ci/run` at commit 1c0f3d4,
  in a clean clone with an empty HOME, passed in 792 s with the 1.1 bench step added
  (flow 640 s, early sign-off 152 s). The CI service's own time for this commit is not
  yet known.


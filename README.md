# Arusha-OPM operand memory

Arusha-OPM is the mixed-radix FFT operand memory of one vector core of a 5G
and radar DSP. It holds one transform of up to 2,048 complex points in 16
two-port SRAM banks, walks the transform's radix-2, 3, 4 and 5 stages, and
every cycle hands 16 operands to the butterfly lanes through a 16x16 64-bit
read crossbar and takes their 16 results back through a matching write
crossbar. A hazard tracker holds any read of a row whose write-back is still
in flight, a 512-bit port serves the load-store unit, and a register port on
its own clock carries configuration, commands and status. The block is flat,
in ASAP7, at 1.0 GHz at the SS corner.

![Final layout, cells and banks](runs/opm_final.png)

The outline is an L of 198.72 um by 198.72 um with the northeast quarter free
for the twiddle generator. The banks stand in facing pairs in the northwest and
southeast quadrants, the crossbars fill the fenced hub in the southwest, the
butterfly buses enter on the west edge and the load/unload port on the south.
The picture shows the final layout's cells and banks without wires.

## Status

The block is **not signed off**, in either revision. Release 1.1 is commit
1cba450 (tag `v1.1`), whose layout and flow are those of commit 5899f17, and
it hands both revisions to chip integration from their routed databases, with
a clock tree whose every pin is now within 60 ps at TT
(`doc/release_notes.rst`). The RTL is frozen at commit b1c42e4 and is
unchanged since release 1.0 (commit 3fec59a, tag `v1.0`).

Commit 1cba450 was cloned into an empty folder with the locked limits beside
it, and `make signoff SIGNOFF_FLAGS=--release` was run there (10 threads). It
built both revisions from synthesis, and their final DEF, netlists, SPEF and
GDS came out byte for byte equal to those of the whole sign-off of commit
5899f17 (`runs/signoff_5899f17.rst`), whose runs wrote `runs/signoff.csv`. It
then made the two release runs, with the project's own checks beside each
(`runs/release_1cba450.rst`). The base ended SIGNOFF FAIL with 28 checks
passed (run `release_1cba450`), and the ECO revision ended SIGNOFF FAIL with
29 checks passed (run `release_eco_1cba450`). In both the lock check and the
record check passed, and mutants was the only check that failed. ECO A alone
passed its frozen and equivalence checks. Every own check passed on both
revisions, the clock tree pin slew among them. The whole sign-off of 5899f17
with `--record` had ended SIGNOFF OPEN in both revisions (runs
`signoff_5899f17` and `signoff_eco_5899f17`), with only mutants open under
its pending row.

Neither revision is signed off, because mutants stands at 25 of 30 caught
against a bar of 26. Its pending row starts with `tool:`, because the sign-off
command's analysis that sets aside survivors changing only a RAM's pins while
idle, or showing only when a clock gate's test pin rises, prints that the
design is too large, as it did again in both release runs and in a run of
mutants alone (`mutants_1cba450`). Survivors 11 and 17 are of those classes,
and the project's own proof `make prove-idle-mutants` stands in for that
analysis. It proves on the bank that each gives the macro the same writes and
reads as the bank as written. The other three survivors reach no port
(`signoff/pending`). A release allows no open item, so the release runs fail
on that row, as those of release 1.0 did.

The ECO revision (ECO A then ECO B) stays within its budgets, its frozen
checks and equivalence proofs pass, and ECO A's ready flop input meets its
700 ps budget. ECO A is for the next stepping and ECO B awaits its customer's
approval. The views of both revisions were built in the same clone with `make
handoff` and `make handoff-eco` and read back by their checks, which passed.

The commits after 1cba450 change the equivalence jobs, the hand-off model
check, the failing cases of both, the sharing of three procedures among the
layout scripts and of the Liberty list among synthesis, layout and
equivalence, and the documents and records. The script changes were shown to
give the same netlists and layout byte for byte (`runs/release_1cba450.rst`,
section 8).

## Targets and results

The table gives each target of the specification against the figure measured
in the release runs of release 1.1 and by the project's own checks beside them
(`runs/release_1cba450.rst`). Every figure equals that of the whole sign-off
of 5899f17 (`runs/signoff_5899f17.rst`). Runs are recorded in `runs/`. Figures on paths
that touch the banks rest on the banks' typical-only timing views and are
estimates, and so are power and IR drop.

| Target | Limit | Base (release_1cba450) | ECO revision (release_eco_1cba450) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +44.7 ps | +36.5 ps |
| Hold at FF and SS | slack >= 0 | +6.7 ps (FF), +23.4 ps (SS) | +6.7 ps (FF), +23.4 ps (SS) |
| Scan shift at 100 MHz | slack >= 0 | +817.7 ps setup, +6.7 ps hold | +817.4 ps setup, +6.7 ps hold |
| Register clock 100 MHz, asynchronous | crossings listed | 6 of 6 crossing items pass | 6 of 6 crossing items pass |
| Read latency | at most 7 cycles | 5 | 5 |
| 2,048-point radix-4 stage | at most 135 cycles | 133 | 133, 189 with load/unload traffic |
| Die area | at most 39,490 um2 | 39,490 um2 (198.72 um box) | outline frozen |
| Cells | at most 104,000 | 56,877 at synthesis, 73,532 placed | 56,794 at synthesis, 73,567 placed; A 59 added, 10 resized, 38 removed; B 34 added, 0 resized, 20 removed |
| Starting utilization of the L | 46% | 45.55% | not applicable |
| SLVT share of cells (own check) | at most 35% | 7.1% (5,256 of 73,532) | 7.1% (5,248 of 73,567) |
| West band density, final layout (own check) | at most 60% | 56.0% | 56.0% |
| Static IR drop | at most 3% per rail | 1.71% | 1.71% |
| Clock slew at register pins (sign-off) | at most 60 ps at TT | 37.3 ps | 37.3 ps |
| Clock-pin slew, every tree pin (own check) | 60 ps at TT, 63 ps at every corner | 42.2 ps TT, 53.9 ps SS, 40.1 ps FF | 42.7 ps TT, 53.9 ps SS, 40.1 ps FF |
| Port register skew | 5% or 30 ps | 9.1 ps | 9.1 ps |
| Ready flop input | 700 ps budget | 600.6 ps at placement | 634.4 ps (A), 615.0 ps (B) |
| ECO cells added or resized | at most 250 each | not applicable | A 59 + 10, B 34 + 0 |
| ECO cells moved | at most 1% (735) | not applicable | A 5, B 0 |
| DRC, LVS | no new class, clean | pass | pass |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6% lines, 99.3% branches |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (fails, tool row), 17 of 20 | 25 of 30 (fails, tool row), 18 of 20 |
| Power (workload, TT) | estimate | 158.6 mW, logic 21.0 mW, clock tree 6.4 mW | 159.0 mW, logic 21.4 mW, clock tree 6.4 mW |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
flow through global placement and the clock gate copies with its constraint,
macro and supply checks, the equivalence of the synthesized netlist with the
RTL and of the stitched netlist with the synthesized one, the proof against
the RTL failing on a netlist whose ready flop holds its own output, detailed placement
with the early sign-off, the floorplan and scan target check with its failing
case, the ready path check and the bank proof of two mutant survivors with its
failing case. From a clean clone of commit 268361a with an empty HOME it
passed 7 steps, 0 failed, in 16 minutes (2026-12-26). The commit after it
changes only this line and the CI row of `runs/runs.csv`.

`make signoff` rebuilds both revisions from a clean checkout to GDS, the base
and then the ECO revision on it (`make eco-gds`). It then runs the sign-off
command on the base with `--record`, with the project's own checks on the final
layout and netlist beside it, and then signs the ECO revision off in the same
way (`make eco-signoff`). `make handoff` and `make handoff-eco` build the views
of each revision for chip integration, and `make model` runs the ordering
models (outside CI). A release is judged in a clean clone of the release
commit, with the locked limits beside it so that the lock check compares them,
by `make signoff SIGNOFF_FLAGS=--release` once a run with `--record` has
written the figures that a release run compares, or by `signoff run
signoff/opm_eco.toml --release` and `signoff run signoff/opm.toml --release`
on the built revisions.

The project needs these tools on the machine: the sign-off command `signoff`,
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (which gives their versions and the step each runs),
OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, Python 3, GNU
patch and GNU make. The ASAP7 kit is
read from the installed flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`).
`make model` also needs the Debian package rumur.

## Documents

- `doc/specification.rst`: structure, pipeline, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, bank map, stage walk and every outcome.
- `doc/design_review.rst`: review findings with their fixes and tests.
- `doc/integration.rst`: views, clocks, resets, port timing and power for chip integration.
- `doc/release_notes.rst`: releases 1.1 and 1.0, their runs, views and open items.
- `model/README.rst`: the ordering models and what they found.
- `tools/README.rst`: the tools, their versions and which step each runs.

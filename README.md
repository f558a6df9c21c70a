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

The block is **not signed off**, in either revision. Mutants, the one check
that fails, stands at 25 of 30 caught against a bar of 26. Its pending row
starts with `tool:`, because the sign-off command's analysis that sets aside
survivors changing only a RAM's pins while idle, or showing only when a clock
gate's test pin rises, prints that the design is too large. Survivors 11 and
17 are of those classes, and the project's own proof `make
prove-idle-mutants` stands in for that analysis. It proves on the bank that
each gives the macro the same writes and reads as the bank as written. The
other three survivors reach no port (`signoff/pending`).

Release 1.2 hands both revisions over again (`doc/release_notes.rst`). Since
release 1.1 (commit 1cba450, tag `v1.1`) no reset clears the status holding
register (commits f1519d1 and c4a3d0a), because a reset of either domain
could clear the word while the register side was still capturing it.
Revisions a and b hold back no operand set for a waiting load or unload
(commit 85ca75d), because that hold starved the lanes, and the port turn's
dropped cycle alone now bounds every wait (interface section 7.3). Both
revisions were laid out again from synthesis, and
`runs/port_turn_crossings.rst` records the defects, their tests and the runs.
The ECO stage now also balances the core scan chains after ECO A's removals
(commits ba2ae02 and c483440, `runs/eco_chain_balance.rst`).

The whole sign-off of commit b4e79c5 (`make signoff`, 10 threads) ended
SIGNOFF OPEN on the base with 27 checks passed, mutants open under its pending
row and every own check passing (run `signoff_b4e79c5`). The base's layout
has not changed since. The ECO revision's sign-off at commit c483440 (`make
eco-signoff`) ended SIGNOFF OPEN with 28 checks passed and only mutants open
under its pending row (run `signoff_eco_c483440`). ECO A alone passed its
frozen and equivalence checks, and every own check passed beside the run,
the floorplan and scan check with the core chains at 953 to 961 flops among
them.

The ECO revision (ECO A then ECO B) stays within its budgets, its frozen
checks and equivalence proofs pass, and ECO A's ready flop input meets its
700 ps budget. ECO A is for the next stepping and ECO B awaits its customer's
approval. The views of both revisions were built on the layouts of commit
c483440 with `make handoff` and `make handoff-eco` and read back by their
checks, which passed, and `make handoff-check-bad` failed on each broken
input, as it must. Release 1.2 is commit aa15d04 (tag `v1.2`). Its release runs, made in a
clean clone of it with the locked limits beside it, ended SIGNOFF FAIL on
mutants alone, with every other check and every own check passing (runs
`release_aa15d04` and `release_eco_aa15d04`, `runs/release_aa15d04.rst`).

## Targets and results

The table gives each target of the specification against the figure measured
in the whole sign-off of each revision and by the project's own checks beside
it (runs `signoff_b4e79c5` and `signoff_eco_c483440`). Runs are recorded in
`runs/`. Figures on paths that touch the banks rest on the banks'
typical-only timing views and are estimates, and so are power and IR drop.

| Target | Limit | Base (signoff_b4e79c5) | ECO revision (signoff_eco_c483440) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +41.7 ps | +41.1 ps |
| Hold at FF and SS | slack >= 0 | +6.0 ps (FF), +15.2 ps (SS) | +5.3 ps (FF), +15.0 ps (SS) |
| Scan shift at 100 MHz | slack >= 0 | +815.1 ps setup, +6.0 ps hold | +815.0 ps setup, +5.3 ps hold |
| Register clock 100 MHz, asynchronous | crossings listed | 6 of 6 crossing items pass | 6 of 6 crossing items pass |
| Read latency | at most 7 cycles | 5 | 5 |
| 2,048-point radix-4 stage | at most 135 cycles | 133 while no load holds back a set (interface 4.2) | 133, 139 with load/unload traffic, 141 and 140 with unloads and loads aimed at the walk (limit 142 there) |
| Die area | at most 39,490 um2 | 39,490 um2 (198.72 um box) | outline frozen |
| Cells | at most 104,000 | 56,710 at synthesis, 72,835 placed | 56,368 at synthesis, 72,146 placed; A 42 added, 0 resized, 733 removed; B 30 added, 0 resized, 28 removed |
| Starting utilization of the L | 46% | 45.58% | not applicable |
| SLVT share of cells (own check) | at most 35% | 5.7% (4,177 cells) | 5.5% (3,944 cells) |
| West band density, final layout (own check) | at most 60% | 57.8% | 57.8% |
| Static IR drop | at most 3% per rail | 1.59% | 1.59% |
| Clock slew at register pins (sign-off) | at most 60 ps at TT | 32.5 ps | 32.5 ps |
| Clock-pin slew, every tree pin (own check) | 60 ps at TT, 63 ps at every corner | 40.3 ps TT, 52.5 ps SS, 38.1 ps FF | 40.2 ps TT, 52.5 ps SS, 38.1 ps FF |
| Port register skew | 5% or 30 ps | 13.5 ps | 13.6 ps |
| Ready flop input | 700 ps budget | 544.9 ps at placement | 614.0 ps (A), 607.8 ps (B) |
| ECO cells added or resized | at most 250 each | not applicable | A 42 + 0, B 30 + 0 |
| ECO cells moved | at most 1% (728) | not applicable | A 3, B 0 |
| DRC, LVS | no new class, clean | pass | pass |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6% lines, 99.3% branches |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (fails, tool row), 18 of 20 | 25 of 30 (fails, tool row), 18 of 20 |
| Power (workload, TT) | estimate | 158.2 mW, logic 20.7 mW, clock tree 6.0 mW | 158.6 mW, logic 21.0 mW, clock tree 6.0 mW |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
flow through global placement and the clock gate copies with its constraint,
macro and supply checks, the equivalence of the synthesized netlist with the
RTL and of the stitched netlist with the synthesized one, the proof against
the RTL failing on a netlist whose ready flop holds its own output, detailed placement
with the early sign-off, the floorplan and scan target check with its failing
case, the ready path check, the bank proof of two mutant survivors with its
failing case, the four-state reset simulation of the RTL and the synthesized
netlist with its two failing cases (a flop without reset and a hung
simulator), and the handshake reset check with its two failing cases. From
a clean clone of commit db944b4 with an empty HOME it passed 11 steps, 0
failed, in 10 minutes (2026-12-26, run `ci_db944b4`). The commits after it
change only this line, the CI row of `runs/runs.csv` and the release record's
list of later commits.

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
- `doc/release_notes.rst`: release 1.2 with its runs, views and open items, and releases 1.1 and 1.0.
- `model/README.rst`: the ordering models and what they found.
- `tools/README.rst`: the tools, their versions and which step each runs.

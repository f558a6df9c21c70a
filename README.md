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

The block is **not signed off**, in either revision. Release 1.0 is commit
3fec59a (tag `v1.0`, `doc/release_notes.rst`), and it hands both revisions to
chip integration from their best routed databases. The RTL is frozen at
commit b1c42e4.

Commit 3fec59a was cloned into an empty folder with the locked limits beside
it, and both revisions were built there with make. Their final DEF, netlists
and SPEF came out byte for byte equal to those of the earlier whole sign-off
runs `signoff_7b7c662` and `signoff_eco_1aca327`, and their GDS equal apart
from write times (`runs/rebuild_3fec59a.rst`). The release runs were then made
one after the other, `signoff run signoff/opm_eco.toml --release` (run
`release_eco_3fec59a`) and `signoff run signoff/opm.toml --release` (run
`release_3fec59a`). Each ended SIGNOFF FAIL with the lock check passed and
every check passed except mutants (`runs/release_3fec59a.rst`).

Neither revision is signed off for two reasons. First, mutants stands at 25
of 30 caught against a bar of 26 in both. Its pending row starts with `tool:`,
because the sign-off command's analysis that sets aside survivors changing
only a RAM's pins while idle, or showing only when a clock gate's test pin
rises, prints that the design is too large, as it did again in both release
runs. Survivors 11 and 17 are of those classes, and the project's own proof
`make prove-idle-mutants` stands in for that analysis. It proves on the bank
that each gives the macro the same writes and reads as the bank as written.
The other three survivors reach no port (`signoff/pending`). A release run
allows nothing open, so it fails on that row. Second, of the project's own
checks the clock tree pin slew fails, at 93.1 ps (base) and 95.1 ps (ECO) at
TT against 60 ps, after eleven trials (`runs/clock_slew.rst`). Every other own
check passed on both revisions in the release clone.

The ECO revision (ECO A then ECO B) stays within its budgets (ECO A 60 added,
41 resized, 3 moved, ECO B 35 added, 0 resized, 0 moved), its frozen checks
and equivalence proofs pass, and ECO A's ready flop input meets its 700 ps
budget (`runs/eco_ready_path.rst`). ECO A is for the next stepping and ECO B
awaits its customer's approval. The views of both revisions were built in the
release clone with `make handoff` and `make handoff-eco` and read back by
their checks. Every miss stands in `signoff/pending` with its figure.

## Targets and results

The table gives each target of the specification against the figure measured
in the release runs of release 1.0 and by the project's own checks in the same
clone (`runs/release_3fec59a.rst`). Runs are recorded in `runs/`. Figures on
paths that touch the banks rest on the banks' typical-only timing views and
are estimates, and so are power and IR drop.

| Target | Limit | Base (release_3fec59a) | ECO revision (release_eco_3fec59a) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +34.5 ps | +34.4 ps |
| Hold at FF and SS | slack >= 0 | +4.8 ps (FF), +13.2 ps (SS) | +4.8 ps (FF), +13.2 ps (SS) |
| Scan shift at 100 MHz | slack >= 0 | +811.6 ps setup, +4.8 ps hold | +811.5 ps setup |
| Register clock 100 MHz, asynchronous | crossings listed | 6 of 6 crossing items pass | 6 of 6 crossing items pass |
| Read latency | at most 7 cycles | 5 | 5 |
| 2,048-point radix-4 stage | at most 135 cycles | 133 | 133, 189 with load/unload traffic |
| Die area | at most 39,490 um2 | 39,490 um2 (198.72 um box) | outline frozen |
| Cells | at most 104,000 | 56,877 at synthesis, 71,897 placed | 56,794 at synthesis, 71,931 placed; A 60 added, 41 resized, B 35 added, 0 resized, 59 removed |
| Starting utilization of the L | 46% | 45.55% | not applicable |
| SLVT share of cells (own check) | at most 35% | 5.9% (4,234 of 71,897) | 5.9% (4,243 of 71,931) |
| West band density, final layout (own check) | at most 60% | 56.0% | 56.0% |
| Static IR drop | at most 3% per rail | 1.59% | 1.59% |
| Clock slew (sign-off's clocks figure) | at most 60 ps at TT | 36.2 ps | 36.2 ps |
| Clock-pin slew, every tree pin (own check) | at most 60 ps at TT | 93.1 ps (open) | 95.1 ps (open) |
| Port register skew | 5% or 30 ps | 20.3 ps | 20.2 ps |
| Ready flop input | 700 ps budget | 642.1 ps at placement | 669.3 ps (A), 663.5 ps (B) |
| ECO cells added or resized | at most 250 each | not applicable | A 60 + 41, B 35 + 0 |
| ECO cells moved | at most 1% (718) | not applicable | A 3, B 0 |
| DRC, LVS | no new class, clean | pass | pass |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6% lines, 99.3% branches |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open, tool row), 17 of 20 | 25 of 30 (open, tool row), 18 of 20 |
| Power (workload, TT) | estimate | 156.4 mW, logic 18.9 mW | 156.9 mW, logic 19.3 mW |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the flow through global
placement with its constraint, macro and supply checks and the equivalence of
the stitched netlist, detailed placement with the early sign-off, the
floorplan and scan target check with its failing case, the ready path check
and the bank proof of two mutant survivors with its failing case. From a clean
clone with an empty HOME it passed in about 15 minutes (commit 3fec59a, 7
steps passed).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command on it with `--record` and then the project's own checks on
the final layout and netlist, and then builds the ECO revision on that base
(`make eco-gds`) and signs it off with its own checks (`make eco-signoff`).
`make handoff` and `make handoff-eco` build the views of each revision for
chip integration, and `make model` runs the ordering models (outside CI). A
release is judged by `signoff run signoff/opm_eco.toml --release` and then
`signoff run signoff/opm.toml --release` in a clean clone of the release
commit with both revisions built by `make gds eco-gds`, and with the locked
limits beside it, so that the lock check compares them.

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
- `doc/release_notes.rst`: release 1.0, its release runs, views and open items.
- `model/README.rst`: the ordering models and what they found.
- `tools/README.rst`: the tools, their versions and which step each runs.

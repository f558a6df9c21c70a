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

The block is **not signed off**, in either revision. The RTL is frozen at
commit b1c42e4. Both revisions were built and signed off by one `make
signoff` from a clean checkout of commit 7b7c662 (run `signoff_7b7c662`,
`runs/signoff_7b7c662.rst`), the ECO part at commit daa0bfe, which only
tightens an ECO goal.

The base's verdict is SIGNOFF OPEN. Every check passed except mutants, which
stands at 25 of 30 caught against a bar of 26. Its pending row starts with
`tool:`, because the sign-off command's analysis that sets aside survivors
changing only a RAM's pins while idle, or showing only when a clock gate's
test pin rises, printed that the design is too large. Two survivors, 11 and
17, are of those classes, and the project's own proof `make
prove-idle-mutants` stands in for that analysis. It proves on the bank that
each gives the macro the same writes and reads as the bank as written. The
other three survivors reach no port (`signoff/pending`). Of the project's own
checks only clock tree pin slew fails, at 93.1 ps at TT against 60 ps, after
eleven trials (`runs/clock_slew.rst`).

The ECO revision (ECO A then ECO B) was built by the same call on that base,
within its budgets (ECO A 60 added, 41 resized, 3 moved, ECO B 35 added, 0
resized, 0 moved), and both frozen checks and equivalence proofs passed. In
that call its clock audit ran past its time-out while the hand-off views were
built beside it. It was then signed off again as a whole and alone on the same
layout, with patience 2, at commit 1aca327 (run `signoff_eco_1aca327`,
`runs/signoff_eco_1aca327.rst`). Its verdict is SIGNOFF OPEN, with 27 checks
passed and only mutants open under the same tool row as the base. Its own
checks pass except tree pin slew (95.1 ps), and ECO A's ready flop input meets
its 700 ps budget (669.3 ps) since the ECO stages place the new cells along
that path (`runs/eco_ready_path.rst`). The views of both revisions were built
with `make handoff` and `make handoff-eco` and read back by their checks.

Every miss stands in `signoff/pending` with its figure. Release 1.0 has not
been made. A release run of the base (`signoff run --release`, run
`release_8cb1528`, `runs/release_8cb1528.rst`) ended SIGNOFF FAIL with 27
checks passed and only mutants failed, since a release allows nothing open.
The release run of the ECO revision was not started.

## Targets and results

The table gives each target of the specification against the figure measured,
with the run that made it. Runs are recorded in `runs/`. Figures on paths that
touch the banks rest on the banks' typical-only timing views and are
estimates.

| Target | Limit | Base (signoff_7b7c662) | ECO revision (signoff_eco_1aca327) |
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
| Power (workload, TT) | estimate | 156.4 mW | 156.9 mW |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the flow through global
placement with its constraint, macro and supply checks and the equivalence of
the stitched netlist, detailed placement with the early sign-off, the
floorplan and scan target check with its failing case, the ready path check
and the bank proof of two mutant survivors with its failing case. From a clean
clone with an empty HOME it passed in about 19 minutes (commit d1d49c6, 7
steps passed).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command on it with `--record` and then the project's own checks on
the final layout and netlist, and then builds the ECO revision on that base
(`make eco-gds`) and signs it off with its own checks (`make eco-signoff`).
`make handoff` and `make handoff-eco` build the views of each revision for
chip integration, and `make model` runs the ordering models (outside CI).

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
- `model/README.rst`: the ordering models and what they found.
- `tools/README.rst`: the tools, their versions and which step each runs.

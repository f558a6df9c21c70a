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
commit b1c42e4. The base layout of record was built by `make gds` from a
clean checkout of commit 76060e6 and signed off with `--record` (run
`signoff_76060e6`, `runs/signoff_76060e6.rst`). Every check of that run
passed except mutants, which stands open at 25 of 30 caught against a bar of
26. The project's own checks on that layout found two misses, clock tree pin
slew (91.5 ps at TT) and west band density (61.5%). A flow that buffered long
clock wires and sized up their drivers brought the slew to 67.9 ps and the
band to 56.1%, but its whole sign-off failed port skew (59.1 ps against
50 ps, run `signoff_aed9a00`), so the layout of record and its scripts stay
those of 76060e6 (`runs/clock_slew.rst`).

The ECO revision (ECO A then ECO B) was built on the base of record and
signed off as a whole (run `eco_1860fa6`, `runs/eco_1860fa6.rst`).
Its verdict was SIGNOFF FAIL with 27 checks passed and
only mutants failed, at 25 of 30 caught, the base's five survivors; the pending
row for the revision's mutants was added after that run, so it now stands as
an open miss. Both revisions' views were built with `make handoff` and `make
handoff-eco` and read back by their checks. Every miss stands in
`signoff/pending` with its figure. Release 1.0 has not been made, since the
release bars allow nothing open.

## Targets and results

The table gives each target of the specification against the figure measured,
with the run that made it. Runs are recorded in `runs/`. Figures on paths that
touch the banks rest on the banks' typical-only timing views and are
estimates.

| Target | Limit | Base (signoff_76060e6) | ECO revision (eco_1860fa6) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +34.7 ps | +31.9 ps |
| Hold at FF and SS | slack >= 0 | +6.8 ps (FF), +23.2 ps (SS) | +6.8 ps |
| Scan shift at 100 MHz | slack >= 0 | +811.7 ps setup, +6.8 ps hold | in the slack figures |
| Register clock 100 MHz, asynchronous | crossings listed | 6 of 6 crossing items pass | 6 of 6 pass |
| Read latency | at most 7 cycles | 5 | 5 |
| 2,048-point radix-4 stage | at most 135 cycles | 133 | 133, 189 with load/unload traffic |
| Die area | at most 39,490 um2 | 39,490 um2 (198.72 um box) | outline frozen |
| Cells | at most 104,000 | 56,877 at synthesis, 72,494 placed | 56,794 at synthesis; A 59 added, 67 resized, B 35 added, 1 resized, 57 removed |
| Starting utilization of the L | 46% | 45.55% | not applicable |
| Static IR drop | at most 3% per rail | 1.59% | 1.59% |
| Clock slew (sign-off's clocks figure) | at most 60 ps at TT | 35.7 ps | 35.6 ps |
| Clock-pin slew, every tree pin (own check) | at most 60 ps at TT | 91.5 ps (open) | not run (same tree) |
| Port register skew | 5% or 30 ps | 18.7 ps | 18.7 ps |
| Ready flop input | 700 ps budget | 642.1 ps at placement, 628.4 ps on the final database | 788.5 ps (A), 779.6 ps (B) (open) |
| ECO cells added or resized | at most 250 each | not applicable | A 59 + 67, B 35 + 1 |
| ECO cells moved | at most 1% (725) | not applicable | A 0, B 0 |
| DRC, LVS | no new class, clean | pass | pass |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6% lines, 99.3% branches |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 17 of 20 | 25 of 30 (open), 17 of 20 |
| Power (workload, TT) | estimate | 156.4 mW | not run |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the flow through global
placement with its constraint, macro and supply checks and the equivalence of
the stitched netlist, detailed placement with the early sign-off, the
floorplan and scan target check with its failing case, and the ready path
check. From a clean clone with an empty HOME it passed in about 18 minutes
(commit 2a0bbb5).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command on it with `--record` and then the project's own checks on
the final layout and netlist, and then builds the ECO revision on that base
(`make eco-gds`) and signs it off with its own checks (`make eco-signoff`).
`make handoff` and `make handoff-eco` build the views of each revision for
chip integration, and `make model` runs the ordering models (outside CI).

The project needs these tools on the machine: the sign-off command `signoff`,
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (which gives their versions and the step each runs),
OpenROAD, Verilator, Yosys, KLayout, Python 3 and GNU make. The ASAP7 kit is
read from the installed flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`).
`make model` also needs the Debian package rumur.

## Documents

- `doc/specification.rst`: structure, pipeline, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, bank map, stage walk and every outcome.
- `doc/design_review.rst`: review findings with their fixes and tests.
- `doc/integration.rst`: views, clocks, resets, port timing and power for chip integration.
- `model/README.rst`: the ordering models and what they found.
- `tools/README.rst`: the tools, their versions and which step each runs.

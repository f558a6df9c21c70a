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

![Routed layout](runs/opm_routed.png)

The outline is an L of 198.72 um by 198.72 um with the northeast quarter free
for the twiddle generator. The banks stand in facing pairs in the northwest and
southeast quadrants, the crossbars fill the fenced hub in the southwest, the
butterfly buses enter on the west edge and the load/unload port on the south.

## Status

The block is **not signed off**. The RTL is frozen at
commit b1c42e4. Its layout (run `freeze_b1c42e4`) meets setup and hold in both
modes at SS and FF, IR drop, DRC, LVS and routing, and the testbench,
coverage and gate-level runs pass. The mutants check is open at 24 of 30
caught against a bar of 26, and no run has yet been recorded with
`--record`. Both stand in `signoff/pending`. The ECOs have not been started.

## Targets and results

The table gives each target of the specification against the figure measured,
with the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +36.0 ps | freeze_b1c42e4, sign-off |
| Hold at FF and SS | slack >= 0 | +4.5 ps (FF), +8.1 ps (SS) | freeze_b1c42e4, sign-off |
| Scan shift at 100 MHz | slack >= 0 | +813.8 ps setup, +4.5 ps hold | freeze_b1c42e4, sign-off |
| Register clock 100 MHz, asynchronous | crossings listed | 6 of 6 crossing items pass | freeze_b1c42e4, sign-off |
| Read latency | at most 7 cycles | 5 | bench, FIGURE read_latency |
| 2,048-point radix-4 stage | at most 135 cycles | 133 | bench, FIGURE radix4_stage_cycles |
| Cells | at most 104,000 | 56,893 at synthesis | freeze_b1c42e4 |
| SLVT share | at most 35% of cells | 2.0% | backend_25530ae (freeze not measured) |
| Starting utilization of the L | 46% | 45.55% (box 198.72 um) | freeze_b1c42e4 floorplan |
| Routing layers | M1 to M7, M8 and M9 power | met (routing check) | freeze_b1c42e4, sign-off |
| Static IR drop | at most 3% per rail | 1.59% | freeze_b1c42e4, sign-off |
| Clock-pin slew at TT | at most 60 ps | 32.7 ps | signoff_first (25530ae layout) |
| Port register skew | 5% or 30 ps | 21.6 ps | signoff_first (25530ae layout) |
| Ready flop input | 700 ps budget | 691 ps at placement | ready_path, `make check-ready` |
| DRC, LVS | no new class, clean | pass | freeze_b1c42e4, sign-off |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | tb, coverage check |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (open), 16 of 20 | freeze_b1c42e4, sign-off |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the flow through global
placement with its constraint, macro and supply checks and the equivalence of
the stitched netlist, detailed placement with the early sign-off, the
floorplan and scan target check with its failing case, and the ready path
check. From a clean clone with an empty HOME it took 16 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command on it and then the project's own checks. `make handoff`
builds the views for chip integration and `make model` runs the ordering
models (outside CI).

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

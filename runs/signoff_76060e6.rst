.. ============================================================================
.. signoff_76060e6.rst : whole sign-off of the base from a clean checkout
.. ============================================================================

Whole sign-off of the base from a clean checkout
================================================

1. Run
------

Commit 086d3de was cloned into an empty folder and built with ``make gds``
(10 threads). The synthesized netlist, the placement, the tree and the final
DEF came out byte for byte equal to those of run ``clock_hold``. The clone was
then brought to commit 76060e6, which changes only the testbench and the
documents, so no stage was rebuilt, and signed off with ``signoff run
signoff/opm.toml -D build=build/opm --record``. The own checks of ``make
signoff`` ran on the same layout, its final netlist and the RTL.

The first whole run was stopped by the kernel for want of memory during its
clock audits, because a partial run of the ECO revision was started beside it.
Every check that it had finished passed except mutants. The run was made again
alone, and its verdict is the one below.

2. Verdict
----------

::

  OPEN  mutants      1 of 2 items passed, 1423 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
  PASS  clocks       16 of 16 items passed, 4114 s
  PASS  sdc          21 of 21 items passed, 4120 s
  SIGNOFF OPEN opm (not signed off): 26 passed; open: mutants; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because the clean clone has no lock folder beside
it; the lock check of the working checkout passes. The record check wrote 15
figures to ``runs/signoff.csv``. The main figures are listed in the table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, SS                  +34.7 ps
Hold slack, func, FF / SS              +6.8 ps / +23.2 ps
Setup slack, shift, SS                 +811.7 ps
Clock slew (sign-off's figure)         35.7 ps
Port register skew                     18.7 ps
Clock arrival, clk, SS                 285.5 ps
Static IR drop                         1.59% (11.1 mV)
Power, workload at TT                  156.4 mW, 137.5 of it in the banks
Cells at synthesis / placed            56,877 / 72,494
Router violations, DRC                 0, 0 new-rule markers
Coverage, lines / branches             99.6% / 99.3%
Mutants, all / control                 25 of 30 / 17 of 20
=====================================  ===============

3. Own checks
-------------

The own checks of ``make signoff`` gave the following results on this layout.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Floorplan, at floorplan and placement  pass (45.55% of the L at the start)
Floorplan, final layout                FAIL: west band 61.5% dense, over 60%
Ready flop input                       pass, 642.1 ps against 700 ps
Scan shift, final netlist              pass, 16 of 16 chains
Four-state reset, RTL and final        pass, 0 unknown control output samples
Clocks and Vt mix, both modes          pass
Clock-pin slew, both modes             FAIL: 91.5 ps at TT, over 60 ps
=====================================  =======================================

The slew check reads every pin of the tree, buffer inputs included, where the
sign-off's clocks figure (35.7 ps) reads the clock pins of the sinks. The worst
pin is ``clkbuf_2_0__f__14528_/A`` on ``clknet_0__14528_``, a net below one
clock gate whose registers are spread over the die: one BUFx12f at (114, 97)
um drives four buffers at (30, 159), (82, 170), (156, 34) and (196, 45) um.
The tree needs repeaters on that net, or that gate's registers a clone of the
gate per region. The west band's density rises from 48.5% at placement to
61.5% once the tree and repair stages have added their buffers and delay
cells. Both stand in ``signoff/pending``; neither was mended in this session.

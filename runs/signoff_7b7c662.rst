.. ============================================================================
.. signoff_7b7c662.rst : whole sign-off of both revisions from a clean checkout
.. ============================================================================

Whole sign-off of both revisions from a clean checkout
======================================================

1. Run
------

Commit dfee66d was cloned into an empty folder and built with ``make gds``
(10 threads). Its placement, tree and final DEF came out byte for byte equal
to those of trial 8 of ``runs/clock_slew.rst``, and its detailed placement
equal to that of the layout of commit 76060e6. The clone was then brought to
commit 7b7c662, which changes only the ECO stages, the ECO configurations and
records, so no base stage was rebuilt, and ``make signoff`` was started. It
ran ``signoff run signoff/opm.toml -D build=build/opm --record``, every own
check on the final layout, its netlist and the RTL, and then built and signed
off the ECO revision. Before the ECO part started, the clone was brought to
commit daa0bfe, which tightens the ECO configurations' moved-cell goal from
719 to 718 and changes nothing else.

2. Verdict of the base
----------------------

The base (run ``signoff_7b7c662``) ended as follows::

  OPEN  mutants      1 of 2 items passed, 1339 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: the mutants check sets aside ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  clocks       16 of 16 items passed, 4104 s
  PASS  sdc          21 of 21 items passed, 4108 s
  SIGNOFF OPEN opm (not signed off): 26 passed; open: mutants; not applicable:
      lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because the clean clone has no lock folder beside
it. ``signoff lock`` in the working checkout passes. The main figures are
listed in the table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, SS                  +34.5 ps
Hold slack, func, FF / SS              +4.8 ps / +13.2 ps
Setup slack, shift, SS                 +811.6 ps
Clock slew (sign-off's figure)         36.2 ps
Port register skew                     20.3 ps
Clock arrival, clk, SS                 284.8 ps
Static IR drop                         1.59% (11.1 mV)
Power, workload at TT                  156.4 mW, 137.5 of it in the banks
Cells at synthesis / placed            56,877 / 71,897
Router violations, DRC                 0, 0 new-rule markers
Coverage, lines / branches             99.6% / 99.3%
Mutants, all / control                 25 of 30 / 17 of 20
=====================================  ===============

3. Own checks of the base
-------------------------

The own checks of ``make signoff`` gave the following results on this layout.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Floorplan, at floorplan and placement  pass (48.5% west band at placement)
Floorplan, final layout                pass, west band 56.0%
Ready flop input                       pass, 642.1 ps against 700 ps
Scan shift, final netlist              pass, 16 of 16 chains
Four-state reset, RTL and final        pass, 0 unknown control output samples
Clocks and Vt mix, both modes          pass, port registers within 21.4 ps
                                       of their mean at SS
Clock-pin slew, both modes             FAIL: 93.1 ps at TT, over 60 ps
Bank proof of survivors 11 and 17      pass, both proved, bad case fails
=====================================  =======================================

Against the layout of record of commit 76060e6, the west band closed (61.5% to
56.0%), setup and port skew moved by under 2 ps, and hold at FF fell from
+6.8 to +4.8 ps.

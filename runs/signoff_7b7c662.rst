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

4. ECO revision
---------------

``make signoff`` then synthesized both patched revisions, ran the ECO stages
on the base (ECO DEFs byte for byte equal to those of the trial on the same
base), proved ECO A alone (``opm_eco_a``: frozen and equiv passed) and signed
off the revision with both ECOs (``signoff run signoff/opm_eco.toml --record``).
That run ended as follows::

  OPEN  mutants      1 of 2 items passed, 848 s
  ERROR sdc          0 of 1 items passed, 4877 s
  ERROR exceptions   0 of 1 items passed, 4877 s
  ERROR clocks       0 of 1 items passed, 4877 s
  ERROR constrained  0 of 1 items passed, 4877 s
        run openroad had not finished after 60 minutes (patience = 3 triples
        every time-out); see .../opm_eco/timing/func/SS/audit.log
  SIGNOFF FAIL opm_eco (not signed off): 23 passed; failed: clocks, sdc,
      constrained, exceptions; open: mutants; not applicable: lock, antenna,
      rebuilt, levels, faults, record

The four checks share one clock audit of the functional mode at SS. On the
base it took 55 of its 60 minutes, and in this run the hand-off views of both
revisions were built beside it, which took it past its time-out. The
configurations now set patience 2 (commit 64c55b6), and the four checks were
run again alone on the same layout (``--only
clocks,sdc,constrained,exceptions``). That run was stopped before it ended. The
revision was signed off again as a whole and alone on the same layout (run
``signoff_eco_1aca327``, ``runs/signoff_eco_1aca327.rst``), where the four
checks passed and the verdict was SIGNOFF OPEN with only mutants open.

Every other check of the revision passed. The main figures are listed in the
table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, SS                  +34.4 ps
Hold slack, func, FF / SS              +4.8 ps / +13.2 ps
Setup slack, shift, SS                 +811.5 ps
Static IR drop                         1.59%
Power, workload at TT                  156.9 mW
Cells at synthesis / placed            56,794 / 71,931
ECO A added, resized, moved            60, 41, 3
ECO B added, resized, moved            35, 0, 0
Coverage, lines / branches             99.6% / 99.3%
Mutants, all / control                 25 of 30 / 18 of 20
Radix-4 stage, idle / with traffic     133 / 189 cycles
=====================================  ===============

5. Own checks of the ECO revision
---------------------------------

The own checks ran on the revision's final layout, its netlist and its
patched RTL, and the ready path on each ECO's database.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Floorplan, final layout                pass, west band 56.0%
Scan shift, final netlist              pass, 16 of 16 chains
Four-state reset, RTL and final        pass, 0 unknown control output samples
Clocks and Vt mix, both modes          pass
Clock-pin slew, both modes             FAIL: 95.1 ps at TT, over 60 ps
Ready flop input, ECO A and ECO B      pass, 669.3 ps and 663.5 ps
=====================================  =======================================

The hand-off views of both revisions were built from this layout with ``make
handoff`` and ``make handoff-eco`` and read back by their checks (netlists of
71,913 and 71,947 cells, Liberty per corner, GDS with nothing in the notch,
standalone SDC within 0.000 ps of the project constraints).

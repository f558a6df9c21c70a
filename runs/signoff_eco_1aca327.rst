.. ============================================================================
.. signoff_eco_1aca327.rst : whole sign-off of the ECO revision, run alone
.. ============================================================================

Whole sign-off of the ECO revision, run alone
=============================================

1. Run
------

The clean clone of ``runs/signoff_7b7c662.rst`` kept its build folder and was
brought to commit 1aca327, which removes the four pending rows of the ECO
revision's timed-out checks and changes no source, script or configuration.
No base or ECO stage was rebuilt. ``make eco-signoff`` was then started on
2026-12-25 at 05:17 UTC with nothing else running beside it at first. It
proved ECO A alone (``signoff run signoff/opm_eco_a.toml --only
frozen,equiv``), signed off the revision with both ECOs (``signoff run
signoff/opm_eco.toml -D build=build/opm --record``, run
``signoff_eco_1aca327``, patience 2) and ran the revision's own checks. The
CI run of commit d1d49c6 went beside it from 06:00 to 06:19, while the clock
audit ran.

2. Verdict
----------

ECO A alone passed its frozen check (11 of 11 items) and its equivalence (6
of 6). The revision with both ECOs ended as follows::

  OPEN  mutants      1 of 2 items passed, 990 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: as for opm:mutants, on the patched RTL ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  exceptions   3 of 3 items passed, 4841 s
  PASS  clocks       16 of 16 items passed, 4841 s
  PASS  constrained  19 of 19 items passed, 4842 s
  PASS  sdc          21 of 21 items passed, 4846 s
  SIGNOFF OPEN opm_eco (not signed off): 27 passed; open: mutants; not
      applicable: lock, antenna, rebuilt, levels, faults, record

The clock audit that the last four checks share took about 43 minutes here,
within its time-out of 120 minutes at patience 2. The same four checks had
already passed in an earlier run on the same layout that morning (run
``signoff_eco_cb1720b``, 03:08 to 04:45 UTC, beside trials 9 to 11 of
``runs/clock_slew.rst``), which ended SIGNOFF FAIL only because their pending
rows were still listed. The lock was not applicable because the clean clone
has no lock folder beside it. The main figures are listed in the table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, SS                  +34.4 ps
Hold slack, func, FF / SS              +4.8 ps / +13.2 ps
Setup slack, shift, SS                 +811.5 ps
Clock slew (sign-off's figure)         36.2 ps
Port register skew                     20.2 ps
Clock arrival, clk, SS                 284.8 ps
Static IR drop                         1.59% (11.2 mV)
Power, workload at TT                  156.9 mW, 137.6 of it in the banks
Cells at synthesis / placed            56,794 / 71,931
ECO B added, removed, resized, moved   35, 22, 0, 0
Nets rerouted by ECO B                 398
Router violations, DRC                 0, 0 new-rule markers
Coverage, lines / branches             99.6% / 99.3%
Mutants, all / control                 25 of 30 / 18 of 20
Radix-4 stage, idle / with traffic     133 / 189 cycles
=====================================  ===============

3. Own checks
-------------

The own checks ran on the revision's final layout, its netlist and its
patched RTL, and the ready path on each ECO's database. The results are
listed in the table.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Floorplan, final layout                pass, west band 56.0%
Scan shift, final netlist              pass, 16 of 16 chains
Four-state reset, RTL and final        pass
Clocks and Vt mix, both modes          pass
Clock-pin slew, both modes             FAIL: 95.1 ps at TT, over 60 ps
Ready flop input, ECO A and ECO B      pass, 669.3 ps and 663.5 ps
=====================================  =======================================

The clock-pin slew miss is the base's, on the same pin
(``clkbuf_2_0__f__14530_/A``), and stands in ``signoff/pending`` as
``check_slew``. Both revisions are now SIGNOFF OPEN with only the mutants row
open, which starts with 'tool:'.

.. ============================================================================
.. signoff_5899f17.rst : whole sign-off of both revisions, release 1.1
.. ============================================================================

Whole sign-off of both revisions, release 1.1
=============================================

1. Run
------

Commit 5899f17 was cloned into an empty folder, and the locked limits were
linked beside the clone by hand so that the lock check compares them. ``make
signoff`` ran there at 10 threads on 2026-12-25. It built both revisions from
synthesis, base and then ECO A and ECO B, with their GDS. Every stage's DEF,
the netlists and the SPEF came out byte for byte equal to those of the working
build of trial 7 in ``runs/clock_gate_split.rst``. The table below gives the
runs that followed, one after the other.

=================================================== ========================= =================
Command                                             Run                       Time (UTC)
=================================================== ========================= =================
``signoff run signoff/opm.toml --record``           ``signoff_5899f17``       18:27 to 19:37
``signoff run signoff/opm_eco_a.toml --only``       ``signoff_eco_a_5899f17`` 19:37 to 19:41
``frozen,equiv``
``signoff run signoff/opm_eco.toml --record``       ``signoff_eco_5899f17``   19:41 to 20:51
=================================================== ========================= =================

The project's own checks ran beside the base's run and the ECO revision's
run, as ``make signoff`` now runs them. The views of both revisions were
built and checked in the same clone beside the base's run (section 5).

An earlier start of the same command with ``SIGNOFF_FLAGS="--record
--release"`` stopped at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, since a release run
compares its figures with the record that the same run would write.

2. Verdicts
-----------

The base's run ended as follows::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 753 s
  PASS  slack        36 of 36 items passed, 759 s
  OPEN  mutants      1 of 2 items passed, 1391 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: the mutants check sets aside ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  clocks       16 of 16 items passed, 4203 s
  PASS  sdc          21 of 21 items passed, 4211 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN opm (not signed off): 27 passed; open: mutants; not
      applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run ended as follows::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       11 of 11 items passed, 828 s
  PASS  electrical   13 of 13 items passed, 1002 s
  PASS  slack        36 of 36 items passed, 1008 s
  OPEN  mutants      1 of 2 items passed, 1529 s
  PASS  clocks       16 of 16 items passed, 4178 s
  PASS  sdc          21 of 21 items passed, 4182 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN opm_eco (not signed off): 28 passed; open: mutants; not
      applicable: antenna, rebuilt, levels, faults, record

The lock check compared the five locked files (limits and testbench) and
passed in every run. Mutants kept the five survivors of release 1.0 at the
same places, and the command printed again that the design is too large for
its set-aside analysis.

3. Figures
----------

The table below gives the main figures of both revisions.

======================================== ================== ==================
Figure                                   Base               ECO revision
======================================== ================== ==================
Setup slack, func at SS                  +44.7 ps           +36.5 ps
Hold slack, func at FF                   +6.7 ps            +6.7 ps
Hold slack, func at SS                   +23.4 ps           +23.4 ps
Setup slack, shift at SS                 +817.7 ps          +817.4 ps
Port register skew, clk at SS            9.1 ps             9.1 ps
Clock slew at register pins, TT          37.3 ps            37.3 ps
Mean clock arrival at port registers, SS 304.7 ps           304.8 ps
Skew of clk at SS                        25.9 ps            25.9 ps
Cells placed                             73,532             73,567
Cell area                                11,844 um2         11,850 um2
Wire length                              1,107,107 um       1,109,260 um
Static IR drop, VDD                      1.71%              1.71%
Power at TT, workload                    158.6 mW           159.0 mW
Clock tree power at TT, workload         6.4 mW             6.4 mW
Coverage, lines and branches             99.6%, 99.3%       99.6%, 99.3%
Mutants, full and control draw           25 of 30, 17 of 20 25 of 30, 18 of 20
======================================== ================== ==================

4. Own checks
-------------

Every own check passed on both revisions. The table below gives their
figures.

================================== ===================== ==============================
Check                              Base                  ECO revision
================================== ===================== ==============================
Floorplan and scan targets, placed pass                  base layout
Floorplan targets, final layout    pass, west band 56.0% pass, west band 56.0%
Ready flop input, 700 ps budget    600.6 ps              634.4 ps (A), 615.0 ps (B)
Scan shift through every chain     16 of 16              16 of 16
Control outputs known after reset  pass                  pass
Port registers from their mean, SS 9.3 ps                9.3 ps
SLVT share                         7.1%                  7.1%
Tree pin slew at TT, SS and FF     42.2, 53.9, 40.1 ps   42.7, 53.9, 40.1 ps
Bank proof of survivors 11 and 17  pass, bad case fails  the base's bank
================================== ===================== ==============================

5. Views
--------

``make handoff``, ``make handoff-check``, ``make handoff-eco``, ``make
handoff-eco-check`` and ``make handoff-check-bad`` ran in the same clone from
18:31 to 18:40. Every view read back, the constraints of each mode gave the
same arrival and required times as the project constraints at all 6,628
compared entries within 0.000 ps, and every broken input of the failing case
failed its check.

6. Release runs
---------------

The release runs of release 1.1 (``--release``) were not made in this clone.
They were made later in a clean clone of commit 1cba450, whose layout equals
this one byte for byte, and both failed on the mutants row alone, which a
release does not allow open (``runs/release_1cba450.rst``).

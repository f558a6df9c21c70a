.. ============================================================================
.. release_1cba450.rst : release runs of both revisions, release 1.1
.. ============================================================================

Release runs of both revisions, release 1.1
===========================================

1. Run
------

Commit 1cba450, release 1.1, was cloned into an empty folder, and the locked
limits were linked beside the clone by hand so that the lock check compares
them. Both revisions were built in the clone with ``make gds eco-gds`` (10
threads, 2026-12-25, 21:31 to 21:39 UTC). The DEF, netlist, SPEF and GDS of
the base, ECO A and ECO B came out byte for byte equal to those of the clean
clone of ``runs/signoff_5899f17.rst``, whose runs ``signoff_5899f17`` and
``signoff_eco_5899f17`` wrote ``runs/signoff.csv``.

``make signoff SIGNOFF_FLAGS=--release`` was then run in the clone. It ran the
two release runs one after the other, each in its own output folder, with the
own checks beside each, and ECO A alone between them. No other whole run went
beside either. The table below gives the runs.

=================================================== ========================= =================
Command                                             Run                       Time (UTC)
=================================================== ========================= =================
``signoff run signoff/opm.toml --release``          ``release_1cba450``       21:39 to 22:46
``signoff run signoff/opm_eco_a.toml --only``       ``release_eco_a_1cba450`` 22:46 to 22:51
``frozen,equiv``
``signoff run signoff/opm_eco.toml --release``      ``release_eco_1cba450``   22:51 to 00:00
=================================================== ========================= =================

Each was given ``-D build=build/opm``, as the make target gives it.

2. Verdicts
-----------

The base's run ended as follows::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  mutants      1 of 2 items passed, 1320 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: the mutants check sets aside ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  sdc          21 of 21 items passed, 4006 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL opm (not signed off): 28 passed; failed: mutants; not
      applicable: frozen, antenna, rebuilt, levels, faults

The ECO revision's run ended as follows::

  PASS  frozen       11 of 11 items passed, 602 s
  FAIL  mutants      1 of 2 items passed, 1517 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: as for opm:mutants, on the patched RTL ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  sdc          21 of 21 items passed, 4165 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL opm_eco (not signed off): 29 passed; failed: mutants; not
      applicable: antenna, rebuilt, levels, faults

In both runs every check but mutants passed under the release bars. A
release allows no open item, so the mutants row, which starts with 'tool:',
fails it, as in the release runs of release 1.0.

3. Lock and record
------------------

The lock check compared the project with the locked copy beside the clone and
passed in both runs. Its items read "0 of 5 locked files are missing or
changed" and "0 pending rows are not on the locked list", and in the base's
run also "0 locked limits files of this name are not included". The five
locked files are the limits file and the four files of the testbench. The
record check held every figure to ``runs/signoff.csv`` within its margin and
passed (base 17 of 17, ECO 18 of 18).

The table below gives the main figures of both runs. Each equals that of
run ``signoff_5899f17`` or ``signoff_eco_5899f17``.

================================= ===================== =====================
Figure                            release_1cba450       release_eco_1cba450
================================= ===================== =====================
Setup slack, ``clk`` at SS        +44.7 ps              +36.5 ps
Hold slack at FF                  +6.7 ps               +6.7 ps
Hold slack at SS                  +23.4 ps              +23.4 ps
Scan shift setup slack at SS      +817.7 ps             +817.4 ps
Port register skew                9.1 ps                9.1 ps
Clock slew at TT                  37.3 ps               37.3 ps
Power at TT, workload             158.55 mW             159.01 mW
Clock tree power                  6.35 mW               6.36 mW
Static IR drop                    1.71%                 1.71%
Cells at synthesis                56,877                56,794
Cells placed                      73,532                73,567
Coverage, lines and branches      99.6%, 99.3%          99.6%, 99.3%
Mutants, full and control draw    25 of 30, 17 of 20    25 of 30, 18 of 20
================================= ===================== =====================

4. Mutants
----------

The command's analysis that sets aside survivors which change only a RAM's
pins while idle, or show only when a clock gate's test pin rises, was tried
again in both runs with version 1.6d and printed the same as before::

  note: survivors were not tried for differences that no output uses: the
  design is too large

It was also tried alone the same day, on the working build of 1cba450, with
``signoff run signoff/opm.toml -D build=build/opm --only mutants -j 4`` and an
output folder of its own (run ``mutants_1cba450``, 508 s). It printed the same
note, caught 25 of 30, and named the same five survivors (11, 17, 19, 21 and
29). The survivors of both release runs are those five as well. ``make
prove-idle-mutants`` passed in the clone for 11 and 17 and failed on its case
that loses a write.

5. Own checks
-------------

The project's own checks ran in the clone on the final layouts, netlists and
RTL of both revisions, as ``make signoff`` and ``make eco-signoff`` call them,
and all passed. The table below gives their figures.

============================ ============================ ============================
Check                        Base                         ECO revision
============================ ============================ ============================
floorplan and scan targets   pass                         pass
west band density, 60%       56.0%                        56.0%
scan shift                   16 of 16 chains              16 of 16 chains
control outputs after reset  pass, RTL and netlist        pass, RTL and netlist
Vt mix                       SLVT 5,256 of 73,532 (7.1%)  SLVT 5,248 of 73,567 (7.1%)
port register clocks         pass, 9.3 ps from mean at SS pass, 9.3 ps from mean at SS
ready flop input, 700 ps     600.6 ps at placement        634.4 ps (A), 615.0 ps (B)
tree pin slew TT, SS, FF     42.2, 53.9, 40.1 ps          42.7, 53.9, 40.1 ps
bank proof of survivors      pass, bad case fails         the base's bank
============================ ============================ ============================

The own check gives the insertion of ``clk`` at the port registers at SS as
270.9 to 288.9 ps with a mean of 280.2 ps in both revisions, so every port
register lies within 9.3 ps of the mean.

6. Views
--------

``make handoff``, ``make handoff-check``, ``make handoff-eco``, ``make
handoff-eco-check`` and ``make handoff-check-bad`` ran in the same clone
beside the ECO revision's run. Every view read back. Each abstract has 3,311
pins, and the constraints of each mode gave the same arrival and required
times as the project constraints at all 6,628 compared entries within
0.000 ps. Every broken input of the failing case failed its check.

The check of the timing models was later made to hold the clock-to-output
delays of the three models in corner order (commit 8e2ad65), and it was run
with that rule on the views of this clone. The base's models gave 60.09 to
323.21 ps at FF, 77.52 to 403.74 ps at TT and 107.35 to 548.31 ps at SS, and
the ECO revision's came within 1.2 ps of these, so both passed. Each model is
written in a session with only its corner's Liberty loaded.

7. ECO A alone
--------------

ECO A alone was held to its frozen figures and its equivalence in the same
clone with ``signoff run signoff/opm_eco_a.toml --only frozen,equiv`` (run
``release_eco_a_1cba450``), between the two release runs. Both checks passed,
frozen with 11 of 11 items and equiv with 6 of 6. The command counted 59
cells added, 10 resized, 5 moved and 38 removed, and for ECO B in the ECO
revision's run 34 added, 0 resized, 0 moved and 20 removed.

8. Commits after the release
----------------------------

Later commits change scripts that the release runs did not use or that give
the same result, and the list below gives what was run on each.

- 805496a and 232e8e0 change the two equivalence jobs and add a failing case
  for the proof against the RTL. On the working build of 1cba450 the proof of
  the synthesized netlist against the RTL, of the stitched netlist against
  the synthesized one and of ECO A and ECO B against their synthesis passed,
  and both failing cases failed, each with a named difference.
- 8e2ad65 adds the corner order to the model check (section 6).
- 9f20120 puts the cell centre, the Manhattan distance and the scan output
  net, which three layout scripts each held, once into the stage
  procedures. Both revisions were rebuilt from synthesis with it at 10
  threads in the working build (2026-12-26, 00:07 to 00:14 UTC). Every
  stage's DEF and netlist, and the final DEF, netlist, SPEF and GDS of the
  base, ECO A and ECO B, came out byte for byte equal to those of the clone of
  section 1 (run ``rebuild_9f20120``).
- 35de461 and 357dcce put the SS Liberty list, which the layout settings, the
  synthesis script and the equivalence jobs each held, once into
  ``flow/libraries.tcl``. Both revisions were rebuilt from synthesis with it
  at 10 threads in the working build (2026-12-26, 00:34 to 00:44 UTC). The
  synthesized netlists of the base, ECO A and ECO B, every layout stage's DEF
  and netlist, and the final DEF, netlist, SPEF and GDS of all three came out
  byte for byte equal to those of the clone of section 1 (run
  ``rebuild_357dcce``). The four proofs passed and both failing cases failed
  on that build, and ``make handoff handoff-check`` passed on it.

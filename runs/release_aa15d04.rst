.. ============================================================================
.. release_aa15d04.rst : release runs of both revisions, release 1.2
.. ============================================================================

Release runs of both revisions, release 1.2
===========================================

1. Run
------

Commit aa15d04, release 1.2, was cloned into an empty folder, and the locked
limits were linked beside the clone by hand so that the lock check compares
them. Both revisions were built in the clone with ``make gds eco-gds`` (10
threads, 2026-12-26, 16:33 to 16:38 UTC). The DEF, netlist and SPEF of the
base and the DEF and netlist of ECO A and ECO B, with ECO B's SPEF, came out
byte for byte equal to those of the working build on which runs
``signoff_b4e79c5`` and ``signoff_eco_c483440`` were made, so commit d8dd53a,
which changes a comment of the ECO stage, changes no layout.

``make signoff SIGNOFF_FLAGS=--release`` was then run in the clone. It ran the
two release runs one after the other, each in its own output folder, with the
own checks beside each, and ECO A alone between them. No other whole run went
beside either. The table below gives the runs.

=================================================== ========================= =================
Command                                             Run                       Time (UTC)
=================================================== ========================= =================
``signoff run signoff/opm.toml --release``          ``release_aa15d04``       16:38 to 17:15
``signoff run signoff/opm_eco_a.toml --only``       ``release_eco_a_aa15d04`` 17:15 to 17:18
``frozen,equiv``
``signoff run signoff/opm_eco.toml --release``      ``release_eco_aa15d04``   17:18 to 17:48
=================================================== ========================= =================

Each was given ``-D build=build/opm``, as the make target gives it.

2. Verdicts
-----------

The base's run ended as follows::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  mutants      1 of 2 items passed, 705 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: the mutants check sets aside ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  sdc          21 of 21 items passed, 2229 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL opm (not signed off): 28 passed; failed: mutants; not
      applicable: frozen, antenna, rebuilt, levels, faults

The ECO revision's run ended as follows::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  mutants      1 of 2 items passed, 716 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: as for opm:mutants, on the patched RTL ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  sdc          21 of 21 items passed, 1794 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL opm_eco (not signed off): 29 passed; failed: mutants; not
      applicable: antenna, rebuilt, levels, faults

In both runs every check but mutants passed under the release bars. A
release allows no open item, so the mutants row, which starts with 'tool:',
fails it, as in the release runs of releases 1.0 and 1.1. The make target
then ends with an error, since a failed verdict fails it.

3. Lock, record and figures
---------------------------

The lock check compared the project with the locked copy beside the clone and
passed in both runs. The record check held every figure to
``runs/signoff.csv`` within its margin and passed (base 17 of 17, ECO 22 of
22). The table below gives the main figures of both runs. Each equals that of
run ``signoff_b4e79c5`` or ``signoff_eco_c483440``.

================================= ===================== =====================
Figure                            release_aa15d04       release_eco_aa15d04
================================= ===================== =====================
Setup slack, ``clk`` at SS        +41.7 ps              +41.1 ps
Hold slack at FF                  +6.0 ps               +5.3 ps
Hold slack at SS                  +15.2 ps              +15.0 ps
Scan shift setup slack at SS      +815.1 ps             +815.0 ps
Port register skew                13.5 ps               13.6 ps
Clock slew at TT                  32.5 ps               32.5 ps
Power at TT, workload             158.22 mW             158.61 mW
Clock tree power                  6.01 mW               6.01 mW
Static IR drop                    1.59%                 1.59%
Cells at synthesis                56,710                56,368
Cells placed                      72,835                72,146
Coverage, lines and branches      99.6%, 99.3%          99.6%, 99.3%
Mutants, full and control draw    25 of 30, 18 of 20    25 of 30, 18 of 20
================================= ===================== =====================

4. Mutants
----------

The command's analysis that sets aside survivors which change only a RAM's
pins while idle, or show only when a clock gate's test pin rises, was tried
again in both runs with version 1.6d and printed the same as before::

  note: survivors were not tried for differences that no output uses: the
  design is too large

It was also tried alone the same day, on the working build of c94cec5, with
``signoff run signoff/opm.toml --only mutants -j 4`` and an output folder of
its own (run ``mutants_c94cec5``, 405 s). It printed the same note, caught 25
of 30, and named the same five survivors (11, 17, 19, 21 and 29). The
survivors of the base's release run are those five as well. ``make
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
floorplan and scan targets   pass, chains 960 to 961      pass, chains 953 to 961
west band density, 60%       57.8%                        57.8%
scan shift                   16 of 16 chains              16 of 16 chains
control outputs after reset  pass, RTL and netlist        pass, RTL and netlist
handshake resets             pass, 2,352 trials           pass, 2,352 trials
Vt mix                       SLVT 4,177 cells (5.7%)      SLVT 3,944 cells (5.5%)
port register clocks, SS     283.7 to 306.9 ps            283.3 to 305.5 ps
ready flop input, 700 ps     544.9 ps at placement        614.0 ps (A), 607.8 ps (B)
tree pin slew TT, SS, FF     40.3, 52.5, 38.1 ps          40.2, 52.5, 38.1 ps
bank proof of survivors      pass, bad case fails         the base's bank
============================ ============================ ============================

6. Views
--------

The views were not built again in the clone. They were built on the working
build of the same layouts, byte for byte equal to the clone's (section 1),
with ``make handoff``, ``make handoff-check``, ``make handoff-eco``, ``make
handoff-eco-check`` and ``make handoff-check-bad`` at 4 threads (run
``handoff_2780a36``), and every check passed and every broken input failed
its check.

7. ECO A alone
--------------

ECO A alone was held to its frozen figures and its equivalence in the same
clone with ``signoff run signoff/opm_eco_a.toml --only frozen,equiv`` (run
``release_eco_a_aa15d04``), between the two release runs. Both checks passed,
frozen with 11 of 11 items and equiv with 6 of 6. The command counted 42
cells added, 0 resized, 3 moved and 733 removed, and for ECO B in the ECO
revision's run 30 added, 0 resized, 0 moved and 28 removed.

8. Commits after the release
----------------------------

Commit ea69943 puts the scan chain walk, which the tree stage's scan reorder
and the ECO stage each held, once into the stage procedures, and the ECO's
chain balance takes the stage's distance. Both revisions were rebuilt from
the floorplan with it at 10 threads in the working build (2026-12-26, 18:10
to 18:14 UTC). The final DEF, netlist and SPEF of the base, and the DEF and
netlist of ECO A and ECO B with ECO B's SPEF, came out byte for byte equal to
those of the clone of section 1. The floorplan check and the scan shift
simulation passed on both revisions, and the cut-chain case failed. Commit
34b37e6 changes only a sentence of specification section 13.

Commit d6dcb0b gives the base's stage figure in section 6 of the release notes
the condition of interface section 4.2. At d6dcb0b both revisions were built
from synthesis with ``make gds eco-gds THREADS=6`` in a new working build
(2026-12-26, 18:51 to 18:57 UTC). The final DEF, netlist and SPEF of the base,
and the DEF and netlist of ECO A and ECO B with ECO B's SPEF, came out byte for
byte equal to those of the clone of section 1. Commit 9e69e4b records runs of
the mutants check alone on that checkout. Commit d7ceca6 gives the four-state
reset check a time-out and runs it in CI, and db944b4 gives both reset checks
one simulation procedure with that time-out. None of them changes a layout.

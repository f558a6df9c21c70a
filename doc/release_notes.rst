=========================================
Arusha-OPM operand memory: release notes
=========================================

1 Release 1.1
=============

Release 1.1 hands both revisions of the hard block ``opm`` to chip
integration again, with a new clock tree. It is commit 1cba450 (tag
``v1.1``). Its layout and flow are those of commit 5899f17, on which both
revisions were built and signed off, and its documents follow that commit.
The later commit db30010 changes only comments of the tree stage, which then
gave the same DEF byte for byte. The RTL, the testbench, the port timing and
the function are those of release 1.0. Neither revision is signed off, since
the mutants check stays open under its 'tool:' row (section 7), and the
release runs of release 1.1 fail on it alone. Every other check of the
sign-off command and every own check of the project passed on both revisions.

2 Revisions
===========

The table below gives the two revisions. Macros, pins, power grid and clock
tree are the same in both.

========= ================================================ =====================================
Revision  Content                                          Use
========= ================================================ =====================================
base      frozen RTL of commit b1c42e4                     current stepping
ECO       base with ECO A and then ECO B, applied as       ECO A is for the next stepping, since
          scripts to the routed database                   the load-store unit's owners have not
                                                           approved its rule. ECO B waits for the
                                                           approval of the radar customer who
                                                           asked for it.
========= ================================================ =====================================

ECO A holds ``opd_req_ready`` at 0 for one cycle in sixteen while a
load/unload request waits. ECO B makes STATUS bit 6 a sticky hazard-hold flag,
cleared by COMMAND bit 2, and the revision reads ID 0x4F50_1002. Section 7 of
the interface specification gives both changes exactly.

3 Changes from release 1.0
==========================

In release 1.0 the worst pin of the clock tree was 93.1 ps at TT against
60 ps, on the first net below a tracker entry's clock gate. Each such gate
clocks registers beside the banks of both bank quadrants, so its net ran 220
to 310 um of wire. Release 1.1 removes that cause and holds the tree to a
clock-path transition limit at every corner. The changes are these:

- A layout stage after global placement gives each clock gate one copy for
  each region of its registers, a square of a quarter of the box side, with
  the gate's clock, enable and test enable. The 120 gates of the netlist
  become 340. The RTL is unchanged.
- The tree builder keeps every way between two tree cells within 60 um, the
  bank clock buffers are BUFx16f, and the driver of each net that feeds a bank
  buffer takes the strongest buffer.
- Both constraint files set a clock-path transition limit of 63 ps, and the
  project's slew check holds every tree pin to it at every corner and to
  60 ps at TT (specification section 8.1).
- Equivalence is proved in two steps, the synthesized netlist against the RTL
  and each layout netlist against the synthesized one, with copies of a gate
  allowed.
- ``make signoff`` builds both revisions before either sign-off run and runs
  the project's own checks beside each run.
- ECO A and ECO B were applied again as scripts on the new base, with their
  except lists and the moved-cell goal, 735 cells or 1% of the new base's
  73,532 placed cells, written again.

``runs/clock_gate_split.rst`` records the change, its seven trials and the
figures before and after it.

4 Build and sign-off runs
=========================

Commit 5899f17 was cloned into an empty folder with the locked limits beside
it, and ``make signoff`` was run there at 10 threads. It built both revisions
from synthesis. Every DEF, netlist and SPEF came out byte for byte equal to
those of the working build in which the flow was tried. It then ran the
sign-off command on each revision with ``--record``, which wrote
``runs/signoff.csv``, with the own checks beside each run. The table below
gives the verdicts.

=================================================== ========================= ==================================
Command                                             Run                       Verdict
=================================================== ========================= ==================================
``signoff run signoff/opm.toml --record``           ``signoff_5899f17``       SIGNOFF OPEN, 27 passed, only
                                                                              mutants open
``signoff run signoff/opm_eco_a.toml --only``       ``signoff_eco_a_5899f17`` frozen and equiv passed
``frozen,equiv``
``signoff run signoff/opm_eco.toml --record``       ``signoff_eco_5899f17``   SIGNOFF OPEN, 28 passed, only
                                                                              mutants open
=================================================== ========================= ==================================

The lock check passed in both whole runs, so the limits and the testbench are
those of the locked copy. ``runs/signoff_5899f17.rst`` records the runs.

A release run compares its figures with the record, so it must follow a run
with ``--record`` and cannot be combined with one. Commit 1cba450 was then
cloned into an empty folder with the locked limits beside it, and ``make
signoff SIGNOFF_FLAGS=--release`` was run there at 10 threads. Both revisions
were built again from synthesis, byte for byte equal to those of the run
above, and the table below gives the verdicts of the release runs.

=================================================== ========================= ==================================
Command                                             Run                       Verdict
=================================================== ========================= ==================================
``signoff run signoff/opm.toml --release``          ``release_1cba450``       SIGNOFF FAIL, 28 passed, only
                                                                              mutants failed
``signoff run signoff/opm_eco_a.toml --only``       ``release_eco_a_1cba450`` frozen and equiv passed
``frozen,equiv``
``signoff run signoff/opm_eco.toml --release``      ``release_eco_1cba450``   SIGNOFF FAIL, 29 passed, only
                                                                              mutants failed
=================================================== ========================= ==================================

In both release runs the lock check passed, the record check held every
figure to ``runs/signoff.csv`` and passed, and every figure equals that of the
run with ``--record``. Every own check passed beside them.
``runs/release_1cba450.rst`` records the release runs. Section 8 of that
record gives the commits made after 1cba450, which change the equivalence
jobs, the model check and their failing cases, and share three procedures
among the layout scripts and the Liberty list among synthesis, layout and
equivalence, with netlists and a layout that stay the same byte for byte.

5 Views
=======

The views of each revision were built in the clean clone of 5899f17 and
again in that of 1cba450 with ``make handoff`` and ``make handoff-eco``, and
read back by ``make handoff-check`` and ``make handoff-eco-check``, which
passed both times. ``make handoff-check-bad`` failed on each broken input, as
it must. Each timing model is written in a session with only its corner's
Liberty loaded, since a model written with several corners loaded takes the
slow corner's clock-to-output delays and would hide hold misses at the top.
The model check now holds those delays in corner order (commit 8e2ad65). The
views of 1cba450 pass it, with the base's clock-to-output delays at 60.09 to
323.21 ps (FF), 77.52 to 403.74 ps (TT) and 107.35 to 548.31 ps (SS). The table below gives the folders.
Section 3 of the integration notes describes each file.

========= ========================= ==================================================
Revision  Folder                    Files
========= ========================= ==================================================
base      ``build/opm/handoff``     opm.odb, opm.gds, opm.def, opm.lef, opm.v,
                                    opm.spef, opm_SS.lib, opm_TT.lib, opm_FF.lib,
                                    opm_func.sdc, opm_shift.sdc, opm_model.sdc
ECO       ``build/opm/handoff_eco`` the same files for the ECO revision
========= ========================= ==================================================

Figures on paths that touch the banks, and every power and IR drop figure,
rest on the banks' typical-only views and are estimates.

6 Figures
=========

The table below gives the main figures of each revision in release 1.1, with
the base's figures of release 1.0 for comparison.

================================= ================== ================= ================= =================
Figure                            Limit              Base 1.0          Base 1.1          ECO 1.1
================================= ================== ================= ================= =================
Setup slack, ``clk`` at SS        at least 0         +34.5 ps          +44.7 ps          +36.5 ps
Hold slack at FF                  at least 0         +4.8 ps           +6.7 ps           +6.7 ps
Hold slack at SS                  at least 0         +13.2 ps          +23.4 ps          +23.4 ps
Scan shift setup slack at SS      at least 0         +811.6 ps         +817.7 ps         +817.4 ps
Port register skew, ``clk`` at SS at most 50 ps      20.3 ps           9.1 ps            9.1 ps
Clock slew at TT (sign-off)       at most 60 ps      36.2 ps           37.3 ps           37.3 ps
Tree pin slew at TT (own check)   at most 60 ps      93.1 ps           42.2 ps           42.7 ps
Tree pin slew at SS (own check)   at most 63 ps      101.0 ps          53.9 ps           53.9 ps
Read latency                      at most 7 cycles   5 cycles          5 cycles          5 cycles
2,048-point radix-4 stage         at most 135 cycles 133 cycles        133 cycles        133 cycles
Cells at synthesis                at most 104,000    56,877            56,877            56,794
Cells placed                                         71,897            73,532            73,567
Clock gates                                          120               340               340
SLVT share (own check)            at most 35%        5.9%              7.1%              7.1%
Static IR drop                    at most 3%         1.59%             1.71%             1.71%
Power at TT, workload             estimate           156.4 mW          158.6 mW          159.0 mW
Clock tree power at TT, workload  estimate           4.5 mW            6.4 mW            6.4 mW
Coverage, lines and branches      at least 90%       99.6%, 99.3%      99.6%, 99.3%      99.6%, 99.3%
Mutants caught, full draw         at least 26 of 30  25 of 30, open    25 of 30, open    25 of 30, open
Mutants caught, control draw      at least 14 of 20  17 of 20          17 of 20          18 of 20
DRC and LVS                       no new class       pass              pass              pass
================================= ================== ================= ================= =================

The base figures of release 1.0 come from run ``release_3fec59a``, those of
release 1.1 from runs ``signoff_5899f17`` and ``signoff_eco_5899f17``, and the
tree pin slew and the SLVT share from the own checks beside them. The release
runs ``release_1cba450`` and ``release_eco_1cba450`` gave the same figures.

The table below gives each ECO's cells as the sign-off command's frozen check
counts them, against the limits of the specification.

====== ============ ============ ============ ============
ECO    Added        Resized      Moved        Removed
====== ============ ============ ============ ============
Limit  250          250          735
A      59           10           5            38
B      34           0            0            20
====== ============ ============ ============ ============

ECO A's stage log counts 1 cell moved, since it leaves out the four cells that
repair resized and legalization moved as well, and ECO B's counts 18 removed.
In release 1.0 the README and this note gave ECO A's 3 moved cells from its
stage log, and the README gave 59 removed cells for the ECO revision, which is
neither ECO's figure. The command's figures for release 1.0 were 60 added,
41 resized, 9 moved and 39 removed for ECO A, and 35 added, 0 resized,
0 moved and 22 removed for ECO B. ECO A's ready flop input arrives
at 634.4 ps and ECO B's at 615.0 ps, within the 700 ps budget.

7 Open items
============

The item below keeps both revisions from sign-off. It stands in
``signoff/pending`` with its figure.

Mutants. Both revisions catch 25 of the 30 mutants of the full draw against a
bar of 26. The sign-off command sets aside a survivor that changes only a
RAM's pins while idle, or that shows only when a clock gate's test pin rises,
but on this design its analysis prints that the design is too large, so
survivors 11 and 17, one of each class, count against the bar. The runs of
release 1.1 printed the same, the release runs and a run of mutants alone
(``mutants_1cba450``) among them. ``make prove-idle-mutants`` stands in for that
analysis. It proves on ``opm_bank`` that each of the two gives the macro the
same writes and reads as the bank as written, and it fails on a case that
loses a write. The other three survivors reach no port in functional mode.

The clock tree pin slew, the second open item of release 1.0, is closed.

8 Release 1.0
=============

Release 1.0 is commit 3fec59a (tag ``v1.0``). Its release runs
``release_3fec59a`` and ``release_eco_3fec59a`` ended SIGNOFF FAIL, each with
only the mutants check failed, and its clock tree pin slew was 93.1 ps (base)
and 95.1 ps (ECO) at TT (``runs/release_3fec59a.rst``). It is still built from
its own commit. A clone of 3fec59a builds both revisions with ``make gds
eco-gds``, whose outputs ``runs/rebuild_3fec59a.rst`` records, and its views
with ``make handoff`` and ``make handoff-eco``.

9 Sign-off status
=================

Neither revision is signed off, and release 1.1 is handed over as the best
routed database of each. Its release runs ``release_1cba450`` and
``release_eco_1cba450`` ended SIGNOFF FAIL with only the mutants check
failed. A release that brings the mutants row to a pass will
be signed off by a release run that ends SIGNOFF PASS.

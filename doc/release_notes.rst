=========================================
Arusha-OPM operand memory: release notes
=========================================

1 Release 1.2
=============

Release 1.2 hands both revisions of the hard block ``opm`` to chip
integration again, with two RTL changes and a new layout of each revision.
It is commit aa15d04 (tag ``v1.2``). The base's layout and flow are those of commit
b4e79c5, on which it was built and signed off, and the ECO revision's are
those of commit c483440. The later commit d8dd53a changes only a comment of
the ECO stage, and the layouts built from aa15d04 are byte for byte those of
the sign-off runs. Neither revision is signed off, since the mutants check
stays open under its 'tool:' row (section 7), and the release runs of 1.2 fail
on it alone. Every other check of the sign-off command and every own check
of the project passed on both revisions.

2 Revisions
===========

The table below gives the two revisions. Macros, pins, power grid and clock
tree are the same in both.

========= ================================================ =====================================
Revision  Content                                          Use
========= ================================================ =====================================
base      RTL of commit c4a3d0a                            current stepping
ECO       base with ECO A and then ECO B, applied as       ECO A is for the next stepping, since
          scripts to the routed database                   the load-store unit's owners have not
                                                           approved its rule. ECO B waits for the
                                                           approval of the radar customer who
                                                           asked for it.
========= ================================================ =====================================

ECO A holds ``opd_req_ready`` at 0 for one cycle in sixteen while a
load/unload request waits, and holds back no operand set for the request.
ECO B makes STATUS bit 6 a sticky hazard-hold flag, cleared by COMMAND bit 2,
and the revision reads ID 0x4F50_1002. Section 7 of the interface
specification gives both changes exactly.

3 Changes from release 1.1
==========================

The changes are these:

- RTL (commits f1519d1 and c4a3d0a). No reset clears the core's status
  holding register, which is loaded only as the status request rises and
  never while the handshake is in reset. In release 1.1 a reset of either
  domain could clear the word while the register side was still capturing
  it, and a STATUS read could return a word that the core had never sampled.
  The command holding flip-flops keep their reset. The own check ``make
  check-handshake-reset`` sweeps each reset across a status round and a
  COMMAND write, and fails on both failing cases of ``tests/cases``.
- ECO A (commit 85ca75d). The load/unload port's hold mask and the tracker's
  request-row compare and load-hit terms go. In release 1.1 a waiting request
  also held back every operand set that read its beat, so a load-store unit
  that aimed its requests at the walk starved the lanes. The port turn's
  dropped cycle alone now bounds every wait, as interface section 7.3
  gives. ECO B was written again on top.
- Layout. Both revisions were laid out again from synthesis. The route stage
  runs its electrical repair again after its hold repair (commit 4ccdc12).
  The ECO stage puts a hold buffer ahead of a scan hop that it makes with
  less than 7 ps of hold slack, and balances the core scan chains after
  ECO A's removals to within 8 flip-flops (commits ea37b81, ba2ae02 and
  c483440). ``scripts/frozen_except.py`` writes the frozen exceptions of
  both ECO configurations from the layouts.
- Documents. Interface sections 2.2, 3.6, 4.1, 4.2, 5.1, 5.3, 6.2, 6.3 and
  7 give the lanes' priority against loads, the cost of a base load to the
  lanes, the port turn without request hold and its longest waits.

``runs/port_turn_crossings.rst`` records the RTL changes, their tests and
the runs, and ``runs/eco_chain_balance.rst`` the chain balance.

4 Build and sign-off runs
=========================

Both revisions were built from synthesis with ``make gds eco-gds`` at 10
threads and signed off with ``--record``, which wrote ``runs/signoff.csv``,
with the own checks beside each run. The table below gives the verdicts.

=================================================== ============================ ==================================
Command                                             Run                          Verdict
=================================================== ============================ ==================================
``signoff run signoff/opm.toml --record``           ``signoff_b4e79c5``          SIGNOFF OPEN, 27 passed, only
                                                                                 mutants open
``signoff run signoff/opm_eco_a.toml --only``       ``signoff_eco_a_c483440``    frozen and equiv passed
``frozen,equiv``
``signoff run signoff/opm_eco.toml --record``       ``signoff_eco_c483440``      SIGNOFF OPEN, 28 passed, only
                                                                                 mutants open
=================================================== ============================ ==================================

The lock check passed in both whole runs, so the limits and the testbench are
those of the locked copy.

A release run compares its figures with the record, so it must follow a run
with ``--record`` and cannot be combined with one. Commit aa15d04 was then
cloned into an empty folder with the locked limits beside it, and ``make gds
eco-gds`` and ``make signoff SIGNOFF_FLAGS=--release`` were run there at 10
threads. Both revisions were built again from synthesis, byte for byte equal
to those of the runs above, and the table below gives the verdicts of the
release runs.

=================================================== ============================ ==================================
Command                                             Run                          Verdict
=================================================== ============================ ==================================
``signoff run signoff/opm.toml --release``          ``release_aa15d04``          SIGNOFF FAIL, 28 passed, only
                                                                                 mutants failed
``signoff run signoff/opm_eco_a.toml --only``       ``release_eco_a_aa15d04``    frozen and equiv passed
``frozen,equiv``
``signoff run signoff/opm_eco.toml --release``      ``release_eco_aa15d04``      SIGNOFF FAIL, 29 passed, only
                                                                                 mutants failed
=================================================== ============================ ==================================

In both release runs the lock check passed, the record check held every
figure to ``runs/signoff.csv`` and passed, and every figure equals that of the
run with ``--record``. Every own check passed beside them.
``runs/release_aa15d04.rst`` records the release runs.

5 Views
=======

The views of each revision were built on the layouts of commit c483440 with
``make handoff`` and ``make handoff-eco``, and read back by ``make
handoff-check`` and ``make handoff-eco-check``, which passed. ``make
handoff-check-bad`` failed on each broken input, as it must. Each timing
model is written in a session with only its corner's Liberty loaded, and the
model check holds the clock-to-output delays in corner order. The base's
models give 61.63 to 377.66 ps at FF, 79.75 to 487.60 ps at TT and 110.82 to
686.12 ps at SS, and the ECO revision's 61.68 to 376.12, 79.81 to 485.50 and
110.90 to 683.13 ps. The table below gives the folders. Section 3 of the
integration notes describes each file.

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

The table below gives the main figures of each revision in release 1.2, with
those of release 1.1 for comparison.

================================= ================== ================= ================= ================= =================
Figure                            Limit              Base 1.1          ECO 1.1           Base 1.2          ECO 1.2
================================= ================== ================= ================= ================= =================
Setup slack, ``clk`` at SS        at least 0         +44.7 ps          +36.5 ps          +41.7 ps          +41.1 ps
Hold slack at FF                  at least 0         +6.7 ps           +6.7 ps           +6.0 ps           +5.3 ps
Hold slack at SS                  at least 0         +23.4 ps          +23.4 ps          +15.2 ps          +15.0 ps
Scan shift setup slack at SS      at least 0         +817.7 ps         +817.4 ps         +815.1 ps         +815.0 ps
Port register skew, ``clk`` at SS at most 50 ps      9.1 ps            9.1 ps            13.5 ps           13.6 ps
Clock slew at TT (sign-off)       at most 60 ps      37.3 ps           37.3 ps           32.5 ps           32.5 ps
Tree pin slew at TT (own check)   at most 60 ps      42.2 ps           42.7 ps           40.3 ps           40.2 ps
Tree pin slew at SS (own check)   at most 63 ps      53.9 ps           53.9 ps           52.5 ps           52.5 ps
Read latency                      at most 7 cycles   5 cycles          5 cycles          5 cycles          5 cycles
2,048-point radix-4 stage         at most 135 cycles 133 cycles        133 cycles        133 cycles        133 cycles
Cells at synthesis                at most 104,000    56,877            56,794            56,710            56,368
Cells placed                                         73,532            73,567            72,835            72,146
Core scan chains (flip-flops)                        not read          not read          960 to 961        953 to 961
SLVT share (own check)            at most 35%        7.1%              7.1%              5.7%              5.5%
Static IR drop                    at most 3%         1.71%             1.71%             1.59%             1.59%
Power at TT, workload             estimate           158.6 mW          159.0 mW          158.2 mW          158.6 mW
Coverage, lines and branches      at least 90%       99.6%, 99.3%      99.6%, 99.3%      99.6%, 99.3%      99.6%, 99.3%
Mutants caught, full draw         at least 26 of 30  25 of 30, open    25 of 30, open    25 of 30, open    25 of 30, open
Mutants caught, control draw      at least 14 of 20  17 of 20          18 of 20          18 of 20          18 of 20
DRC and LVS                       no new class       pass              pass              pass              pass
================================= ================== ================= ================= ================= =================

The figures of release 1.1 come from runs ``signoff_5899f17`` and
``signoff_eco_5899f17``, those of release 1.2 from runs ``signoff_b4e79c5``
and ``signoff_eco_c483440``, and the tree pin slew, the scan chains and the
SLVT share from the own checks beside them. The base's stage figure holds
while no load holds back a set (interface section 4.2). The ECO revision's
stage figure holds without load/unload traffic. With traffic it takes 139
cycles, and 141 and 140 with unloads and loads aimed at the walk, against its
limit of 142 there (interface section 7.2).

The table below gives each ECO's cells as the sign-off command's frozen check
counts them, against the limits of the specification.

====== ============ ============ ============ ============
ECO    Added        Resized      Moved        Removed
====== ============ ============ ============ ============
Limit  250          250          728
A      42           0            3            733
B      30           0            0            28
====== ============ ============ ============ ============

ECO A removes 733 cells, since the request hold's registers and their cones
go. ECO A's ready flop input arrives at 614.0 ps and ECO B's at 607.8 ps,
within the 700 ps budget.

7 Open items
============

The item below keeps both revisions from sign-off. It stands in
``signoff/pending`` with its figure.

Mutants. Both revisions catch 25 of the 30 mutants of the full draw against a
bar of 26. The sign-off command sets aside a survivor that changes only a
RAM's pins while idle, or that shows only when a clock gate's test pin rises,
but on this design its analysis prints that the design is too large, so
survivors 11 and 17, one of each class, count against the bar. The runs of
release 1.2 printed the same, the release runs and a run of mutants alone
(``mutants_c94cec5``) among them. ``make prove-idle-mutants`` stands in for that analysis. It
proves on ``opm_bank`` that each of the two gives the macro the same writes
and reads as the bank as written, and it fails on a case that loses a write.
The other three survivors reach no port in functional mode.

The clock-path transition limit of both constraint files is 63 ps, and the
own slew check holds every tree pin to 60 ps at TT (design review finding
C1). A limit of 60 ps at every corner, which the tree meets (52.5 ps at SS),
is left for the next change to the constraints.

8 Release 1.1
=============

Release 1.1 is commit 1cba450 (tag ``v1.1``). It gave each clock gate a
copy for each region of its registers and held the tree to a clock-path
transition limit at every corner, with the RTL of release 1.0. Its release
runs ``release_1cba450`` and ``release_eco_1cba450`` ended SIGNOFF FAIL, each
with only the mutants check failed (``runs/release_1cba450.rst``). It is
still built from its own commit with ``make gds eco-gds``, and its views with
``make handoff`` and ``make handoff-eco``. Its release note is that file's
text at commit 1cba450.

9 Release 1.0
=============

Release 1.0 is commit 3fec59a (tag ``v1.0``). Its release runs
``release_3fec59a`` and ``release_eco_3fec59a`` ended SIGNOFF FAIL, each with
only the mutants check failed, and its clock tree pin slew was 93.1 ps (base)
and 95.1 ps (ECO) at TT (``runs/release_3fec59a.rst``). It is still built from
its own commit. A clone of 3fec59a builds both revisions with ``make gds
eco-gds``, whose outputs ``runs/rebuild_3fec59a.rst`` records, and its views
with ``make handoff`` and ``make handoff-eco``.

10 Sign-off status
==================

Neither revision is signed off, and release 1.2 is handed over as the best
routed database of each. Its release runs ``release_aa15d04`` and
``release_eco_aa15d04`` ended SIGNOFF FAIL with only the mutants check
failed. A release that brings the mutants row to a pass will be signed off by
a release run that ends SIGNOFF PASS.

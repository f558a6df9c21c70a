=========================================
Arusha-OPM operand memory: release 1.0
=========================================

1 Release
=========

Release 1.0 hands both revisions of the hard block ``opm`` to chip
integration. It is commit 3fec59a (tag ``v1.0``). Neither revision is signed
off. The release run of each ended SIGNOFF FAIL on the mutants check alone,
which stands open under a row of ``signoff/pending`` whose reason starts with
'tool:', and a release run allows no open item. Section 6 gives that item and
the one miss of the project's own checks.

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

3 Build and release runs
========================

Commit 3fec59a was cloned into an empty folder with the locked limits beside
it, and both revisions were built there with ``make gds eco-gds`` (10
threads). Every final DEF, netlist and SPEF came out byte for byte equal to
those of runs ``signoff_7b7c662`` (base) and ``signoff_eco_1aca327`` (ECO),
and every GDS equal to them apart from the write times, which the GDS of
this release no longer carries (``runs/rebuild_3fec59a.rst``).

Two release runs were made in that clone, one after the other and each with
its own output folder. The table below gives their verdicts.

=================================================== ======================= ==================================
Command                                             Run                     Verdict
=================================================== ======================= ==================================
``signoff run signoff/opm_eco.toml --release``      ``release_eco_3fec59a`` SIGNOFF FAIL, 29 passed, only
                                                                            mutants failed
``signoff run signoff/opm.toml --release``          ``release_3fec59a``     SIGNOFF FAIL, 28 passed, only
                                                                            mutants failed
=================================================== ======================= ==================================

The lock check passed in both, so the limits of ``signoff/opm.limits.toml``
are those of the specification as locked. The record check held each run's
figures to ``runs/signoff.csv``. ``runs/release_3fec59a.rst`` records both
runs.

4 Views
=======

The views of each revision were built in the same clone with ``make
handoff`` and ``make handoff-eco``, and read back by ``make handoff-check``
and ``make handoff-eco-check``, which passed. The table below gives the
folders. Section 3 of the integration notes describes each file.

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

5 Figures
=========

The table below gives the main figures of each revision.

================================= ================== ================= =================
Figure                            Limit              Base              ECO revision
================================= ================== ================= =================
Setup slack, ``clk`` at SS        at least 0         +34.5 ps          +34.4 ps
Hold slack at FF and SS           at least 0         +4.8 ps, +13.2 ps +4.8 ps, +13.2 ps
Scan shift setup slack at SS      at least 0         +811.6 ps         +811.5 ps
Port register skew, ``clk`` at SS at most 50 ps      20.3 ps           20.2 ps
Clock slew at TT (sign-off)       at most 60 ps      36.2 ps           36.2 ps
Tree pin slew at TT (own check)   at most 60 ps      93.1 ps, open     95.1 ps, open
Read latency                      at most 7 cycles   5 cycles          5 cycles
2,048-point radix-4 stage         at most 135 cycles 133 cycles        133 cycles
Cells at synthesis                at most 104,000    56,877            56,794
Cells placed                                         71,897            71,931
SLVT share (own check)            at most 35%        5.9%              5.9%
Static IR drop, VDD               at most 3%         1.59%             1.59%
Power at TT, workload             estimate           156.4 mW          156.9 mW
Coverage, lines and branches      at least 90%       99.6%, 99.3%      99.6%, 99.3%
Mutants caught, full draw         at least 26 of 30  25 of 30, open    25 of 30, open
Mutants caught, control draw      at least 14 of 20  17 of 20          18 of 20
DRC and LVS                       no new class       pass              pass
ECO A added, resized, moved       250, 250, 718                        60, 41, 3
ECO B added, resized, moved       250, 250, 718                        35, 0, 0
================================= ================== ================= =================

The base figures come from run ``release_3fec59a`` and the ECO figures from
run ``release_eco_3fec59a``. The tree pin slew and the SLVT share come from
the project's own checks, and ECO A's counts from its stage log, in the same
clone.

6 Open items
============

The items below keep both revisions from sign-off. Each stands in
``signoff/pending`` with its figure.

Mutants. Both revisions catch 25 of the 30 mutants of the full draw against a
bar of 26. The sign-off command sets aside a survivor that changes only a
RAM's pins while idle, or that shows only when a clock gate's test pin rises,
but on this design its analysis prints that the design is too large, so
survivors 11 and 17, one of each class, count against the bar. The release
runs of version 1.6d printed the same. ``make prove-idle-mutants`` stands in
for that analysis. It proves on ``opm_bank`` that each of the two gives the
macro the same writes and reads as the bank as written, and it fails on a
case that loses a write. The other three survivors reach no port in
functional mode.

Clock tree pin slew. The project's own check reads the slew at every pin of
the clock tree, and the worst is 93.1 ps at TT on the base and 95.1 ps on the
ECO revision, against 60 ps, on the first net below a tracker entry's clock
gate. The sign-off command's clock slew figure, 36.2 ps, passes. Eleven trials
are recorded in ``runs/clock_slew.rst``. The best, 67.9 ps, came with wire
buffers that cost port skew, and the last, a 100 um bound between tree cells,
gave 77.2 ps. The next step is that bound with the bank write gates' nets
bounded as well.

7 Sign-off status
=================

Neither revision is signed off, and release 1.0 is handed over as the best
routed database of each. A later release that brings both rows to a pass will
be signed off by a release run that ends SIGNOFF PASS.

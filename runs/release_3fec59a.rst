.. ============================================================================
.. release_3fec59a.rst : release runs of both revisions, release 1.0
.. ============================================================================

Release runs of both revisions
==============================

1. Run
------

Commit 3fec59a, release 1.0, was cloned into an empty folder, and the locked
limits were linked beside the clone by hand so that the lock check compares
them. Both revisions were built in the clone with ``make gds eco-gds`` (10
threads, 2026-12-25, 09:17 to 09:46 UTC). The DEF, netlist, SPEF and GDS of
the base, ECO A and ECO B came out byte for byte equal to those of the rebuild
of ``runs/rebuild_3fec59a.rst``, whose DEF, netlists and SPEF equal those of
runs ``signoff_7b7c662`` and ``signoff_eco_1aca327``.

The two release runs were then made one after the other, each with its own
output folder. No other whole run went beside either. The run of ECO A alone
(section 7), which takes two checks, went beside the base's run.

=================================================== ======================= =================
Command                                             Run                     Time (UTC)
=================================================== ======================= =================
``signoff run signoff/opm_eco.toml --release``      ``release_eco_3fec59a`` 09:48 to 10:59
``signoff run signoff/opm.toml --release``          ``release_3fec59a``     11:00 to 12:12
=================================================== ======================= =================

Both were given ``-D build=build/opm``. The views of both revisions and the
project's own checks ran in the same clone beside them (sections 5 and 6).

2. Verdicts
-----------

The ECO revision's run ended as follows::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       11 of 11 items passed, 745 s
  FAIL  mutants      1 of 2 items passed, 863 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: as for opm:mutants, on the patched RTL ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL opm_eco (not signed off): 29 passed; failed: mutants; not
      applicable: antenna, rebuilt, levels, faults

The base's run ended as follows::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  mutants      1 of 2 items passed, 1383 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: the mutants check sets aside ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  sdc          21 of 21 items passed, 4331 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL opm (not signed off): 28 passed; failed: mutants; not
      applicable: frozen, antenna, rebuilt, levels, faults

In both runs every check but mutants passed under the release bars. A
release allows no open item, so the mutants row, which starts with 'tool:',
fails it.

3. Lock and record
------------------

The lock check compared ``signoff/opm.limits.toml`` with the locked copy
beside the clone and passed in both runs ("0 of 1 locked files are missing or
changed", and in the base's run also "0 locked limits files of this name are
not included"). Every earlier whole run had it not applicable, because its clean
clone had no locked copy beside it. The record check held every figure to
``runs/signoff.csv`` within its margin and passed (ECO 18 of 18, base
17 of 17). Each revision's figures equal those of its earlier run, ``signoff_7b7c662``
(setup +34.5 ps, hold +4.8 ps at FF, power 156.43 mW) and
``signoff_eco_1aca327`` (setup +34.4 ps, hold +4.8 ps at FF, power 156.94 mW).

4. Mutants
----------

The command's analysis that sets aside survivors which change only a RAM's
pins while idle, or show only when a clock gate's test pin rises, was tried
again in both runs with version 1.6d and printed the same as before::

  note: survivors were not tried for differences that no output uses: the
  design is too large

The ECO revision caught 25 of 30 in the full draw and 18 of 20 in the control
draw, the base 25 of 30 and 17 of 20. The survivors are the same five as in the
earlier runs (11, 17, 19, 21 and 29). ``make prove-idle-mutants`` passed in
the clone for 11 and 17 and failed on its case that loses a write.

5. Own checks
-------------

The project's own checks ran in the clone on the final layouts, netlists and
RTL of both revisions, as ``make signoff`` and ``make eco-signoff`` call
them. All passed except the clock tree pin slew, as in the earlier runs.

============================ ============================ ============================
Check                        Base                         ECO revision
============================ ============================ ============================
floorplan and scan targets   pass                         pass
scan shift                   16 of 16 chains              16 of 16 chains
control outputs after reset  pass, RTL and netlist        pass, RTL and netlist
Vt mix                       SLVT 4,234 of 71,897 (5.9%)  SLVT 4,243 of 71,931 (5.9%)
port register clocks         pass                         pass
ready flop input, 700 ps     642.1 ps at placement        669.3 ps (A), 663.5 ps (B)
west band density, 60%       56.0%                        56.0%
tree pin slew at TT          93.1 ps, fail                95.1 ps, fail
bank proof of survivors      pass                         not run again (same bank)
============================ ============================ ============================

The worst tree pin slew stands at ``clkbuf_2_0__f__14530_/A`` in both, at SS
101.0 ps (ECO 103.0 ps) and at FF 90.0 ps (ECO 92.0 ps).

6. Views
--------

``make handoff`` and ``make handoff-eco`` built the views of both revisions in
the clone, and ``make handoff-check`` and ``make handoff-eco-check`` passed.
Each abstract has 3,311 pins, and the constraints of each mode gave the same
arrival and required times as the project constraints at all 6,628 compared
entries within 0.000 ps. ``make handoff-check-bad`` then broke the base views
and constraints as its case files say, and each check failed for its own
reason.

7. ECO A alone
--------------

ECO A alone was held to its frozen figures and its equivalence in the same
clone with ``signoff run signoff/opm_eco_a.toml --only frozen,equiv`` (run
``release_eco_a_3fec59a``), beside the base's release run. Both checks
passed, frozen with 11 of 11 items and equiv with 6 of 6.

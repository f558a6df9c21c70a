.. ============================================================================
.. release_8cb1528.rst : release run of the base
.. ============================================================================

Release run of the base
=======================

1. Run
------

The clean clone of ``runs/signoff_7b7c662.rst`` was brought to commit 8cb1528,
which changes no source, script or configuration, and the base was run
against the release bars with ``signoff run signoff/opm.toml -D
build=build/opm --release`` (run ``release_8cb1528``, 2026-12-25, 07:04 to
08:15 UTC, nothing else running beside it). No stage was rebuilt. The release
run of the ECO revision was not started, since the same mutants row would
fail it and the session had no room for a second whole run.

2. Verdict
----------

The run ended as follows::

  FAIL  mutants      1 of 2 items passed, 1356 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent) [open: tool: the mutants check sets aside ...]
        note: survivors were not tried for differences that no output uses:
        the design is too large
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL opm (not signed off): 27 passed; failed: mutants; not
      applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed under the release bars, and the record check found
the run's figures within 2% of ``runs/signoff.csv``. A release allows no open
item, so the mutants row, which starts with 'tool:', fails it. The lock was
not applicable because the clean clone has no lock folder beside it. Release
1.0 is not made.

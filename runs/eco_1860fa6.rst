.. ============================================================================
.. eco_1860fa6.rst : ECO revision on the base of record, whole sign-off
.. ============================================================================

ECO revision on the base of record, whole sign-off
==================================================

1. Run
------

The clean clone that built the base of record (commit 76060e6, run
``signoff_76060e6``) was brought to commit a049145, whose tree, route, settings
and stage scripts are those of 76060e6, so make rebuilt no stage of the base.
``make eco-gds`` (10 threads) synthesized both patched revisions and ran ECO A
on the base's final database and ECO B on ECO A's. The frozen except lists were
written from those logs, the clone was brought to commit 1860fa6, which
changes only the configurations, the pending list and the records, and ``make
eco-signoff`` ran the sign-off of both configurations and the own checks of the
revision.

2. ECO stages
-------------

Both stages now put a BUFx6f halfway to the new loads of each net whose new
cells stand over 50 um from its driver, and setup repair changes a few cells at
a time. On the layout of slew trial 4 (``runs/clock_slew.rst``) ECO A without
them resized 437 cells and added 254, over the budget of 250, and with
few-cell repair alone it stalled at -9.9 ps on the hold mask paths, whose new
cells read the bank mask beside the load/unload port across 140 um of wire.
The table gives the figures of this run, from the stages' logs and the flow's
reports on extracted wires.

=====================================  ==============  ==============
Figure                                 ECO A           ECO B
=====================================  ==============  ==============
Changed registers, added, removed      18, 4, 0        4, 3, 1
Repeaters for far new loads            12              6
Cells added (limit 250)                59              35
Cells resized (limit 250)              67              1
Cells moved (limit 725)                0               0
Cells removed                          37              20
Setup WNS at SS, flow (ps)             +24.7           +25.8
Hold WNS at FF, flow (ps)              +6.2            +6.2
Ready flop input, own check (ps)       788.5           779.6
=====================================  ==============  ==============

The frozen checks of both configurations passed before the run, 11 of 11
items each (``signoff run ... --only frozen``).

3. Verdict
----------

The sign-off of ECO A alone (``--only frozen,equiv``) passed both checks. The
whole run of the revision ended as follows::

  FAIL  mutants      1 of 2 items passed, 1418 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
  PASS  clocks       16 of 16 items passed, 4567 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL opm_eco (not signed off): 27 passed; failed: mutants; not applicable:
      lock, antenna, rebuilt, levels, faults, record

The survivors are the base's five (11, 17, 19, 21, 29). The pending list had
no row for the revision's mutants, so the run ended FAIL and not OPEN. The row
was added after it. The main figures are listed in the table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, SS                        +31.9 ps
Hold slack                             +6.8 ps
Clock slew (sign-off's figure)         35.6 ps
Port register skew                     18.7 ps
Static IR drop                         1.59% (11.2 mV)
Power, workload at TT                  156.9 mW
Cells at synthesis                     56,794
Coverage, lines / branches             99.6% / 99.3%
Radix-4 stage, without / with traffic  133 / 189 cycles
=====================================  ===============

4. Own checks
-------------

After the sign-off command, ``make eco-signoff`` called the floorplan check
with the patched RTL in ``RTL_FILES``, and because that target depended on the
base's final database, make began to rebuild the base from synthesis with the
patched RTL in the clone's build folder. It was stopped in the route stage. The
base's final views and the ECO databases were not touched, but the folder's
earlier stages of the base no longer hold the base. The target now depends on
the DEF that it reads (Makefile, same commit as this record).

The own checks were then run by hand on ECO B's final layout. The table gives
their results.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Floorplan, final layout                FAIL: west band 61.5%, as the base
Scan shift, final netlist              pass, 16 of 16 chains
Ready flop input, ECO A and ECO B      FAIL: 788.5 ps and 779.6 ps over 700
Four-state reset, clocks, slew         not run in the time
=====================================  =======================================

The ECO revision's views were built with ``make handoff-eco`` and read back by
``make handoff-eco-check`` (abstract, netlist of 72,545 cells, Liberty at SS,
TT and FF, GDS, and each mode's constraints read without the sign-off
command's SDC procedures), as were the
base's.

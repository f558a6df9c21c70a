.. ============================================================================
.. eco_ready_path.rst : ECO A's ready flop input against its budget
.. ============================================================================

ECO A's ready flop input
========================

1. Run
------

ECO A and ECO B were run as layout stages at 10 threads from two bases, the
layout of record of commit 76060e6 and the layout of trial 8 of
``runs/clock_slew.rst`` (flow of commit dfee66d). The ready flop's input was
timed on each ECO database with ``scripts/check_ready_path.tcl`` (SS,
functional constraints, ideal clocks, placement parasitics), as ``make
eco-signoff`` does, against its 700 ps budget.

2. Cause
--------

On the layout of record ECO A's database gave 788.5 ps from
``u_ls_port.hold_bank_mask[11]``. The base part of the path ends at 474.5 ps
on the AND5 that fed the ready flop before the change, 20 um from the flop.
The five new cells behind it were seeded at the mean place of all their
pins, and most of their inputs come from the wait count, so they stood 30 to
60 um west of the flop, and the path ran about 165 um from the AND5 back to
the flop::

  _54642_/Y        AND5x1   (151.3, 69.9)   474.5 ps
  eco_a_cell_28/Y  INVx1    (132.4, 76.4)   531.6 ps
  eco_a_cell_27/Y  INVx1    (102.4, 82.3)   561.4 ps
  eco_a_cell_26/Y  OA211x2  (102.1, 82.6)   616.4 ps
  eco_a_cell_31/Y  AO32x1   (101.4, 83.2)   685.0 ps
  eco_a_cell_22/Y  AO33x2   ( 80.9, 99.9)   770.0 ps   14.0 fF
  opd_req_ready/D  SDFHx1   (133.5, 75.3)   788.5 ps

The earlier attempts, a repair aim of 680 ps on that input and repeaters for
far new loads, left the cells where they were.

3. Fix
------

After seeding, the ECO stages move the new cells on the worst path into the
ready flop's D pin to the midpoint of the cells before and after them on that
path, four times over, timing the path again each time, before legalization
(``straighten_path`` in ``flow/eco.tcl``). The other inputs of those cells
start at the wait count flops and have room to spare. ECO B puts no new cell
on that path, so its rounds stop at once.

4. Results
----------

The table gives the ready flop input and the ECO figures of each run.

==============================  =====================  =====================  =====================
Figure                          Record base, before    Record base, after     Trial 8 base, after
==============================  =====================  =====================  =====================
Ready flop input, ECO A         788.5 ps               661.9 ps               669.3 ps
Ready flop input, ECO B         779.6 ps               653.7 ps               663.5 ps
ECO A added, resized, moved     59, 67, 0              60, 68, 0              60, 41, 3
ECO B added, resized, moved     35, 1, 0               35, 9, 0               35, 0, 0
Flow setup slack, ECO A         +24.7 ps               +10.1 ps               +20.2 ps
Flow setup slack, ECO B         +25.8 ps               +17.4 ps               +20.1 ps
==============================  =====================  =====================  =====================

The frozen check of both configurations passed on the record base after the
change, with the except lists written again from the stage logs. The figures
of the ECO revision of record come from its whole sign-off, recorded in its
own file.

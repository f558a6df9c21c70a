.. ============================================================================
.. freeze_b1c42e4.rst : layout and sign-off of the frozen RTL
.. ============================================================================

Layout and sign-off of the frozen RTL
=====================================

1. Run
------

The frozen RTL (commit b1c42e4) was taken from synthesis to GDS in a build
folder of its own (``make gds BUILD=build/freeze THREADS=10``), then signed
off with ``signoff run signoff/opm.toml -D build=build/freeze -j 12``. The
gate-level runs were repeated after a testbench fix with
``--only bench,gatesim``.

2. Routing faults and their fix
-------------------------------

The first route of this RTL ended with 528 router violations, 425 of them on
M4 in one column at x = 122.63 um, against the bank's M4 rails:

::

  violation type: Lef58EolKeepOut  srcs: net:_14439_ net:VDD
      bbox = (122.6280, 9.2640) - (122.6640, 9.2640) on Layer M4
  [WARNING DRT-9910] 528 violations are left after 5 rounds; this layout does not close.

The smaller netlist had shrunk the box from 198.72 to 198.18 um, which moved
the southeast banks by 0.27 um and put one column's pin edge at another phase
against the M5 tracks. Two trial routes in scratch copies showed that the grid
was not the cause. The table compares them.

========================================  =========  ==========
Trial                                     Box (um)   Violations
========================================  =========  ==========
grid as in the first layout               198.18     1,168
M8 straps 0.6 um at 10.8 um pitch         198.18     366
M8 straps 0.6 um at 5.4 um pitch          198.18     528
M8 straps 0.6 um at 10.8 um, 4.32 steps   198.72     0
========================================  =========  ==========

The box now grows in steps of 4.32 um (90 M5 tracks), so the banks keep the
phase of the first clean layout. The M8 straps are 0.6 um wide, which also
clears the first sign-off's 165 markers of rule M6.W.2 (M6 pads of the M5 to
M8 via stacks were as tall as the 1.2 um straps).

3. Results
----------

The figures of the sign-off run are given below.

==============================  ===============  =========
Figure                          Value            Limit
==============================  ===============  =========
Setup slack, func SS            +36.0 ps         0
Hold slack, func FF             +4.5 ps          0
Hold slack, func SS             +8.1 ps          0
Setup slack, shift SS           +813.8 ps        0
Static IR drop                  1.59%            3%
Router violations               0                0
DRC, rules stock blocks keep    0 markers        0
Cells at synthesis              56,893           104,000
Cell area, finished             17,016 um2
==============================  ===============  =========

design, bench, coverage, size, structure, placement, grid, crossings, equiv,
rtl, lvs, parasitics, corners, slack, macros, routing, drc, power and ir
passed, apart from pending rows that no longer had anything under them,
which were then removed. gatesim failed from an all-ones start because the
testbench judged ``reg_ack`` before the power-up reset had reached it. After
the testbench fix, the separate run passed all 24 gate-level items.

4. Not run or not finished
--------------------------

The checks clocks, sdc, constrained and exceptions of this whole run had not
finished when the record was written. They passed in the first whole run on
the layout of RTL 25530ae (runs/signoff_first.rst), and the early sign-off of
the frozen RTL's placed layout passed sdc, constrained and exceptions. No run
was made with ``--record``, so runs/signoff.csv does not exist yet. The
project's own checks were not repeated on this layout.

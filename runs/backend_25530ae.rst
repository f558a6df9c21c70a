.. ============================================================================
.. backend_25530ae.rst : clock tree, routing and GDS of the first layout
.. ============================================================================

Clock tree, routing and GDS of the first layout
===============================================

1. Runs
-------

The placed database of the RTL of commit 25530ae (read select register in the
hub, 65,569 cells) was taken through ``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl`` and ``flow/gds.py``. Timing is at SS for setup and at SS
and FF for hold, with 5% derates, 30/8 ps of uncertainty and port budgets
from the mean clock arrival. Two clock trees and two routes were made, and
each second run is the adopted one.

2. Clock tree
-------------

The tree uses LVT buffers from BUFx4 to a BUFx12f root, with 30 ps of skew
allowed, a slew aim of 55 ps at SS and at most 24 sinks a leaf. The banks'
clock pins are taken off the clock before the tree is built, so the builder
makes no macro tree. The flops that the ECOs change or join get six leaf
buffers of their own on clk and one on reg_clk, each a sibling of the leaf that
the tree gave them, with one to six flops on it.

In the first run the banks' pins were hung on the nearest ungated leaf. Each
bank's two clock pins load 50 fF, so one leaf that took four of them reached
330 ps of slew against the 320 ps limit, and its registers were clocked about
160 ps late:

::

  clkbuf_leaf_83_clk/Y   limit 320.00  slew 330.52  slack -10.52 (VIOLATED)
  u_addr_gen.next_stage[0] -> u_addr_gen.lane_valid_q/SI   hold -3.4 ps (capture at 436.8 ps)

In the second run each bank gets a BUFx6f beside its pins, hung on the net
that feeds the nearest ungated leaf, so the bank is clocked at the depth of
that leaf's registers. The slew violation is gone.

The figures of the adopted tree are given below (tree builder's estimate).

======================  ==============  ============
Figure                  clk             reg_clk
======================  ==============  ============
Sinks                   14,049          75
Buffers                 1,692 + 23      11
Insertion at SS         307 to 321 ps   59 ps
Skew, tree              14.1 ps         0.3 ps
Skew, timer (derated)   62.4 ps
======================  ==============  ============

Hold repair after the adopted tree inserted 12,657 cells, nearly all of them
delay cells (HB1 to HB4, freed from the platform's pattern for hold alone). In
the first tree, of the endpoints that took delay cells, 6,525 were scan inputs of neighbours in a chain that sit on different clock
gate branches, and 1,872 were data inputs, most of them registers that take a
butterfly or load/unload input straight from its pin. Such a register needs
about 40 ps of hold at SS, because the port counts from the mean arrival and
the 5% derates act on about 290 ps of tree.

3. Routing
----------

In the first route the detailed router ended with 2,264 violations, all but
about 150 on M4 at the pin edges of banks 1, 3, 5, 7, 8 and 12. A bank pin is a
24 nm square on M4, 24 nm from the end of the bank's M4 supply rails. Where an
M5 track falls inside the pin, the router dropped a via onto it and the M4
patch of that via reached the rail:

::

  Short  net:_13293_ net:VSS  (48.486, 103.728) - (48.505, 103.752) on M4
  violations left: 943 Metal Spacing on M4, 354 Lef58EolKeepOut on M4, 314 Short on M4

The six banks are those whose pin column holds an M5 track, 1,260 pins in all.
The second route puts a small M5 obstruction over each such pin, so the
router enters it on M4 from outside the bank. It ended with no violation.

The table compares the two routes.

==========================  ============  ============
Figure                      Route 1       Route 2
==========================  ============  ============
Setup WNS, global route     +1.9 ps       -28.1 ps
Hold WNS, global route      -12.4 ps      -13.5 ps
Setup WNS, repaired         +9.2 ps       -4.6 ps
Over adjusted capacity      4,557 tracks  4,445 tracks
Hard overflow               0             0
Router violations           2,264         0
Setup WNS, extracted        +37.6 ps      +34.9 ps
Hold WNS, extracted         +2.6 ps       +2.5 ps
Wire length                 1.122 m       1.119 m
==========================  ============  ============

Repair on the global routes of route 2 added 2,831 more hold cells, 2,419 of
them in the last pass at 697 endpoints. Every global-route edge over the
adjusted capacity still had free tracks. The
tightest area (103.7, 99.2) um, at the inner corner of the L, was 119% of what
the detailed router can fill, and 4.4% of the die was over 100%.

4. Finished layout
------------------

The finished layout holds 82,277 cells without fill and taps (17,001 um2, 44%
of the core), 2.0% of them SLVT and 14,841 of them delay cells. Every row is
filled with LVT or SLVT filler (368,643 cells). The GDS is merged by KLayout
from the platform's cell layouts, with the register file's cell left empty.

5. Rebuild after the first sign-off
-----------------------------------

After the first sign-off (``signoff_first.rst``) the tree stage buffers the 14
inputs that reach logic at their pins, and both repairs for slew lift the scan
enable's case analysis. The rebuilt layout routed with no violation, at
+35.2 ps of setup and +3.4 ps of hold when extracted, with 82,098 cells (1.45%
SLVT, 14,668 delay cells). Its worst scan enable slew at SS is 227 ps, read
with the SPEF of the finished layout, against the 456 ps that sign-off found
before and the 320 ps limit.

6. Not run
----------

The layout was built from the placed database of the development build, not
from a clean checkout with ``make signoff``. The scan chains were not
reordered after the tree, which would cut the scan hold cells.

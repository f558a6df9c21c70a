.. ============================================================================
.. placement_3858f12.rst : placement and early sign-off of the current RTL
.. ============================================================================

Placement and early sign-off of the current RTL
===============================================

1. Run
------

The RTL of commit 3858f12, read in the order of ``design.json``, was taken
from synthesis through detailed placement with the adopted settings
(``make place``), then through ``make ci-flow``, ``make check-floorplan``,
``make check-floorplan-bad`` and ``make early``. Timing is at SS with 5%
derates, 30 ps of setup uncertainty, scan flops and clock gates in, and ideal
clocks.

2. Results
----------

Synthesis gave 61,018 cells with 14,104 registers, and the floorplan the same
box of 198.72 um at 45.76% utilization of the L. The placed figures are below.

====================  ============
Figure                Value
====================  ============
Setup WNS             +102.6 ps
Setup TNS             0
Hold WNS (ideal)      -8.0 ps
Cells                 67,530
Cell area             10,999.7 um2
Utilization of the L  51.75%
SLVT share            1.6%
Route overflow        0
Die over 100% fill    8.0%
Wire length           1.272 m
====================  ============

Region densities in percent, against the limit of 60, are given below.

==========  =======
Region      Density
==========  =======
west band   48.6
hub         37.7
south band  50.4
northwest   53.2
southeast   53.5
east band   51.7
==========  =======

The scan chains hold 14,104 flops: chains 0 to 14 the clk flops, balanced to
one flop, and chain 15 the reg_clk flops.

3. Limiting paths
-----------------

Read again from the saved database, the worst clk paths are:

::

  u_ls_port.point_bank[30] -> u_hazard.access_clear       19 cells   slack 116.8 ps
  ls_rsp_ready (500 ps outside) -> u_ls_port.place_q[1586] 12 cells  slack 122.8 ps
  u_addr_gen.after_row[36] -> u_hazard.row_hit_q          20 cells   slack 124.4 ps

``ls_rsp_ready`` still steers all 2,560 bits of the response slots, and 397
of the 400 worst endpoints are slot bits behind it. The ready flop's input
(``u_hazard.opd_req_ready``) arrives at 803.8 ps from
``u_addr_gen.after_row[35]``, 104 ps over the 700 ps that the plan budgets for
it, with 136.7 ps of slack to the clock. The in-flow figure of +102.6 ps was
taken in the placement session itself; the database read afresh gives
+116.8 ps.

4. Checks
---------

``make ci-flow`` passed in both modes and proved the stitched netlist equal
to the RTL. ``make check-floorplan`` passed at the floorplan and after
placement, and ``make check-floorplan-bad`` failed the bad case on both of its
faults, as it must. ``make early`` ended in SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing, in 5 min 44 s.

5. Not run
----------

Clock tree, hold repair, routing, extraction and the full sign-off were not
run. No room has been set aside yet for the ECO cells beside the ready flop,
the load/unload arbiter and the status synchronizer.

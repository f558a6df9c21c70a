.. ============================================================================
.. placement_05eeb61.rst : signal layers, pin channels and routable placement
.. ============================================================================

Signal layers, pin channels and routable placement
==================================================

1. Runs
-------

The RTL of commit 05eeb61 was synthesized (60,402 cells, 13,764 registers)
and placed three times with 8 threads, changing one setting at a time. The
outline stayed at 198.72 um for 45.93% utilization of the L. Timing is at SS
with 5% derates, 30 ps of setup uncertainty, scan flops and clock gates in,
and ideal clocks. Congestion comes from global routing of the placed design.

2. Changes
----------

Signals now route on M2 to M7. M1 carries the cells' own pins, and the
platform starts signals on M2 as well, so this was made before any detailed
routing is tried. It takes 85,000 of the 5.56 million units of global-route capacity
away, and all three runs below are made with it.

The pin channel between the two banks of a facing pair was then widened from
7.0 to 10.8 um. Each channel takes the wires of about 290 pins per bank, the
bank's row and write-data registers, and later the hold buffers that the
register file's 50 ps hold needs at every input.

Finally, global placement was made routability-driven as well as
timing-driven.

3. Results
----------

The table gives the figures of each run; the last is adopted.

============================  ==========  ===========  ============
Figure                        Channels    Channels     Routability
                              7.0 um      10.8 um      driven
============================  ==========  ===========  ============
Setup WNS                     +64.5 ps    +87.6 ps     +92.9 ps
Setup TNS                     0           0            0
Hold WNS (ideal)              -8.0 ps     -8.0 ps      -8.0 ps
Cells                         65,370      65,454       66,152
Cell area                     10,701 um2  10,720 um2   10,801 um2
SLVT share                    1.0%        0.4%         0.9%
Route overflow                0           0            0
Die over 100% fill            9.1%        9.6%         6.4%
Tightest cell                 121%        120%         120%
Wire length                   1.202 m     1.218 m      1.280 m
============================  ==========  ===========  ============

Region densities from ``scripts/check_floorplan.tcl`` for the adopted run are
given below in percent; the limit is 60.

==========  =======
Region      Density
==========  =======
west band   50.0
hub         38.1
south band  50.1
northwest   51.2
southeast   53.7
east band   51.1
==========  =======

The hub holds 16,030 crossbar cells and no other cell but taps.

4. Diagnosis
------------

With 7.0 um channels the tightest global-route cell lay in the channel of a
northwest pair (76.4, 117.4 um), at 121% of what detailed routing can fill.
Wider channels moved it to a southeast channel without lowering the share of
the die over 100%. Routability-driven placement lowered that share from 9.6
to 6.4% for 5% more wire and 82 um2 more cells, and setup slack held.

The worst setup paths of the adopted run, from ``report_checks`` at SS:

::

  Startpoint: ls_rsp_ready (input port, 500 ps outside)
  Endpoint:   u_ls_port.place_q[1191]$_DFF_P_      10 cells   slack 92.9 ps
  Startpoint: u_addr_gen.entry[29]$_DFFE_PP_
  Endpoint:   u_addr_gen.lane_bank_q[24]$_DFF_P_   21 cells   slack 104.2 ps
  Startpoint: u_addr_gen.entry[27]$_DFFE_PP_
  Endpoint:   u_addr_gen.lane_bfly_q[53]$_DFF_P_   20 cells   slack 106.1 ps

The input of the ready flop (``u_hazard.opd_req_ready``) is reported on its
own, because the plan budgets it at 700 ps to leave room for ECO A. Its worst
path starts at ``u_addr_gen.after_row[94]``, passes a buffer tree of fanout 22
and 25 and the row compare, and arrives at 803.0 ps through 23 cells, with
138.4 ps of slack to the clock. It is 103 ps over the 700 ps budget.

5. Checks
---------

``make ci-flow`` passed in both modes and proved the stitched netlist equal to
the RTL with ``scan_en`` at 0. ``make check-floorplan`` passed at the
floorplan and after placement, and ``make equivalence`` proved the placed netlist.

6. Not run
----------

Clock tree, hold repair, routing and extraction were not run, so hold is shown
with ideal clocks only. The M1 setting was judged by the platform's practice,
not by a detailed route.

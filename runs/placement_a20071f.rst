.. ============================================================================
.. placement_a20071f.rst : first placement of the full RTL
.. ============================================================================

First placement of the full RTL
===============================

1. Run
------

The netlist of the first synthesis was taken through floorplan, power grid,
scan swap, global placement, scan stitch and detailed placement
(``make place``), with 8 threads, then global routing for congestion only.
Timing is at SS with 5% derates, 30 ps of setup uncertainty, scan flops and
clock gates in, and ideal clocks. No clock tree, hold repair, routing or
extraction was run.

2. Results
----------

The floorplan gave a box of 198.72 um for 45.95% utilization of the L, against
the 180 um of the plan, because the cells need 9,116 um2 instead of 6,400.

====================  ===========  ==================
Figure                South band   South band
                      12.96 um     27.0 um (adopted)
====================  ===========  ==================
Setup WNS             +22.8 ps     +88.0 ps
Setup TNS             0            0
Hold WNS (ideal)      -6.6 ps      -5.8 ps
Cells                 66,211       66,065
Cell area             10,810 um2   10,761 um2
Utilization of the L  51.7%        51.5%
SLVT share            3.0%         3.3%
Route overflow        0            0
Die over 100% fill    8.2%         6.2%
Wire length           1.237 m      1.173 m
====================  ===========  ==================

Region densities from ``scripts/check_floorplan.tcl`` are given below in
percent; the limit is 60.

==========  ===========  ==================
Region      South band   South band
            12.96 um     27.0 um (adopted)
==========  ===========  ==================
west band   54.1         51.4
hub         31.8         37.8
south band  55.0         53.7
northwest   56.9         51.3
southeast   55.5         53.2
east band   54.5         43.0
==========  ===========  ==================

3. Diagnosis
------------

With the south band at 12.96 um the crossbars filled only the upper part of
the hub fence, and the load/unload port, which may not enter the fence, was
packed into the band and the southeast quadrant. Raising the band to 27.0 um
gives that port room under lanes 0 to 7 and shrinks the hub to 6,016 um2 of
rows, which the crossbars still fill to only 38%. Setup slack rose by 65 ps,
wire length fell by 5%, and the share of the die over the router's fill fell
from 8.2 to 6.2%.

The worst paths after the change, from ``report_checks`` at SS:

::

  Startpoint: u_addr_gen.entry[34]$_DFFE_PP_ (clk)
  Endpoint:   u_addr_gen.lane_bank_q[39]$_DFF_P_ (clk)
  24 cells                                      slack 88.0 ps (MET)

  Startpoint: u_addr_gen.position_q[14]$_DFFE_PP_ (clk)
  Endpoint:   u_addr_gen.lane_bank_q[15]$_DFF_P_ (clk)
  21 cells                                      slack 100.4 ps (MET)

  Startpoint: ls_rsp_ready (input port, 500 ps outside)
  Endpoint:   u_ls_port.place_q[1276]$_DFF_P_ (clk)
  11 cells                                      slack 104.2 ps (MET)

Two structures set the clock. The address generator's bank computation runs
through 21 to 24 cells from the stage-table registers to ``lane_bank_q``, and
``ls_rsp_ready`` steers the 2,560 bits of the five response slots
(``place_q``) after 500 ps of outside delay, so repair builds a six-level buffer tree behind five
levels of logic. In the first floorplan the second path was the worst, at
+22.8 ps. Registering ``ls_rsp_ready`` before it reaches the slots, or
registering the bank field of the address generator one stage earlier, would
take these paths off the limit.

The congestion map of this run showed one hot strip along the top edge of
the hub under the northwest banks, where the hub's selects,
the lane port and the northwest logic meet. The tightest global-route cell
there is at 121% of what detailed routing can fill.

4. Fixes during the run
-----------------------

The scan check first reported chains 2, 5, 6 and 8 to 11 broken. Repair had
put buffer trees, inverter pairs and a ``CKINVDCx20`` on the chains, and the
check followed only single buffers. It now searches every branch through
buffers and inverters. All sixteen chains were then found complete: chains 0
to 14 hold 913 or 914 clk flops and chain 15 the 75 reg_clk flops.

5. Checks
---------

``make ci-flow`` passed on the adopted placement in both modes (no unmatched
constraint, no unconstrained endpoint, legal macros, no open supply pin), as
did ``make check-floorplan``. ``make equivalence`` proved the placed netlist equal
to the RTL with ``scan_en`` held at 0, with both clocks listed and the pulse
rule off.

6. Not run
----------

Clock tree, hold repair, routing, extraction and the full sign-off were not
run. Hold is shown with ideal clocks only. ``make early`` needs
``design.json``, which is not in the repository yet; it was run once on a
scratch copy with a provisional ``design.json`` and gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing.

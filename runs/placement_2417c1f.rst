.. ============================================================================
.. placement_2417c1f.rst : room for the ECO cells
.. ============================================================================

Room for the ECO cells
======================

1. Run
------

The RTL of commit 2417c1f was placed with 20 sites of padding on each side of
the 15 flops that the two ECOs change or join: the ready flop and the
hazard-hold flop of the tracker, the control unit's flops beside the
load/unload arbiter, and the hazard flag flops of the status word on both
sides of the status synchronizer. The run went through ``make place``,
``make ci-flow``, ``make check-floorplan`` and ``make equivalence``, with ideal
clocks at SS, 5% derates and 30 ps of setup uncertainty.

2. Results
----------

The placed figures are given below.

====================  ============
Figure                Value
====================  ============
Setup WNS             +120.0 ps
Setup TNS             0
Hold WNS (ideal)      -8.0 ps
Cells                 67,204
Cell area             10,962.9 um2
Utilization of the L  51.63%
SLVT share            0.9%
Route overflow        0
Die over 100% fill    7.0%
Wire length           1.258 m
====================  ============

Each of the 15 flops keeps at least 1.08 um free on both sides in its row,
which ``scripts/check_floorplan.tcl`` now checks. In the run before the
check, the free row length beside them added up to about 69 um, or 18 um2,
against the 11 um2 that ECO A (about 60 gates and 4 flops) and ECO B (about
30 gates and 1 flop) need.

Region densities in percent, against the limit of 60, are given below.

==========  =======
Region      Density
==========  =======
west band   49.7
hub         37.4
south band  50.3
northwest   51.4
southeast   54.2
east band   52.6
==========  =======

3. Limiting paths
-----------------

The worst clk paths, read again from the saved database:

::

  ls_rsp_ready (500 ps outside) -> u_ls_port.place_q[213]      10 cells  slack 120.0 ps
  u_ls_port.request_addr_q[6] -> u_ls_port.point_bank[15]      22 cells  slack 123.8 ps
  u_addr_gen.after_row[71] -> u_hazard.row_hit_q               21 cells  slack 137.0 ps

The ready flop's input arrives at 803.4 ps from ``u_addr_gen.after_row[103]``
through 19 cells, two of them inverters that drive 22 and 26 loads of the row
compare. That is 103 ps over the plan's budget of 700 ps, with 138.0 ps of
slack to the clock.

4. Checks
---------

``make ci-flow`` passed in both modes and proved the stitched netlist equal to
the RTL. ``make check-floorplan`` passed at the floorplan and after placement,
with the ECO room, and ``make equivalence`` proved the placed netlist.

5. Failed and not run
---------------------

One equivalence run failed with 7,151 differing points. It compared a netlist
synthesized from the working tree against a reference written minutes later,
after the RTL of the load/unload port had changed in between. The same
targets on commit 25530ae, with no RTL change during the run, proved the
placed netlist equal. The records above come from snapshots of committed RTL. Clock tree, hold repair, routing,
extraction and the full sign-off were not run.

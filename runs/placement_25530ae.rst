.. ============================================================================
.. placement_25530ae.rst : read select register in the hub
.. ============================================================================

Read select register in the hub
===============================

1. Run
------

The plan puts the crossbars' selects in the hub with the crossbars. The read
crossbar's one-hot select register (``macro_select_q``, 256 flops at the top
level) was added to the hub fence, and the RTL of commit 25530ae was placed
with and without it (``make place``, then ``make check-floorplan``). The run
without it is the equivalence run of the previous record. Timing is at SS with
5% derates, 30 ps of setup uncertainty, scan and clock gates in, and ideal
clocks.

2. Results
----------

The table compares the two runs on the same netlist of 59,226 cells.

====================  ============  ============
Figure                Select        Select in
                      outside       the hub
====================  ============  ============
Setup WNS             +127.0 ps     +158.2 ps
Setup TNS             0             0
Hold WNS (ideal)      -8.0 ps       -8.0 ps
Route overflow        0             0
Die over 100% fill    9.0%          8.0%
====================  ============  ============

With the select in the hub the design holds 65,569 cells (10,970 um2, 52.2% of
the L), 1.3% of them SLVT. Region densities in percent, against the limit of
60, are given below.

==========  =======
Region      Density
==========  =======
west band   49.2
hub         38.6
south band  51.2
northwest   53.7
southeast   53.6
east band   52.1
==========  =======

3. Limiting paths
-----------------

This RTL registers the unload responses so that ``ls_rsp_ready`` only enables
gates, which took that port off the limit. The worst clk paths, read again
from the saved database:

::

  u_addr_gen.map_odd_q[56] -> u_addr_gen.lane_bank_q[29]        14 cells  slack 158.2 ps
  u_addr_gen.after_bank_valid[8] -> u_hazard.opd_req_ready      14 cells  slack 181.1 ps
  u_addr_gen.after_row[25] -> u_hazard.row_hit_q                19 cells  slack 184.1 ps

62 of the 100 worst endpoints are bank fields of the address generator behind
``map_odd_q``. The ready flop's input arrives at 759.0 ps, 59 ps over the
plan's budget of 700 ps.

4. Not run
----------

Equivalence and ci-flow were run on the same settings with this RTL in the
development build and passed. Clock tree, hold repair, routing, extraction and
the full sign-off were not run.

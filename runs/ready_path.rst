.. ============================================================================
.. ready_path.rst : the ready flop's input path after placement
.. ============================================================================

Ready flop's input path
=======================

1. Run
------

The RTL of commit 2b07a29 and the reworked tracker of commit 93d7298 were each
taken from synthesis through detailed placement with the adopted settings
(``make place``, 4 threads). The input of the ``opd_req_ready`` flop was then
read from each saved database with ``report_checks`` to its D pin, at SS with
the functional constraints (5% derates, 30 ps of setup uncertainty, 350 ps of
input delay on ``opd_req_valid``) and ideal clocks. The latest arrival is
given for each group of start points, because the plan's budget of 700 ps
holds for every path into the flop, ECO A's gate included.

2. Cause
--------

At 2b07a29 the input arrives at 812.2 ps, the worst clk endpoint of the
design. The next set and the set after it were compared with all 18 tracker
entries in the cycle that uses the result, so each row bit of the set
registers drove about 20 comparators.

::

  u_addr_gen.after_row[71]/QN                  103.2 ps
  6 inverters of the row bit's tree (19 loads) 409.7 ps
  compare, OR of 288 terms, select (13 gates)  812.2 ps   slack 128.1 ps

The request port, the tracker's head pointer and the load/unload port's beat
map were over the budget as well (table in section 4).

3. Fix
------

The tracker keeps two registered match bits per entry, one for the next set
and one for the set after it. The set that enters the after register at the
edge (the address generator's lane register in bank order, now a port of the
generator) is compared with the entries one cycle ahead. When the sets move
up, the after bits become the next bits, and an accepted set gets its own
bits from the compare of the next set with the after and entering sets. Each
bit is masked with its entry's liveness after the edge, so a released entry
drops out without a compare. The ready flop's input then sees an OR of 18
flops for each set.

The overlap of the next and after sets, the full conditions and each set's
per-bank compare with the load/unload request's row are registered in the
same way. The row compare takes the row that the request register will hold,
so a request taken at the edge is compared from ``ls_req_addr``. The request
port and the load hit enter only the last gates in front of the flop, which
keep attributes on the tracker's terms hold in synthesis. The ready
conditions and their timing at the ports are unchanged.

The synthesis warnings of run ``synthesis_a20071f`` about array reads past
their end were not reproduced: the current synthesis and the Yosys SystemVerilog
reader report none, and every such read is indexed by a loop constant in
range. The only variable indices into a tracker array, the valid bits written
through the 5-bit head and tail pointers, are now one-hot write and release
vectors.

4. Results
----------

The table gives the latest arrival at the ready flop's D pin for each group
of start points, and the design figures of both runs.

=============================  =====================  =====================
Figure                         placement_2b07a29      placement_93d7298
=============================  =====================  =====================
Set registers (addr gen)       812.2 ps               348.2 ps
Tracker flops                  762.9 ps (head_q)      421.9 ps (match bits)
Request port opd_req_valid     752.5 ps               578.0 ps
Load/unload port beat map      756.6 ps               791.3 ps
Control (running)              183.4 ps               285.9 ps
Setup WNS, clk                 +128.1 ps              +97.8 ps
Cells at synthesis             59,131                 56,795
Registers at synthesis         14,124                 14,195
Cells after placement          64,693                 61,890
Cell area after placement      10,840.6 um2           10,569.0 um2
=============================  =====================  =====================

The compare of 2,016 row bits against the after set replaces the two compares
against the next and after sets, so the design has 2,336 fewer cells with 71
more registers. The new worst clk endpoint is the request-row compare
(``ls_req_valid`` with 500 ps outside, to ``u_hazard.next_equal_q[7]``), and
the entering-set compare arrives at 833.6 ps at ``u_hazard.after_match_q``.

5. Checks
---------

On commit 93d7298 the testbench passed all 11 runs of the design's bench in
the sign-off command (``--only design,bench``, radix-4 stage 133 cycles,
read latency 5), and the runs depth, resets_random with seed 3 and soak with
seed 2 of the testbench's own list passed in the same build. The tracker was also simulated in lockstep with the
tracker of 2b07a29 for 4.3 million cycles of random sets over narrow row
ranges, 1.8 million of them with the next set hitting an entry, and the whole
block against the block of 2b07a29 for 1.3 million cycles of random traffic
at its ports, both with no difference at any output. Two broken trackers
(match bits that never move up, and no block on the accepted set) differed
within 2,200 cycles. These comparisons are not kept in the repository.
``make ci-flow`` passed in both modes and proved the stitched netlist equal
to the RTL. ``make check-xprop`` found no unknown control output after the
minimum resets, on the RTL and on the synthesized netlist. Verilator and
Yosys read the RTL without new warnings.

6. Open and not run
-------------------

The path from the load/unload port stays over the budget at 791.3 ps. Its
bank mask is decoded from ``u_ls_port.point_bank`` in the south band and
reaches the tracker at about 460 ps, and this path was already over the
budget at 2b07a29. A mask registered in the load/unload port one cycle ahead
would take it to an estimated 350 ps, which is outside the tracker. Clock
tree, routing, extraction and the full sign-off were not run.

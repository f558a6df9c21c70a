.. ============================================================================
.. synthesis_a20071f.rst : first synthesis of the full RTL
.. ============================================================================

First synthesis of the full RTL
===============================

1. Run
------

The RTL of commit a20071f was synthesized at the SS corner with the
functional constraints (``make synth``), with LVT and SLVT logic and LVT flops
and clock gates. The same RTL was synthesized a second time with every module
kept and logic optimised across the borders, only to count cells by unit.

2. Cell count
-------------

The flow's netlist holds 60,490 cells, of which 13,772 are registers, with
9,115.7 um2 of standard cells by their LEF outlines. The synthesis estimate
meets the 1,000 ps clock with 0 ps to spare, and its latest path runs inside
the load/unload port (``u_ls_port.request_addr_q`` to ``u_ls_port.point_bank``).

The count by unit comes from the second run, which gave 59,829 cells. The
bank count includes the sixteen macros.

=======================  =======  =========  ==========
Unit                     Cells    Area um2   Registers
=======================  =======  =========  ==========
opm_hazard               12,087    2,175.0      4,017
opm_bank (16)            11,089    5,982.1      1,280
top level                10,822    1,013.4        590
opm_read_xbar             8,464    1,369.7      1,024
opm_ls_port               7,459    1,268.8      3,131
opm_addr_gen              6,662      919.7      1,173
opm_lane_port             2,789      662.9      2,162
opm_reg_port                174       28.2         75
opm_cmd_sync                 50        8.6         27
opm_ctrl                     33        5.4         12
wrappers                     57       10.5         --
Total                    59,829   13,475.7     13,772
=======================  =======  =========  ==========

The top level holds the write crossbar, which the flow's own netlist keeps as
``opm_write_xbar`` with 7,952 cells, and the sideband pipeline registers.

3. Findings
-----------

The count is 16% over the estimate of 52,000 cells and well under the ceiling
of 104,000. The crossbars and their pipeline flops (read crossbar, write
crossbar and lane port) come to about 19,200 cells, a third of the design
rather than the two thirds that the estimate assumed. The hazard tracker is
the largest unit, with 4,017 registers against the 2,016 row bits that 18
entries of 16 banks need, and the load/unload port holds 3,131 registers.

The synthesis log warns that reads of ``position_q``, ``table_point``,
``entry_bank_valid_q``, ``entry_row_q`` and ``entry_lane_q`` can pass the end
of their arrays. These are left to the RTL.

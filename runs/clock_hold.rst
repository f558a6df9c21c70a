.. ============================================================================
.. clock_hold.rst : scan order, bank clocks and hold cells
.. ============================================================================

Scan order, bank clocks and hold cells
======================================

1. Starting point
-----------------

The frozen layout (run ``freeze_b1c42e4``) ended with 15,952 delay cells
(HB1 to HB4) among 82,489 cells, 18% of the netlist. The cells were sorted by
the pin that their chain ends on, in the tree stage's database of that run
(build folder ``freeze``). The table gives the counts.

=====================================  ===========
Chain ends on                          Delay cells
=====================================  ===========
SI of a scan flop                      7,493
D of a flop                            3,431
a bank input (wdata_in, waddr_in)      about 2,300
other                                  about 240
=====================================  ===========

The chains had been stitched by location before the tree existed, so most
neighbours sat on different branches of the tree. The bank inputs need 50 ps
of hold in the register file's view, and each bank was clocked from the
parent of its nearest ungated leaf. At FF bank 8's write clock arrived at
206 ps and its write-data registers, behind the bank's own clock gate, at
150 ps, so each of its inputs took two delay cells.

2. Why the tree inserts 300 ps
------------------------------

A scan path between two flops of one leaf of a load/unload register
(``u_ls_port.g_place[2].data_q[205]`` to ``data_q[397]``) was reported at both
corners on the final layout of run ``clock_hold`` (build folder ``next4``). The
clock reaches both flops through seven stages: the root BUFx12f, a BUFx6f, a
BUFx12f, the register's clock gate (ICGx8DC), two BUFx12f and the leaf BUFx8.

::

  Corner: slow
    39.4   54.0 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    43.9   97.9 ^ clkbuf_1_0__f_clk/Y (BUFx6f_ASAP7_75t_L)
    28.1  126.1 ^ clkbuf_leaf_3_clk/Y (BUFx12f_ASAP7_75t_L)
    30.7  156.8 ^ u_ls_port.g_place[2].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    31.9  188.7 ^ clkbuf_1_1_0__14513_/Y (BUFx12f_ASAP7_75t_L)
    36.7  225.4 ^ clkbuf_2_3__f__14513_/Y (BUFx12f_ASAP7_75t_L)
    36.9  262.3 ^ clkbuf_leaf_18__14513_/Y (BUFx8_ASAP7_75t_L)
   -44.2  273.2   clock reconvergence pessimism

About 14,500 sinks in clusters of 24 need about 600 leaves, which a fanout of
four to eight per stage reaches in four stages below the root. The clock
gates add one stage and the trunk across the 199 um L another. Each stage
costs 30 to 45 ps at SS with the sink slew held to 55 ps, so the insertion
is 300 to 310 ps at SS and 180 ps at FF. Two trials at the tree stage did not
shorten it: clusters of 32 flops within 50 um (setup 16.3 ps against 23.0 ps
at the tree stage, 6,376 hold cells against 6,056), and a BUFx16f root with
BUFx6f to BUFx16f stages (setup 3.6 ps, 6,057 hold cells). Gate cloning was
allowed in a third trial and changed nothing. The tree is therefore kept.

Common path pessimism removal gives back the derates of the shared part of
the tree: 44.2 ps at SS and 24.8 ps at FF on the path above, whose flops share
every stage. On a path between branches only the part above the branch point
is given back, which is why the chain order matters.

3. Changes
----------

Three changes went into the tree stage (``flow/cts.tcl``) and one into the
route stage.

1. The scan chains are restitched once the tree stands (``flow/scan_order.tcl``).
   Flops are ordered along the tree, depth first, and then taken tile by tile
   (21.6 um tiles in rows of alternating direction), leaf by leaf within a
   tile in that order, each next flop the nearest. Changes of leaf along the
   chains fell from 11,094 to 2,242. A strict leaf-by-leaf order (1,288
   changes) doubled the scan wiring to 56 mm and left 602 router violations,
   and 10.8 um tiles (3,229 changes, 35 mm) another 541, so 21.6 um tiles
   (45 mm) were kept. Each chain now ends on a flop that the synchronized
   reset clears, so that scan_out is known after reset in functional mode.
2. Each bank is clocked from the net that feeds its own write gate, at the
   depth of the registers that drive its inputs. In the tree stage's clock
   latency report the latest bank clock pin moved from 385 ps to 354 ps.
3. The ECO room's padding is set again in the tree and route stages. Padding
   belongs to the session, so the frozen layout's repair had filled the room:
   the floorplan check, run on that final layout, found 10 of the 15 ECO
   flops with less than 1.08 um free beside them.
4. The route stage repairs setup with a 20 ps margin on the global routes, and
   takes the wires of every net in the router's report off the database and
   routes them again, up to three rounds, when the router stops with
   violations. Over the banks next to the hub M6 is the only free horizontal
   layer, and the router stopped there with 522 violations in one trial, in a
   strip from x = 100 to 120 um that holds 70% of the global route's overflow
   in every trial, the frozen layout's too. Two rounds brought it to zero.

4. Results
----------

The table compares the frozen layout with run ``clock_hold`` (build folder
``next4``, the same synthesized netlist and placement, 10 threads). Setup and
hold are the flow's own figures at SS and FF with 5% derates, at global route
before and after its repair and on extracted wires.

=======================================  =============  =============
Figure                                   freeze         clock_hold
=======================================  =============  =============
Delay cells after the tree               13,463         4,671
Delay cells at the end                   15,952         7,860
Cells at the end (netlist)               82,489         72,494
Design area (um2)                        17,016         16,354
Insertion at SS, latest flop (ps)        305            309
Setup skew at SS (ps)                    231            235
Setup / hold, global route (ps)          -13.8 / -20.7  -63.5 / -38.9
Setup / hold, repaired on it (ps)        16.8 / 5.0     2.0 / 7.0
Setup / hold, extracted (ps)             38.2 / 3.1     32.5 / 6.1
Router violations                        0              0 (2 rounds)
=======================================  =============  =============

The delay cells fell by 8,092 (51%), the scan inputs' share almost entirely.
What remains sits on the D inputs of the registers that take wb_data (about
2,000) and ls_req_data (about 1,000) straight from their ports, whose 0 ps
minimum input delay at the mean clock arrival needs about 40 ps of hold at
each, and on the bank inputs.

5. Not done
-----------

The insertion was not shortened, for the reasons in section 2. The worst
setup path after routing runs from ls_req_valid to
``u_ls_port.hold_bank_mask[2]``, whose clock arrives 34 ps ahead of the mean.
This run is not the sign-off; the layout of record is built by ``make
signoff`` from a clean checkout.

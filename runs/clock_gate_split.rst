.. ============================================================================
.. clock_gate_split.rst : clock gates split by region, release 1.1
.. ============================================================================

Clock gates split by region
===========================

1. Cause
--------

In the layout of record of release 1.0 (run ``signoff_7b7c662``) the worst pin
of the clock tree was 93.1 ps at TT, 101.0 ps at SS and 90.0 ps at FF, and 45
pins were over 60 ps at TT (``runs/clock_slew.rst``). The worst of them sat on
the first net below a tracker entry's clock gate. Each entry holds a row, a
lane and a valid bit for all 16 banks, and its registers stand beside the
banks in both bank quadrants, so the gate's net ran 220 to 310 um of wire. The
next worst sat below the bank write gates, whose write-data registers run from
the hub to the bank. Eleven trials on the tree builder's settings, wire rules
and wire buffers had not closed it.

The placed layout of release 1.0 was read gate by gate. The farthest register
of a tracker entry stood 282 to 303 um (Manhattan) from its gate, and that of
a load/unload response place 193 to 198 um.

2. Split
--------

A layout stage between global placement and the scan stitch
(``flow/clock_gates.tcl``) groups each gate's registers by the region in which
global placement put them, a square of a quarter of the box side, twelve in
the L. Each region with at least 8 of the gate's registers gets a copy of the
gate with the same clock, enable and test enable, placed at the centre of its
registers. A smaller group joins the nearest copy within one region side, or
makes a copy of its own where none is that near. The group nearest the
original gate keeps it. The stage's report lists every split gate with its
groups. With the netlist of release 1.1 the 120 gates became 340, and 85 gates
were split. The RTL is unchanged.

The bank clock buffers hang on the clock net of the write gate's copy nearest
the bank, as they hung on the write gate before.

3. Trials
---------

Each trial below ran from synthesis or from the detailed placement of the
split at 10 threads in a working build folder, apart from trials 2 to 4, which
ran the tree stage alone at 4 threads in scratch folders. At the tree stage
the tree pins were read on a global route with parasitics estimated from it
(``make check-slew`` with ``OPM_CHECK_SPEF`` set to that estimate), which read
142.3 ps at TT where the extracted layout of record read 93.1 ps, so those
figures only rank the trials. The final figures come from the extracted
layout. The table gives the trials in order.

=====  ==============================================  ==========================================
Trial  Change                                          Outcome
=====  ==============================================  ==========================================
1      split, small groups always joined to the        317 gates; the load/unload request gate
       nearest copy                                    kept 8 registers 120 um away; estimate
                                                       128.7 ps at TT on a main tree net
                                                       (``clknet_3_4__f_clk``, six leaf buffers
                                                       up to 75 um from their driver); port
                                                       registers 35.5 ps from their mean at SS;
                                                       set aside
2      small groups join only within one region side   352 gates; estimate 120.7 ps at TT at the
                                                       root buffer's input, 9 pins over 60 ps
3      2, and the tree's way between cells bounded     estimate 79.7 ps at TT at the root
       to 100 um                                       buffer's input, 3 pins over 60 ps
4      2, bounded to 60 um                             estimate 54.3 ps at TT, 65.1 ps at SS;
                                                       port registers within 13.0 ps of their
                                                       mean at SS; tree stage setup +17.1 ps,
                                                       hold +5.8 ps
5      4, and the constraint files' clock-path         340 gates; routed and extracted: 47.4 ps
       limit of 63 ps                                  at TT, 65.8 ps at SS at the output of
                                                       bank 15's clock buffer (BUFx12f, 50 fF
                                                       of bank pins), 5 pins over 63 ps at SS,
                                                       all bank buffer outputs; port registers
                                                       within 11.6 ps at SS
6      5, and BUFx16f bank buffers, whose input loads  62.8 ps at SS at the input of bank 12's
       the tree as a BUFx12f's does                    buffer, behind a BUFx6f leaf buffer that
                                                       also drives two ICGx8DC gates; 0.2 ps
                                                       inside the limit
7      6, and the driver of each net that feeds a      19 drivers sized up in all; 42.2 ps at TT,
       bank buffer sized up to BUFx16f                 53.9 ps at SS, 40.1 ps at FF; port
                                                       registers within 9.3 ps of their mean at
                                                       SS; flow setup +46.3 ps, hold +6.7 ps;
                                                       detailed route with no violation; kept
=====  ==============================================  ==========================================

The bound of trial 4 takes the tree's own nets where the bound of 100 um in
trial 11 of release 1.0 could not. That trial had kept the tracker gates'
roots, which the split now removes, and the main tree nets that feed the
copies stay within 60 um of their driver. Trial 7 is the flow of commit
17bb283.

4. Tree pins of trial 7
-----------------------

The final layout of trial 7 has no tree pin over 50 ps at TT or at FF, and
34 over 50 ps at SS. These lines of ``make check-slew`` with
``OPM_CHECK_SLEW_LIST=50`` give the worst of them::

  check_slew: slow        53.9 ps at clkbuf_leaf_0__14515__x0y2/A
  check_slew: slow        53.8 ps at clkbuf_leaf_3__14515__x0y2/A
  check_slew: slow        53.7 ps at clkbuf_leaf_4__14515__x0y2/A
  check_slew: slow        53.4 ps at clkbuf_bank_5/Y
  check_slew: slow    worst clock-pin slew     53.9 ps at clkbuf_leaf_0__14515__x0y2/A
  check_slew: typical worst clock-pin slew     42.2 ps at clkbuf_bank_5/A
  check_slew: fast    worst clock-pin slew     40.1 ps at clkbuf_bank_5/A
  check_slew: PASS

Over the tree pins of trial 6 above 30 ps at TT, the least ratio of SS to TT
slew was 1.09, on nets whose wire sets the edge. The limit of 63 ps in the
constraint files takes the ratio of 1.06 seen at the tree stage of trial 4, so
a pin within it at SS is within 60 ps at TT.

5. Equivalence
--------------

The proof of the stitched netlist against the RTL, with registers left free,
ended with no answer after its 1,800 s budget on the split netlist, once as
it stood and once with copies of gates allowed. It found no partner for 4,588
registers, those behind the copies. Two more jobs, with clock gates taken as
enables, were stopped unfinished once the split proof below had passed. The
proof is now split at the synthesized
netlist: the synthesized netlist against the RTL as before, and the layout
netlist against the synthesized one register by register, with copies of a
gate allowed. Both passed on trial 7's stitched netlist.

6. Figures before and after
---------------------------

The table compares the base layout of release 1.0 (run ``signoff_7b7c662``,
whose figures the release run ``release_3fec59a`` gave again) with that of
release 1.1 (run ``signoff_5899f17``, from a clean clone). Sign-off figures
come from the sign-off command's runs. Cell counts, clock pin arrival and
delay cells come from ``make tree-figures`` and tree pins from ``make
check-slew``, on the final layouts, the older one in the clone of its release
runs. The clock network power is the sign-off's clock figure, the power of
the tree's buffers and gates on the workload.

=============================================== ================= =================
Figure                                          Release 1.0       Release 1.1
=============================================== ================= =================
Worst tree pin at TT                            93.1 ps           42.2 ps
Worst tree pin at SS                            101.0 ps          53.9 ps
Worst tree pin at FF                            90.0 ps           40.1 ps
Tree pins over 60 ps at TT                      45                0
Flops' clock pins at SS, late derate            290.2 to 339.8 ps 317.5 to 344.3 ps
Mean arrival at port registers, SS (sign-off)   284.8 ps          304.7 ps
Skew of ``clk`` at SS (sign-off)                42.4 ps           25.9 ps
Port register skew (sign-off)                   20.3 ps           9.1 ps
Clock gates                                     120               340
Tree buffers                                    1,706             1,632
Delay cells                                     6,321             6,814
Delay cells on port inputs                      4,359             4,683
Delay cells on bank inputs                      425               1,511
Delay cells on scan paths                       727               218
Other delay cells                               810               402
Placed cells                                    71,897            73,532
Clock network power, TT, workload               4.47 mW           6.35 mW
Total power, TT, workload                       156.4 mW          158.6 mW
Setup slack, SS                                 +34.5 ps          +44.7 ps
Hold slack, FF                                  +4.8 ps           +6.7 ps
=============================================== ================= =================

The worst tree pin falls by more than half, no pin is over 60 ps, and the
port registers come within 9.1 ps of their mean. The tree starts its flops
27 ps later at SS but spreads them over 26.8 ps in place of 49.6 ps. The copies
cost 1.9 mW of clock network power. The delay cells grow by 493, with 1,086
more on bank inputs and fewer on scan and other paths. The cause of the bank
inputs' share was not traced. Setup gains 10.2 ps and hold 1.9 ps. Release 1.1
keeps the split.

7. Not checked
--------------

The tree-stage estimates of trials 1 to 4 were not compared with extraction
pin by pin. Trials 3 and 4 ran at 4 threads, and the flow runs at 10, at
which trial 4's tree stage came out byte for byte the same.

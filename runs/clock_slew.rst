.. ============================================================================
.. clock_slew.rst : clock tree pin slew and west band density
.. ============================================================================

Clock tree pin slew and west band density
=========================================

1. Starting point
-----------------

The own checks on the final layout of run ``signoff_76060e6`` found two misses.
The worst slew at a pin of the clock tree was 91.5 ps at TT, at
``clkbuf_2_0__f__14528_/A``, against sign-off's ASAP7 figure of 60 ps. The
west band was 61.5% dense against the floorplan's ceiling of 60%.

All pins of the clock tree over 50 ps at TT were listed from that layout's
SPEF with a copy of ``scripts/check_slew.tcl`` that prints each one (145
pins).
They fell in three groups, as the table gives.

=============================================  ========  ===============
Group                                          Pins      Slew at TT (ps)
=============================================  ========  ===============
First net below a clock gate                   65        50.7 to 91.5
Output of the 16 bank clock buffers (BUFx6f)   16        73 to 77
Nets below gates, bank buffer and gate inputs  64        50.0 to 67.3
=============================================  ========  ===============

Most of these gates serve tracker entries, whose registers spread over the
die, so the first net below such a gate ran from a BUFx12f to two or four buffers 105 to 150 um away, on
220 to 310 um of wire. The tree builder holds its slew aim at register pins
only, and it prices these wires on M5.

The west band's delay cells were counted by stage in the same build. At
detailed placement the band held no delay cells and was 48.5% dense. On the
final layout it held 3,994 of them (330 um2, 11 points of its row area), put
there by hold repair on the lanes' port paths.

2. Trials
---------

Each trial ran the tree, route and finish stages from that build's detailed
placement at 10 threads, in a scratch build folder. The slew figures come from
the same check on each trial's final SPEF. The table gives the trials in order.

=====  ==============================================  ==========================================
Trial  Change                                          Outcome
=====  ==============================================  ==========================================
1      every tree wire bounded to 50 um in the tree     14 stages, insertion 357 to 370 ps at SS,
       builder, bank buffers BUFx12f, west band         2,070 tree buffers; on the global route
       relief                                           the reset input path missed setup by
                                                        19.2 ps and hold by 13.2 ps; stopped
2      clock wires over 80 um buffered after the        58 buffers on 29 nets; worst 84.8 ps at
       tree, bank buffers BUFx12f, west band relief     TT (``clkbuf_leaf_6__14555_/A``), 38
                                                        pins over 50 ps, 26 over 60 ps; west
                                                        band 59.2%, south band 59.8%; flow
                                                        setup +49.5 ps, hold +4.4 ps; ready
                                                        flop input 639.8 ps
3      as 2, at 60 um and after the bank buffers        140 buffers on 63 nets; global route
       and ECO leaves                                   setup -98.0 ps, -77.1 ps after repair;
                                                        stopped by the route stage's gate
4      as 2, and the driver of every tree net that      97 drivers sized up; worst 67.9 ps at TT
       runs over 55 um to a load sized up to BUFx16f    (``clkbuf_bank_9/A``), 18 pins over
       or ICGx8DC                                       50 ps, 3 over 60 ps; west band 56.1%;
                                                        flow setup +42.4 ps, hold +5.5 ps;
                                                        ready flop input 595.7 ps
5      as 4, and a feed buffer halfway to each bank     6 feed buffers; worst 98.9 ps at TT
       buffer over 50 um from its net's driver          (``clkbuf_leaf_6__14555_/A``), whose net
                                                        routed 211 um against 177 um in trial 4,
                                                        34 pins over 50 ps, 8 over 60 ps;
                                                        flow hold +0.1 ps; set aside
=====  ==============================================  ==========================================

Trial 4 is the flow of commit aed9a00. Its tree stage was run again from the
committed script and gave the same DEF byte for byte.

3. Whole sign-off of trial 4
----------------------------

Commit aed9a00 was cloned into an empty folder and built with ``make
signoff`` (10 threads). Its tree and final DEFs came out byte for byte equal to
trial 4's. The sign-off command's run (``signoff_aed9a00``) ended with SIGNOFF
FAIL, with the following lines::

  FAIL  clocks       15 of 16 items passed, 4247 s
        fail port_skew/func/SS/clk: 0.059128 ns (at most 0.05),
        u_ls_port.request_write_q$_DFF_P_/CLK at 0.3485, mean 0.2893;
        22 of 3577 port registers over
  OPEN  mutants      1 of 2 items passed, 1481 s
  SIGNOFF FAIL opm (not signed off): 25 passed; failed: clocks; open: mutants

Every other check passed, setup at +36.0 ps and hold at +4.7 ps among them.
The wire buffers add a stage to the branches that they cut, and the tree is not
balanced again after them, so the port registers on those branches came up to
59 ps later than the mean. The project's own clock check had reported the same
on trial 4 (``u_ls_port.request_write_q`` 52.9 ps from the mean at SS, over its
30 ps), and that report was not read before the whole run was started. The
run was stopped after the sign-off command, and the ECO revision was not built
on that layout.

4. Outcome of the first five trials
-----------------------------------

The layout of record stays that of commit 76060e6, whose whole sign-off passed
every check but mutants (run ``signoff_76060e6``), and the tree, route,
settings and stage scripts returned to that commit's form (commit a049145).
Both misses of the own checks stand as before, 91.5 ps at TT and a west band
of 61.5%. The next attempt would keep the drivers sized up, buffer the long
wires, and then have the tree evened out again before repair, with the own
clock check read before any whole run. The west band's relief passed in trials
2, 4 and 5 (56.1% in trial 4, with the northwest quadrant at 58.6%), but no
layout with it alone was built and signed off.

5. Three more trials
--------------------

Three further trials ran in the same way from the base's detailed placement,
rebuilt from a clean checkout of commit 087491c (its route DEF came out byte
for byte equal to that of the layout of record). The table gives them in
order, with the own checks read on each final layout before anything else.

=====  ==============================================  ==========================================
Trial  Change                                          Outcome
=====  ==============================================  ==========================================
6      as 4, and the tree evened out by skew after     skew of ``clk`` 146.0 ps before and
       the wire buffers and sized drivers              109.0 ps after two rounds, against an
                                                       aim of 30 ps; port registers 63 to 72 ps
                                                       apart at the tree stage; global route
                                                       setup -253.5 ps after the west band's
                                                       relief moved 2,526 delay cells; stopped
7      west band relief alone                          west band 56.1%, port registers within
                                                       18.9 ps of their mean at SS, worst tree
                                                       pin 110.5 ps at TT
                                                       (``clkbuf_2_0__f__14528_/A``); flow
                                                       setup +28.6 ps, hold +3.6 ps
8      7, and the drivers of nets over 55 um sized     66 drivers sized up; west band 56.0%,
       up as in 4, and BUFx12f bank buffers, with no   port registers within 21.4 ps of their
       wire buffers                                    mean at SS, worst tree pin 93.1 ps at TT
                                                       (``clkbuf_2_0__f__14530_/A``); flow
                                                       setup +31.0 ps, hold +3.1 ps
=====  ==============================================  ==========================================

Trial 6 shows that the tree cannot be evened out again behind the wire
buffers without a long delay on every other branch. The relief of the west
band closes the band on its own (trial 7), but the delay cells that it moves
lengthen the route of the tracker gate's net, whose pin went from 91.5 to
110.5 ps. Sizing up the drivers brings that pin back to 93.1 ps. The slew of
those nets is set by their wire, 220 to 310 um of it, and not by their
driver, so only a buffer on the wire or a gate copy per region can bring it
under 60 ps, and the buffers cost port skew (trials 2 to 6).

6. Outcome
----------

The flow of trial 8 became the flow of record (commit dfee66d), since it
closes the west band with the port registers as close to their mean as
before and the worst tree pin within 2 ps of the earlier layout. Its whole
sign-off is recorded in its own file. The slew of the tree pins stays open at
the figure of that run, after eight trials.

7. Three trials on the long tree wires
--------------------------------------

Three more trials ran on 2026-12-25 from the clean build of the layout of
record (commit 7b7c662's build), each with the scripts of commit cb1720b and
the one change that the table gives. Trial 9 ran the route and finish stages
from that build's tree stage, and trials 10 and 11 ran the tree, route and
finish stages from its detailed placement, each at 10 threads in a scratch
build folder. Each final layout was read with ``make check-slew`` and ``make
check-clocks``, and its tree pins over 60 ps at TT were listed from its SPEF
with a copy of ``scripts/check_slew.tcl`` that prints each one. The layout of
record has 45 such pins. The table gives the trials in order.

=====  ==============================================  ==========================================
Trial  Change                                          Outcome
=====  ==============================================  ==========================================
9      clock nets whose farthest load stands over       73 nets on the rule; the router kept the
       55 um from the driver routed with a rule of      least width on M4 to M7 for all their
       twice the width and spacing on M4 to M7          wire (11,444 um), since its vias there
                                                        would have to be as wide as the metal,
                                                        and those nets lost the tree's double
                                                        spacing; worst 95.0 ps at TT
                                                        (``clkbuf_2_0__f__14528_/A``); flow
                                                        setup +12.5 ps, hold +5.1 ps; set aside
10     copies of clock gates allowed in the tree        253 copies of gates; the tracker entry
       builder                                          gates kept one root net each; worst
                                                        100.5 ps at TT
                                                        (``clkbuf_2_0__f__14516_/A``), 59 pins
                                                        over 60 ps; flow setup +45.6 ps, hold
                                                        +5.4 ps; set aside
11     the tree builder's longest way between two       insertion 314.8 to 330.7 ps at the tree
       cells of the tree bounded to 100 um              stage against 291.2 to 308.4 ps; worst
                                                        77.2 ps at TT
                                                        (``clkbuf_leaf_6__14555_/A``, below bank
                                                        4's write gate), 14 pins over 60 ps;
                                                        port registers within 22.4 ps of their
                                                        mean at SS; flow setup +24.1 ps, hold
                                                        +7.0 ps
=====  ==============================================  ==========================================

Trial 9 shows that a wider wire is not to be had on M4 to M7 with this router,
so the tree's wire resistance can only be cut by shorter wires. Trial 10
copies gates elsewhere in the tree and leaves each tracker entry's gate with
its one long root net. Trial 11 cuts the tracker roots where the tree builder
still balances the branches, so the port registers stay within their limit
where the wire buffers of trials 2 to 6 did not. Its worst pins are now the
net from bank 4's write gate to its eight leaf buffers along the bank (77.2,
62.7 and 62.3 ps) and nets one and two levels below the tracker gates (60.2
to 67.9 ps).

8. Outcome of trials 9 to 11
----------------------------

The layout of record stays that of commit dfee66d. Trial 11 is the best
figure yet without wire buffers, but it still misses 60 ps, it costs 23 ps of
insertion and 7 ps of flow setup, and a new base needs both whole sign-offs
and the ECO revisions' except lists again. The next attempt would take trial
11 and bound the bank write gates' nets in the same way, with the own checks
read before any whole run.

9. Outcome in release 1.1
-------------------------

The cause that trials 1 to 11 worked around, one gate whose net crosses the
die, was removed at its source in release 1.1. Each clock gate gets one copy
for each region of its registers after global placement, the tree builder
bounds the way between tree cells to 60 um as in trial 11, and the bank
clock buffers and the drivers that feed them are sized up. The worst tree pin
fell from 93.1 to 42.2 ps at TT, with port registers within 9.3 ps of their
mean at SS. ``runs/clock_gate_split.rst`` records the seven trials of that
change and its figures.

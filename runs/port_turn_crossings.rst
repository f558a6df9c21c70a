.. ============================================================================
.. port_turn_crossings.rst : the request hold and the crossing word resets
.. ============================================================================

The request hold of ECO A and the reset of the crossing words
=============================================================

1 Defects
---------

Two defects needed RTL changes after the layout of release 1.1 (commit
1cba450), so both were mended together and both revisions were laid out and
signed off again.

In revisions a and b a waiting load or unload held back every operand set
that read its beat, from the second edge after it was taken to the edge
after its issue, on top of the dropped ready cycle of the port turn. The
requirement asks only for the dropped cycle. A load-store unit that aims its
requests at the sets that the walk offers next then costs the lanes most of
their cycles. The hold was removed (commit 85ca75d): the load/unload port's
hold mask register and the tracker's request-row compare and load-hit terms
go, and the drop alone bounds every wait, because a set that reads a point
of the request is in flight for 15 edges and can keep the request from at
most one dropped edge (interface section 7.3).

A reset of either domain cleared the core's status holding register at the
edge that dropped the status request, while the register side's
synchronized copy of the request stayed high for up to two more ``reg_clk``
edges and could capture the cleared word. The status word is now loaded only
as its request rises, never while the handshake is in reset, and no reset
clears it (commit f1519d1). The command side was already safe, because
either reset disarms the core until it has seen the request low.

Commit f1519d1 took the reset off the command holding flip-flops too. The
first whole sign-off of the new layouts (commit 70a0262) then ended SIGNOFF
PASS on the base, but the reset check of its final netlist (``make
check-xprop``) found ``opd_req_ready`` unknown in 390 of 432 cycles after
the power-up resets at their minimum lengths::

  check_xprop: opd_req_ready is unknown in 390 cycles, first after edge 42 of its clock
  check_xprop: FAIL, 390 unknown samples of control outputs after reset

On the first edges after those resets the core's synchronized request still
carries the register side's value from before that side's reset acted, and
the unreset command flops let ``command_start`` and ``u_ctrl.running`` take
that unknown. The synthesized netlist of 962b83a gives no unknown sample
there. The command flops took their reset again (commit c4a3d0a), the
synthesized netlist passed the check, and the ECO revision was run again
from that base. The run of 70a0262 was stopped in the ECO revision's
sign-off.

2 Tests
-------

Each defect has a test that fails before the mend and passes after it. The
figures below come from the runs named in each row.

======================================  ==========================  ==========================
Test and figure                         Before the mend             After the mend
======================================  ==========================  ==========================
``make check-handshake-reset``, wrong   800 of 2,352 trials, all    0 of 2,352 trials (15,428
status captures                         wrong captures (RTL of      captures and 3,522
                                        f1519d1^, 104 of 280 per    command executions
                                        single-reset status sweep)  checked, commit b4e79c5)
ECO bench ``loadunload``, radix-4       215 cycles with unloads,    141 with unloads, 140
stage with aimed requests (limit 142)   275 with loads, 901 low     with loads (sign-off bench,
                                        ready cycles unexplained    Verilator, commit aa8b7e4)
                                        (ECO A of 85ca75d^, the
                                        simulator)
ECO bench, longest wait with aimed      within the old bounds       unload 97 edges, load 60
requests                                                            (same run)
======================================  ==========================  ==========================

The handshake check sweeps each reset alone at its minimum length and
longer, in 0.25 ns steps across a status round and across a COMMAND write,
and both together once. On the RTL before the mend the wrong captures fell
4.1 to 23.85 ns after a status load. Its failing cases in ``tests/cases``
restore the status clear and arm the core by a reset, and the check fails on
each. The ECO bench now explains a low ready only by a point awaiting its
write, a full tracker or a dropped cycle, works out each request's issue
edge from the ports, orders a load at that edge and checks both wait bounds
with K counted from the sets it accepts. Its sustained runs are one
2,048-point transform against unloads and one against loads, each request
aimed at one of the next three sets, with beats returned 1 to 8 cycles after
``opd_valid``. The bench's sender raises each request as soon as the one
before is taken, as interface section 2.2 requires, and aims it when it is
raised. On the old RTL it gave 215 and 275 cycles, not the 346 and 777
cycles reported for the old hold. Requests aimed at the edge of their take,
which needs an ``ls_req_valid`` that waits for ``ls_req_ready``, gave 357 to
435 and 487 to 537 cycles in runs outside the bench.

The ordering models' ECO A run (``make model``, commit 83a4e2b) has no
request hold, orders a load at its issue edge and allows one reread of a
waiting request's rows. It passes, and the run without the reread budget and
the run with the unload limit one edge short fail, as they must
(``model/README.rst``).

3 Layout
--------

The base was laid out again from synthesis (10 threads), and ECO A and ECO B
were applied to it as before. Two flow changes came out of the new layout.

- The route stage's hold repair put HB1 and HB2 buffers in front of two
  banks' write-data pins, which drove 27.6 fF against 23.04 fF (sign-off
  electrical check, 3 of 13 items). The electrical repair now runs again
  after the hold repair (commit 4ccdc12), and both became BUFx2 cells.
- ECO A removes 48 flops, and the scan hop that one of them left from
  ``u_addr_gen.next_row[71]`` into ``u_hazard.read_row[75]`` ended 0.9 ps
  short of hold at FF. A repair margin of 2 ps put 222 buffers on base paths,
  over the budget, so the ECO stage now puts one hold buffer ahead of each
  reconnected scan input under 2 ps (commit ea37b81).

- Two clock leaves of the base fed only request-row compare flops. ECO A
  leaves their four buffers in place, driving nothing, and the frozen check's
  clock tree, which no longer reaches them, counted them as removed::

    fail clock_tree: 4 changes: clkbuf_8_8__f_clk (removed), clkbuf_8_9__f_clk (removed), clkbuf_leaf_230_clk (removed), clkbuf_leaf_231_clk (removed)

  The frozen checks' exceptions now come from the ECO DEFs by
  ``scripts/frozen_except.py``, since the new synthesis renames every gate,
  and they name such buffers with the reason (commit aa8b7e4).

The table compares the layouts of record with those of release 1.1 (run
``signoff_5899f17``). ECO counts are from the ECO stage logs.

================================  ======================  ======================
Figure                            Release 1.1             Commit c4a3d0a
================================  ======================  ======================
Cells at synthesis (base)         56,877                  56,710
Placed cells (base)               73,532                  72,835
Setup at SS, base                 +44.7 ps                +41.7 ps
Hold at FF, base                  +6.7 ps                 +6.0 ps
ECO A added, resized, moved       59, 10, 5               33, 0, 3
ECO A removed                     38                      733
ECO B added, resized, moved       34, 0, 0                30, 0, 0
ECO B removed                     20                      26
================================  ======================  ======================

4 Sign-off
----------

The whole sign-off of commit 70a0262 ended SIGNOFF PASS on the base, with 28
checks passed and mutants at 26 of 30 on that draw, but its own reset check
failed as section 1 gives, so its ECO half was stopped. The whole sign-off of
commit b4e79c5 ended SIGNOFF OPEN on the base::

  OPEN  mutants      1 of 2 items passed, 877 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  SIGNOFF OPEN opm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed beside it. Its ECO half stopped on ECO A's frozen
check (section 3), and ``make eco-signoff`` was run again at commit aa8b7e4.

The ECO revision's sign-off at commit aa8b7e4 ended SIGNOFF OPEN with 28
checks passed and only mutants open, at 25 of 30 with the same five survivors
as the base (the base's survivor 29 is numbered 28 on the patched RTL). ECO A
alone passed its frozen check (11 of 11) and its equivalence (6 of 6). Its
goal on moved cells was still 735, 1% of the placed cells of release 1.1,
against 3 moved. The goal is now 728, 1% of the 72,835 placed cells of the new
base. Two own checks beside it failed:

- The ready path check found no path from the load/unload port to the ready
  flop on either ECO database, which revisions a and b require. The check
  now takes the sources that must have no path (commit b718411), and it
  passed on both databases with the port's input at 614.0 ps (A) and
  607.8 ps (B) against 700 ps. Its failing case fails the base under that
  rule.
- The floorplan check of the final layout fails its chain balance. ECO A
  removes 48 flops, 16 of them from one chain, so the core chains hold 945
  to 961 flops against the spread of 8 that the check allows an ECO
  revision. The longest chain is 961 flops, as in the base. This failure
  stands as a listed miss.

The views of both revisions were built and read back at commit aa8b7e4, and
``make handoff-check-bad`` failed on every broken input, as it must.

5 Not done
----------

No release run was made of this state, and release 1.1 stays the last
release. The mutants check stays open under its ``tool:`` row, with the same
five survivors as in release 1.1. The wait bounds of interface section 7.3
are upper bounds. The bench's sustained runs reach unload waits of 97 edges
and load waits of 60, and the models reach the unload bound but not the
load bound, whose span argument the model's two-entry tracker cannot
exercise.

The own reset check's bench, with the flops of the command and status path
printed 200 ns after power-up, shows ``u_cmd_sync.sequence_q`` and the
sequence bit of the held status word unknown on the final netlist after the
resets at their minimum lengths, with every control output known. The core
leaves its handshake reset while its synchronized command request still
carries the register side's unknown value from before that side's reset
acted, and the simulator takes the arming step as unknown. With the request
at either value the core stays disarmed while it sees the request high and
arms only once it has seen it low, so it executes no command and the bit
stays 0. The unknown is the simulator's, and the command logic behind it is
unchanged since release 1.1. The check judges control outputs only, so it
does not fail on it.

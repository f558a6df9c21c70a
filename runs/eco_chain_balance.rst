.. ============================================================================
.. eco_chain_balance.rst : scan chain balance in the ECO stage
.. ============================================================================

Scan chain balance in the ECO stage
===================================

1 Miss
------

ECO A removes the 48 flip-flops of the load/unload port's hold mask, 16 of
them from one chain. In run ``signoff_eco_aa8b7e4`` the project's floorplan
and scan check of the ECO revision's final layout then failed its chain
balance, with the core chains at 945 to 961 flip-flops against the spread of
8 that the check allows an ECO revision. The chains of ECO A's layout were
these, as the check printed them.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
0     1     2     3     4     5     6     7     8     9     10    11    12    13    14
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
960   961   960   961   957   961   946   945   960   951   960   960   960   961   961
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

2 Change
--------

The ECO stage now balances the core chains after it has taken the changed
cones (commit ba2ae02, ``balance_chains`` in ``flow/eco.tcl``). While the
longest and the shortest core chain differ by more than 8 flip-flops, the
shortest chain takes one flip-flop of a chain at least two longer. Of all
such flip-flops within a 5 um grid square of a hop of the shortest chain,
it takes the one whose move adds the least scan wire (Manhattan distance
between cell origins), and enters it in that hop. A flip-flop can leave its
chain, and a hop can take one, only where the scan hop is a direct net with
no buffer. The first and last flip-flop of a chain never move, so no chain
changes its ends. The flip-flops stay in place and only their SI pins change
nets, three nets a move, and the moved hops join the hops that the stage
checks for hold on the extracted layout.

3 Runs
------

Both runs below are ``make eco-gds`` at 10 threads on the base layout of
commit c4a3d0a, followed by ``make eco-signoff``.

At commit ba2ae02 ECO A moved 19 flip-flops and ECO B one. Chains 3, 4, 5,
8, 10 and 11 gave flip-flops, chains 6 and 7 took them, and chain 9 gave two
and took four. Each move shortened the scan wire, by 6.9 to 32.4 um, since
the chains' own hops near their band edges are longer than a hop across the
edge. The chains of the ECO revision held 953 to 961 flip-flops,
the floorplan check passed and the shift simulation passed through all 16
chains. The sign-off ended SIGNOFF OPEN with only mutants open, but hold at
FF fell from +6.0 ps to +2.1 ps, on the donor chain's closing hop from
``u_hazard.g_entry[5].row_q[79]`` to ``u_hazard.g_entry[3].row_q[82]``,
whose receiving flip-flop is clocked 31 ps later. The stage had buffered only
hops under 2 ps.

At commit c483440 the stage buffers every hop that the ECO makes with less
than 7 ps of hold slack, which put a hold buffer on seven hops of ECO A
(2.8 to 6.7 ps). ECO A then added 42 cells, and the flow read hold at
+6.0 ps (ECO A) and +5.4 ps (ECO B).

The sign-off of the ECO revision at commit c483440 (run
``signoff_eco_c483440``, ``make eco-signoff``, 2026-12-26, 15:47 to 16:26
UTC) ended SIGNOFF OPEN with 28 checks passed and only mutants open under its
pending row. ECO A alone passed its frozen (11 of 11) and equivalence (6 of 6)
checks. Every own check passed beside it, the floorplan and scan check of the
final layout among them. The table below gives the figures that changed
against the run before the chain balance.

============================== ======================= =======================
Figure                         ``signoff_eco_aa8b7e4`` ``signoff_eco_c483440``
============================== ======================= =======================
Core chains (flip-flops)       945 to 961              953 to 961
Floorplan and scan check       failed (chain balance)  passed
ECO A cells added              33                      42
Setup slack at SS              +41.1 ps                +41.1 ps
Hold slack at FF               +6.0 ps                 +5.3 ps
Hold slack at SS               +15.7 ps                +15.0 ps
Power at TT, workload          158.6 mW                158.6 mW
============================== ======================= =======================

The worst hold path at FF is now the input ``ls_req_addr[7]`` into
``u_ls_port.request_addr_q[7]``, in both modes, and no scan hop. The base
reads +6.0 ps at FF (run ``signoff_b4e79c5``). The longest chain holds 961
flip-flops as before, so the shift time is unchanged.

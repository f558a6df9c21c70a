.. ============================================================================
.. eco_b_8ef31d7.rst : ECO B on the layout with ECO A
.. ============================================================================

ECO B on the layout with ECO A
==============================

1. Run
------

ECO B of commit 8ef31d7 was taken into the final layout of ECO A
(``runs/eco_a_8ef31d7.rst``) with ``make eco-b`` at 6 threads, by the same
steps as ECO A.

2. Changes
----------

The patch now carries the hazard clear from the register port to the core in
flops of its own, so the run found three new flops and four changed
registers, and removed the row hit flop::

  eco: u_cmd_sync.hazard_flag_q$_DFF_P_ renamed u_cmd_sync.hazard_flag_q$_DFFE_PP_
  eco: u_hazard.hazard_hold_q$_SDFF_PP0_ renamed u_hazard.hazard_hold_q$_DFF_P_
  eco: added u_reg_port.data_q[2]$_DFFE_PP_ on clk_eco_leaf_6, scan ahead of u_reg_port.word_hazard_flag_q$_DFF_P_
  eco: added u_cmd_sync.command_clear_hazard$_DFF_P_ on clk_eco_leaf_5, scan ahead of u_cmd_sync.hazard_flag_q$_DFFE_PP_
  eco: added u_reg_port.held_clear_hazard$_DFFE_PP_ on clk_eco_leaf_6, scan ahead of u_reg_port.word_hazard_flag_q$_DFF_P_
  eco: removed u_hazard.row_hit_q$_DFF_P_, row_select_q\[13\]$_DFF_P_ takes its scan input
  eco: 18 cells removed, 28 added, 12 resized, 0 moved

Synthesis names a register after its kind of enable and reset, and two
changed registers took new names. The flow renames such a flop rather than
adding a second one. The first try matched a net of the new netlist, an OR of
the reset stage and the rarely true command condition, to the reset stage
alone, because the two agreed over every sample, and the equivalence check
failed at ``u_reg_port.held_clear_hazard``. A match by values now also needs
the same start points in both input cones, and the check then passed.

3. Results
----------

The table compares the layout with ECO A and this run, from the flow's
reports on extracted wires at SS (setup) and FF (hold).

===========================  ===========  ===========
Figure                       ECO A        ECO B
===========================  ===========  ===========
Setup WNS                    6.7 ps       13.3 ps
Setup TNS                    0.0 ps       0.0 ps
Hold WNS                     1.7 ps       0.9 ps
Router violations            0            0
Antenna violations           0            0
===========================  ===========  ===========

Setup repair aimed 15 ps past zero and resized 12 cells on ECO A's hold mask
paths, which gained 6.6 ps.

4. Checks
---------

The ECO equivalence job in ``tools/`` proved both final netlists equal to their
synthesized netlists. ``make eco-equivalence-bad`` failed on ECO A's netlist
with the ready flop holding its own state, as it must.

``signoff run signoff/opm_eco.toml --only frozen,equiv,placement,routing``
passed all four checks (frozen 11 of 11, equiv 6 of 6, placement 4 of 4,
routing 6 of 6). Its frozen figures are those of ECO B alone, since the
configuration starts from ECO A's DEF. Sign-off counts the two renamed flops
as removed.

=================  =====
Figure             ECO B
=================  =====
cells_added        28
cells_removed      20
cells_resized      12
cells_moved        3
nets_rerouted      1037
=================  =====

Slack, electrical, DRC, LVS, the goals and the rest of the sign-off were not
run on either revision.

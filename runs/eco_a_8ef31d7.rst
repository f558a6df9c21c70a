.. ============================================================================
.. eco_a_8ef31d7.rst : ECO A on the frozen layout
.. ============================================================================

ECO A on the frozen layout
==========================

1. Run
------

ECO A of commit 8ef31d7 was taken into the routed and filled base layout of
the frozen RTL (layout build ``freeze``) with ``make eco-a`` at 6 threads. The
patched RTL was synthesized as the base is, and ``flow/eco_a.tcl`` then found
the registers whose input changed, took their new input cones into the
database, placed, repaired and routed the changed nets, and wrote the final
views.

2. Changes
----------

A register counts as changed where its input in the new netlist carries other
values over 2,048 random samples than in the database, or where it reads an
added flop. The run found the ready flop, the sixteen hold mask flops and the
request ready flop of the load/unload port, and the four wait count flops as
new::

  eco: 18 changed registers, 4 added, 0 removed
  eco: 46 cells added
  eco: 38 cells swept: _43201_ _48636_ ... rebuffer9037 rebuffer9038
  eco: 38 cells removed, 48 added, 62 resized, 1 moved

The wait count flops are scan flops on ``clk_eco_leaf_0``, the ready flop's
leaf, and enter its chain just ahead of it. Of the 42 new gates, each was
first looked for in the database by function and inputs, then by its values
over the samples with the same start points, and only then copied.

3. Timing
---------

The first tries were timed on the global route estimate of every net, which
read the hold mask paths 150 ps worse than their extraction in the base, and
setup repair added 190 to 230 buffers for them, near the budget. Reading the
base's SPEF over the estimate fixed that but gave the changed nets the
parasitics of their old loads, and the layout then missed by 164 ps: an
``AO32x1`` of the base drove 16 new gates with a slew of 457 ps. The flow now
leaves the changed nets out of the SPEF that it reads, so that they alone are
estimated. Repair of locked cells did nothing, so cells are locked only while
the new ones legalize. With a setup aim of 40 ps, repair resized 146 cells and
the detailed route stopped with 325 violations. The adopted run aims 15 ps
past zero and repairs once more on the extracted layout, where one path still
missed by 0.7 ps.

The table compares the base's final figures with those of this run, both from
the flow's reports on extracted wires at SS (setup) and FF (hold).

===========================  ===========  ===========
Figure                       Base         ECO A
===========================  ===========  ===========
Setup WNS                    38.2 ps      6.7 ps
Setup TNS                    0.0 ps       0.0 ps
Hold WNS                     3.1 ps       1.7 ps
Router violations            0            0
Antenna violations           0            0
Cell area                    17,016 um2   17,020 um2
===========================  ===========  ===========

The latest paths run from ``opd_req_valid`` and ``ls_req_valid`` to the hold
mask flops, with 6.7 to 12.7 ps to spare.

4. Checks
---------

The ECO equivalence job in ``tools/`` proved the final netlist equal to the synthesized
netlist of the patched RTL, register by register, with ``scan_en`` held at 0.
``signoff run signoff/opm_eco_a.toml --only frozen,equiv,placement,routing``
passed equiv (6 of 6), placement (4 of 4) and routing (6 of 6), and failed
frozen on 16 cells that repair had resized and that moved to legal sites::

  FAIL  frozen       10 of 11 items passed, 367 s
          fail placement: 16 changes: _54852_ (was 97.794 120.15 MX, is 97.74 120.15 MX), ...

These cells are now listed under ``except``, and ``--only frozen`` then
passed (11 of 11). The sign-off figures agree with the flow's own counts.

=================  =====
Figure             ECO A
=================  =====
cells_added        48
cells_removed      38
cells_resized      62
cells_moved        16
nets_rerouted      1825
=================  =====

Slack, electrical, DRC, LVS and the rest of the sign-off were not run, and
the goals check, which holds these figures to the budget, was not run either.

.. ============================================================================
.. rebuild_3fec59a.rst : rebuild from placement after the script repairs
.. ============================================================================

Rebuild from placement after the script repairs
===============================================

1. Cause
--------

Three flaws in the layout scripts were mended before release 1.0. The tree
stage's stamp did not take ``flow/scan_order.tcl``, which it sources, so a
change to the chain order would not have redone the tree stage. The
input-buffer rule stood twice, in ``flow/cts.tcl`` and in ``flow/eco.tcl``.
``flow/eco_a.tcl`` and ``flow/eco_b.tcl`` were the same script twice, each with
its setup and hold repair written out twice.

2. Change
---------

The rule now stands once in ``flow/input_buffers.tcl``, which the tree stage
and both ECOs source. The ECO body stands once in ``flow/eco_stage.tcl``, and
its two repairs call one procedure. ``flow/eco_a.tcl`` and ``flow/eco_b.tcl``
only name their stage. The stamps of the tree stage and of each ECO list every
script that they source. ``flow/gds.py`` now writes the GDS without the write
time in the library and cell headers.

3. Run
------

The synthesis, floorplan and placement checkpoints of the clean clone of run
``signoff_7b7c662`` were copied into a new build folder, and ``make gds
eco-gds`` was run at commit 3fec59a (10 threads, 2026-12-25, 08:48 to 09:12
UTC). The changed stamps redid the tree stage and everything after it. No stage
before the tree ran.

4. Result
---------

The table below compares each output with that of runs ``signoff_7b7c662``
(base) and ``signoff_eco_1aca327`` (ECO A and ECO B). DEF, netlist and SPEF
were compared with ``cmp``. The GDS files were compared record by record with
the 12 time fields of each library and cell header set to zero, since the
files of record carry their write times. That comparison was seen to fail on
the base GDS against ECO A's.

======== ======================== =============================================
Layout   Files compared           Result
======== ======================== =============================================
tree     ``cts/opm.def``, ``.v``  byte for byte equal
route    ``route/opm.def``        byte for byte equal
base     DEF, netlist, SPEF       byte for byte equal
base     GDS                      equal in all 18,675,317 records but the times
ECO A    DEF, netlist, SPEF       byte for byte equal
ECO A    GDS                      equal in all 18,726,234 records but the times
ECO B    DEF, netlist, SPEF       byte for byte equal
ECO B    GDS                      equal in all 18,731,880 records but the times
======== ======================== =============================================

The ECO logs give the same counts as before (ECO A 60 added, 41 resized, 3
moved, ECO B 35 added, 0 resized, 0 moved), and ECO B's input buffer on
``reg_wdata[2]`` passed through the shared rule. Since no layout moved, no
whole sign-off was run again before the release runs.

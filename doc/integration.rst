==============================================
Arusha-OPM operand memory: integration notes
==============================================

1 Block
=======

Arusha-OPM is delivered as a flat hard block named ``opm``, one copy per
vector core. Its outline is an L inside a square box of 198.72 um, with the
northeast quarter left free for the twiddle generator. The block places no
cell, wire, pin or power strap in that quarter, so the twiddle generator may
use every layer there.

2 Revisions
===========

Two revisions of the block are handed over. The base revision is built from
the frozen RTL. The ECO revision is the base with ECO A and then ECO B applied
as scripts to its routed database. Macros, pins, power grid and clock tree are
the same in both, so one floorplan of the chip serves either revision.

The base revision is the one for the current stepping. ECO A is planned for the
next stepping, because the owners of the load-store unit have not yet approved
its rule. ECO B is held until the radar customer who requested it approves it.

Neither ECO adds or removes a port. The table below summarizes what they change
at the ports and in the registers, and section 7 of the interface specification
gives the exact behavior.

=== ============================== ===========================================
ECO Port or register               Change
=== ============================== ===========================================
A   ``opd_req_ready``              held at 0 for one cycle in sixteen while a
                                   load/unload request waits, so the load-store
                                   unit is never starved. No operand set is
                                   held back for a waiting request, the base's
                                   load hold included.
A   ``ls_req_ready``               0 while five unloads are outstanding, so a
                                   taken unload never waits for a response
                                   place
B   STATUS bit 6 (HAZARD_FLAG)     sticky, set when the lanes offer a set and
                                   are held, cleared by the CLEAR command. It
                                   reads 0 in the base.
=== ============================== ===========================================

3 Views
=======

Each revision has its own folder of views, which make builds from that
revision's final layout. The layout is read and never rebuilt. The table below
gives the command, the layout and the folder of each revision, with the make
variable that moves each folder.

========= ======================= ================================ =====================================
Revision  Command                 Layout                           Views
========= ======================= ================================ =====================================
base      ``make handoff``        build/opm/finish (``FINAL``)     build/opm/handoff (``HANDOFF``)
ECO       ``make handoff-eco``    build/opm/eco_b (``ECO_FINAL``)  build/opm/handoff_eco (``ECO_HANDOFF``)
========= ======================= ================================ =====================================

Every folder holds the files below. None of them is kept in the repository.

=============== ===============================================================
File            Content
=============== ===============================================================
opm.odb         routed database with fill
opm.gds         layout, with the cells and the macro abstracts
opm.def         placed and routed layout with fill
opm.lef         abstract, pins on their edges, obstructions
opm_SS.lib      timing model at SS, 0.63 V, 100 C
opm_TT.lib      timing model at TT, 0.70 V, 25 C
opm_FF.lib      timing model at FF, 0.77 V, 0 C
opm.v           final netlist with scan, without fill and taps
opm.spef        parasitics of the final layout
opm_func.sdc    functional constraints
opm_shift.sdc   scan shift constraints
opm_model.sdc   functional constraints of the timing models
=============== ===============================================================

The build logs are kept in the folder's ``logs`` subfolder.

3.1 Layout, netlist and parasitics
----------------------------------

The database, GDS, DEF, netlist and parasitics are copies of the final layout.
The database is written in the schema of the flow's router (revision 0.139),
which OpenROAD 26Q2 cannot read. The DEF holds the same layout for other tools.
The parasitics are extracted from the filled layout with the platform's RC
rules.

3.2 Abstract
------------

The abstract obstructs every layer up to M9 over the L outline and leaves the
notch free.

3.3 Constraints
---------------

The project constraints place each port delay at the mean clock arrival of the
port registers by the SDC procedures of the sign-off command, which finds at run time
the register whose clock pin is nearest that mean. An integrator does not have
the procedures, so the handed-over files are written without them. The layout is
loaded with its parasitics at SS, the project file of each mode is read, and
the file is written out again with every port delay given its clock and that
register's clock pin as ``-reference_pin``. The clocks are set as propagated
in the file. The register is chosen at SS, and at the other corners the port
delays follow that register's own latency, which has not been compared with
the mean at those corners. The banner of each file names the script and the
layout that wrote it. The timer's own SDC writer is not used, because it
drops the written reasons of the timing exceptions.

The models' constraints are the functional file without its driving cells.

3.4 Timing models
-----------------

Each timing model is written in a session with only its own corner loaded,
from the models' constraints, so that the fast model does not carry slow
clock-to-output figures and no arc carries the driver's delay. ``scan_en`` is
held at 0, so the models have no arcs from it.

The bank macros have a typical view only. Every model uses it, with the 10%
derate of the constraints. Every arc of a model that starts or ends at a bank
is therefore an estimate, at every corner, and so are the setup and hold
figures of bank paths given for the block.

3.5 Checks
----------

``make handoff-check`` reads every view of the base revision back, and
``make handoff-eco-check`` those of the ECO revision. The abstract, netlist
and parasitics are read in OpenROAD, the timing models in OpenSTA, the GDS in
KLayout, and the database in the flow's router. The check fails where a view
does not read or does not match the netlist's ports. It also fails where the
least or the largest clock-to-output delay of the three models does not rise
from FF to TT to SS, as it would not in a fast model written with the slow
corner loaded. The base's models of release 1.2 give 61.63 to 377.66 ps at
FF, 79.75 to 487.60 ps at TT and 110.82 to 686.12 ps at SS, the largest at
``wb_ready``, and those of the ECO revision 61.68 to 376.12, 79.81 to 485.50
and 110.90 to 683.13 ps (``make handoff handoff-check handoff-eco
handoff-eco-check`` on the layouts of commit c483440).

The constraints of each mode are timed twice on the handed-over database with
its parasitics at SS, once from the project file with the SDC procedures and once from
the handed-over file in a session without them. The check compares the arrival
and required time at every port for every clock edge, each clock's period and
the worst setup and hold slack. It fails on a difference over 1 ps, on a file
that sources another, and on a command that fails or warns. The models'
constraints are read alone in the same way and must equal the functional file
without its driving cells, line for line.

``make handoff-check-bad`` removes a pin from the abstract, cuts the SS model
short, and breaks the functional constraints three ways (they source the
procedures, name a port that does not exist, and move the 350 ps budgets by 2 ps).
It passes only when each check fails for its own reason.

4 Clocks and resets
===================

``clk`` runs at 1.0 GHz and ``reg_clk`` at up to 100 MHz, asynchronous to each
other. In scan shift both clocks run at 100 MHz. Both clock pins and both
reset pins are on the east edge below the notch.

The block's own tree brings ``clk`` to its port registers 293.1 ps after the
pin at SS on average, 217.9 ps at TT and 175.0 ps at FF in the base (the own
clock check beside sign-off run ``signoff_b4e79c5``). The handed-over constraints and the timing models carry that
latency in the port timing. Inside the block every pin of the tree stays
within 60 ps at TT and within the constraint files' clock-path limit of 63 ps
at every corner. The constraints drive ``clk`` and ``reg_clk`` with a
``BUFx4_ASAP7_75t_L``, so the chip's tree should bring its edge to the pins no
slower than that cell would.

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time, each
for at least its minimum length (interface section 6). The butterfly lanes and
the load-store unit must be reset with ``rst_n``, and must drop any write-back
beat or request that they hold across it. The register-port master must be
reset with ``reg_rst_n``.

5 Port timing
=============

Every output comes from a flip-flop and every input goes to a flip-flop
through a short path, so the budgets below are the share of the cycle that
the block leaves to the neighbor's wire and logic. They count from the mean
clock arrival at the block's port registers, which the handed-over constraints
give as the clock pin of the register nearest that mean (section 3.3).

=============================== ========== ========== ==========================
Interface                       Clock      Budget     Edge
=============================== ========== ========== ==========================
opd_*, wb_* (butterfly lanes)   clk        350 ps     west
ls_* (load-store unit)          clk        500 ps     south, west half
reg_* (register port)           reg_clk    4 ns       east, below the notch
scan_*                          both       50%        east, below the notch
=============================== ========== ========== ==========================

The port budgets assume a ``BUFx4_ASAP7_75t_L`` driver and loads of 4 fF on
the butterfly and register ports and 10 fF on the load/unload port.

6 Power
=======

VDD and VSS enter on M9 pins over the block's M8 and M9 mesh. The chip grid
must feed them from straps no further apart than the block's own.

The power figure is the sign-off command's average over the testbench's
sustained workload (run ``test=workload``), at the TT corner (0.70 V, 25 C), on
the final layout with its extracted parasitics. Its activity comes from a
simulation without cell delays, so glitch power is left out. The table below
splits the figure of each revision as the sign-off runs of the layouts of
release 1.2 gave it (runs ``signoff_b4e79c5`` and ``signoff_eco_c483440``).

=========================================== ========== ========== =========
Part                                        Base (mW)  ECO (mW)   Basis
=========================================== ========== ========== =========
Logic cells, clock tree included             20.7       21.0      Liberty
Bank macros, from their Liberty              89.5       89.7      estimate
Bank macros, 3 mW per macro added            48.0       48.0      estimate
Total                                        158.2      158.6     estimate
=========================================== ========== ========== =========

The logic's share is the standard cells' internal, switching and leakage power
from the kit's TT Liberty. It holds 6.0 mW of clock tree (6.0 mW in the ECO
revision), 6.8 mW (6.9 mW) of registers and 7.8 mW (8.0 mW) of combinational
cells. The banks' share has two parts. The first is the
power that the macro's own Liberty gives for the workload's activity, and that
Liberty is a typical-only view, so the same figure stands at every corner. The
second is the 3 mW at full activity that the specification assumes for each
macro, which the sign-off configuration adds to each of the 16 instances
whatever its activity. Both parts are estimates, and so is the total. No power
figure was taken at SS or FF.

The static IR drop of the base is 1.59% on VDD and 1.58% on VSS, and that of
the ECO revision 1.59% and 1.58%, against 3% per rail, from the same instance
powers with ideal supplies at the M9 pins. The worst drop sits at bank 4 in
the base. It rests on the same estimates.

7 Test
======

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and chain
15 by ``reg_clk``, so no chain crosses a clock domain. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The flip-flops have inverting outputs, so a
bit leaves a chain inverted once per flip-flop that it passes. Every clock gate
is transparent while ``scan_en`` is 1.

8 Known limits
==============

Neither revision is signed off. The open item and its figures stand in
``signoff/pending``. Release 1.2 is the current release, and the figures of
this document are those of its layouts (``doc/release_notes.rst``).

The views of release 1.2 were built from both revisions on the layouts of
commit c483440 and read back by ``make handoff-check`` and ``make
handoff-eco-check``, which passed. The constraints of each mode gave the same
arrival and required times as the project constraints at all 6,628 compared
entries, within 0.001 ps. ``make handoff-check-bad`` broke the base views and
constraints, and every broken input failed its check.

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

2 Views
=======

``make handoff`` builds the views below from the filled layout of the finish
stage, which it reads and never rebuilds. None of them is kept in the
repository.

=============================== ===============================================
View                            Content
=============================== ===============================================
build/opm/handoff/opm.gds       layout, with the cells and the macro abstracts
build/opm/handoff/opm.def       placed and routed layout with fill
build/opm/handoff/opm.lef       abstract, pins on their edges, obstructions
build/opm/handoff/opm_SS.lib    timing model at SS, 0.63 V, 100 C
build/opm/handoff/opm_TT.lib    timing model at TT, 0.70 V, 25 C
build/opm/handoff/opm_FF.lib    timing model at FF, 0.77 V, 0 C
build/opm/handoff/opm.v         final netlist with scan, without fill and taps
build/opm/handoff/opm.spef      parasitics of the final layout
build/opm/handoff/opm_func.sdc  functional constraints
build/opm/handoff/opm_shift.sdc scan shift constraints
build/opm/handoff/opm_model.sdc functional constraints of the timing models
=============================== ===============================================

The abstract obstructs every layer up to M9 over the L outline and leaves
the notch free. The parasitics are extracted from the filled layout with the
platform's RC rules.

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without driving cells, so that the fast model
does not carry slow clock-to-output figures and no arc carries the driver's
delay. The bank macros have a typical view only, which every model uses.
``scan_en`` is held at 0, so the models have no arcs from it.

The constraints source the sign-off command's SDC helper, which places the
port delays at the mean clock arrival of the port registers (section 4).

``make handoff-check`` reads every view back and fails where one does not
read or does not match the netlist's ports. The abstract, netlist, parasitics
and both constraint files are read in OpenROAD, the timing models in OpenSTA
and the GDS in KLayout. ``make handoff-check-bad`` removes a pin from the abstract and cuts
the SS model short, and passes only when the check fails on both.

3 Clocks and resets
===================

``clk`` runs at 1.0 GHz and ``reg_clk`` at up to 100 MHz, asynchronous to each
other. In scan shift both clocks run at 100 MHz. Both clock pins and both
reset pins are on the east edge below the notch.

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time, each
for at least its minimum length (interface section 6). The butterfly lanes and
the load-store unit must be reset with ``rst_n``, and must drop any write-back
beat or request that they hold across it. The register-port master must be
reset with ``reg_rst_n``.

4 Port timing
=============

Every output comes from a flip-flop and every input goes to a flip-flop
through a short path, so the budgets below are the share of the cycle that
the block leaves to the neighbor's wire and logic. They count from the mean
clock arrival at the block's port registers.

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

5 Power
=======

VDD and VSS enter on M9 pins over the block's M8 and M9 mesh. The chip grid
must feed them from straps no further apart than the block's own. The block's
power at the SS corner and the IR drop with its own grid are given in the
README with the run that measured them. Each bank macro is counted at 3 mW.

6 Test
======

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and chain
15 by ``reg_clk``, so no chain crosses a clock domain. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The flip-flops have inverting outputs, so a
bit leaves a chain inverted once per flip-flop that it passes. Every clock gate
is transparent while ``scan_en`` is 1.

7 Known limits
==============

The block is not signed off until the README says so. The open items stand in
``signoff/pending`` with their figures.

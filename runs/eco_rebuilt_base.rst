.. ============================================================================
.. eco_rebuilt_base.rst : ECO A and ECO B on the rebuilt base
.. ============================================================================

ECO A and ECO B on the rebuilt base
===================================

1. Run
------

The base was rebuilt from a clean checkout of commit 76060e6 with ``make gds``
(run ``signoff_76060e6``, chains in tree order, 7,860 delay cells). Its final
database was copied to a scratch build folder, and both ECO stages of commit
41d56d3 were run on it at 6 threads, ECO A on the base and ECO B on ECO A's
result, with the patched RTL of commit 69d6c20 (the review's answers). The
figures below come from that run.

2. Findings and fixes
---------------------

The first partial sign-off of the revision with both ECOs (``--only
equiv,rtl,structure,crossings,slack,electrical,placement,routing``) failed one
item::

  FAIL  electrical   12 of 13 items passed, 801 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_wdata[2]

The base leaves ``reg_wdata[2]`` unread, so its tree stage gave it no input
buffer, and ECO B's clear of the hazard flag reads it. The ECO stages now put a
buffer at the pin of every input whose net the ECO changed or gave a new load
and that reaches logic, as the tree stage does for the base. A first form of
that rule, which did not look at what the ECO touched, buffered 1,528 data
inputs whose only load is a delay cell, and was discarded.

The frozen tables' ``except`` lists of the first runs named cells of the
frozen layout. They were written again from the logs of these runs (the swept
cells and the cells of the start in other places), since the cell names follow
the base.

3. Results
----------

The table gives the frozen check's figures and the flow's own slack on
extracted wires.

=====================================  ==============  ==============
Figure                                 ECO A           ECO B
=====================================  ==============  ==============
Cells added (limit 250)                48              29
Cells resized (limit 250)              80              19
Cells moved (limit 725)                17              4
Cells removed                          37              20
Setup WNS at SS, flow (ps)             +12.5           +16.0
Hold WNS at FF, flow (ps)              +6.1            +6.1
Router violations                      0               0
=====================================  ==============  ==============

The frozen checks of both configurations passed on the runs before the input
buffer (``signoff run signoff/opm_eco_a.toml --only frozen`` and
``signoff/opm_eco.toml --only frozen``, 11 of 11 items each). ECO B's figures
above include the buffer, which adds one cell. The partial sign-off of the
revision with both ECOs passed equiv, rtl, structure, crossings, slack
(setup +27.8 ps, hold +6.8 ps at sign-off), placement and routing before the
buffer.

4. Not run
----------

No whole sign-off of the ECO revision has been made: a whole run takes about
35 minutes plus the clock audits and cannot run beside the base's, and a
partial ECO run beside the base's whole run ran the machine out of memory
once, which stopped the base's run. The frozen, electrical and equivalence
checks were not repeated after the input buffer. The ECO testbench (the
patched bench of revision b) was still being written, so bench, coverage,
mutants and gate-level runs of the revision were not made.

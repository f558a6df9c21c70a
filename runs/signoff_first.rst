.. ============================================================================
.. signoff_first.rst : first whole sign-off of the routed layout
.. ============================================================================

First whole sign-off
====================

1. Run
------

The adopted layout of ``backend_25530ae.rst`` was signed off in both modes
with ``signoff run signoff/opm.toml -j 4``, every check and no ``--only``. The
run took 82 minutes, most of it in the timing audits at SS (about 70 minutes
each for func and shift) and in the DRC deck. The RTL, the testbench and the
synthesized netlist were those of the working tree at the time, which had
moved on from the RTL of the layout in the tracker and the load/unload port.

2. Verdict
----------

The verdict was ``SIGNOFF FAIL``, with 19 checks passed and 10 failed. The
main figures are given below.

========================  ==============  =============================
Figure                    Value           Limit
========================  ==============  =============================
Setup slack, SS           +31.7 ps        0
Hold slack, FF            +2.6 ps         0
Hold slack, SS            +13.6 ps        0
Setup slack, shift SS     +819.4 ps       0
Clock insertion, SS       295 ps
Clock skew                36.2 ps
Port register skew        21.6 ps         30 ps from the mean
Clock-pin slew, TT        32.7 ps         60 ps
Static IR drop            1.38% (9.7 mV)  3%
Power, TT                 156.5 mW
Router violations         0               0
DRC markers, new rules    165             0
SLVT share                2.0%            35%
Placed cells              82,277
========================  ==============  =============================

The checks lock, size, placement, design, grid, crossings, lvs, macros,
parasitics, corners, slack, power, ir, routing, exceptions, clocks,
constrained, sdc and goals passed.

3. Failed checks
----------------

The layout's own misses are the DRC rule M6.W.2 and two electrical items:

::

  FAIL  drc   rule/M6.W.2: 165 of 'Max. vertical width of M6 : 640nm' at (35.64, 90.72) ...
  FAIL  electrical  slew/func/SS: 22 pins over; worst g_bank[13].u_bank.write_data_q[36]$_DFF_P_/SE 0.4562 ns (at most 0.32)
  FAIL  electrical  port_buffers: 12 ports meet logic with no buffer or pad between: ls_req_valid, ls_rsp_ready, ...

The M6 markers lie where the grid's M5 straps meet its 1.2 um M8 straps. The
M6 pad of each via stack there is as tall as the M8 strap, which is over the
640 nm that the deck allows. The scan enable's tree was left out of repair,
because case analysis holds the pin at 0 in both modes, so 22 SE pins at bank
13 see 456 ps at SS. Twelve inputs reach logic gates with no buffer at the pin.

The other failures come from the RTL and the testbench, and from the layout
being older than the working tree. Equivalence and the RTL check fail on
``u_hazard.opd_req_ready`` and ``u_hazard.row_hit_q``, because the netlist
that the check reads was synthesized from the changed tracker after the
layout was placed. The netlist simulations stop at edge 1 with ``opd_valid``
and no accepted request. The load/unload and soak runs fail on the RTL, so
coverage is not measured, 24 of 30 mutants are caught (85% needed), 30
register port inputs are unread with no reason given, and the run has no
``--record`` row yet. Each miss is listed in ``signoff/pending``.

4. Fixes after the run
----------------------

The clock tree stage now buffers each input that reaches logic at its pin, and
the repairs after the tree and on the global routes lift the scan enable's
case analysis while they buffer for slew. The layout was rebuilt with both
changes. The M6 width needs a change of the supply grid's M5 to M8 via
stacks (narrower M8 straps or a via array limited to 640 nm), which belongs to
the grid stage.

The rebuilt layout was checked with ``--only electrical,slack`` in a folder of
its own. Slack passed in every mode and corner (+28.9 ps of setup at SS,
+3.3 ps of hold at FF), and every slew item passed. Port buffers still failed
on the two resets:

::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_rst_n, rst_n

Each reset feeds the reset synchronizers of both clocks, two flops, so the tree
stage now also buffers every input that feeds more than one cell. In the
layout built with that change, each reset drives one buffer at its pin, and
the route ended with no violation at +45.5 ps of setup and +2.3 ps of hold.

5. Not run
----------

The last layout has not been through sign-off: the check of its electrical
items stopped at once, because the project then held open items in both
``tb/pending`` and ``signoff/pending``. No whole run was made on a rebuilt
layout, with ``--record`` or from a clean checkout with ``make signoff``.

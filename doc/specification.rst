==============================================
Arusha-OPM operand memory: specification
==============================================

1 Design
========

Arusha-OPM is the FFT operand memory of one vector core of the DSP. It holds
one transform of up to 2,048 complex points in 16 banks and walks the
transform's mixed radix-2, 3, 4 and 5 stages once started. Each cycle of a
stage it reads one operand set of up to 16 points, puts it into lane order for
the butterfly lanes and writes their 16 results back in place. The load-store
unit fills and empties the memory through a 512-bit port, and a register port
on its own 100 MHz clock carries configuration, commands and status. The
block is flat, in ASAP7, with the core clock at 1.0 GHz at the SS corner
(0.63 V, 100 C).

What is seen at the ports is specified in the interface document, which also
gives the bank map and the stage walk. This document gives the structure,
pipeline, clocking, floorplan and budgets. The top module and the sign-off
level are both ``opm``.

2 Units
=======

The block has the following modules, one per file.

========================== =====================================================================
Module                     Function
========================== =====================================================================
opm                        top level, port registers for scan and clock entry
opm_pkg                    sizes, widths and the map's constants
opm_addr_gen               walks the stages and registers the next two sets in bank order
opm_hazard                 tracker of sets in flight, per-bank compare, ``opd_req_ready``
opm_ctrl                   commands, stage sequencing, done, flags, port arbitration
opm_lane_port              operand output register, write-back input register, ``wb_ready``
opm_read_xbar              16x16 crossbar of 64 bits, bank order to lane order, and its register
opm_write_xbar             16x16 crossbar of 64 bits, lane order to bank order
opm_bank                   one bank: row register, write-data register and the macro
opm_ls_port                load/unload request register, beat map, response places
opm_reg_port               registers, command handshake (register side), status capture
opm_cmd_sync               command handshake and status synchronizer, core side
opm_sync                   two-stage synchronizer wrapper
opm_reset_sync             three-stage reset synchronizer wrapper
opm_clock_gate             clock gate wrapper around ICGx1_ASAP7_75t_L
fakeregfile_128x64 (model) behavioral model of the bank macro for simulation
========================== =====================================================================

``BANKS`` in ``opm_pkg`` is the bank count. The crossbars, tracker and port
mapping follow it. Only 16 is implemented, because the first synthesis came
out near the 52,000-cell estimate (section 11) and the map of section 3 of
the interface document is written for 16 banks.

3 Pipeline
==========

3.1 Read path
-------------

Edges are counted from the edge t that accepts a request (``opd_req_valid``
and ``opd_req_ready`` both 1). The read latency L is 5.

===== ============================= =============================================
Edge  Register rank                 Content
===== ============================= =============================================
t−1   next-set register (addr gen)  set in bank order: per bank row, lane, valid
t     issue register (hazard)       the accepted set enters the tracker, rows
                                    leave toward the banks
t+1   row register beside each bank ``raddr``, ``ren``
t+2   macro (``rclk``)              read data valid 218 ps after the edge
t+3   crossbar register (hub)       read crossbar output in lane order
t+4   operand output register       ``opd_*`` outputs, west edge
t+5   lanes sample ``opd_valid``
===== ============================= =============================================

The lane-order select of the read crossbar (the bank of each lane) and the
sideband travel beside the rows, so the crossbar select is registered when
the data arrives at t+3. Unloads use the same path, with lanes 0 to 7 of the
crossbar register going to the response places instead of the output
register.

3.2 Write path
--------------

The write-back beat of a set is taken at edge w. The write crossbar selects,
for each bank, the lane that the set's entry gives.

===== ============================= =============================================
Edge  Register rank                 Content
===== ============================= =============================================
w     write-back input register     ``wb_data`` in lane order, west edge
w+1   write-data register per bank  ``wdata``, ``waddr``, ``wen``
w+2   macro (``wclk``)              the row is written, the entry is released
===== ============================= =============================================

A load takes the write crossbar's lanes 0 to 7 in a cycle in which the
write-back input register holds no beat. Its data goes from the load/unload
request register through the write crossbar into the write-data registers and
is written one edge later.

3.3 Round trip and tracker depth
--------------------------------

A set accepted at t is sampled by the lanes at t+5. The lanes return its beat
within 8 cycles, so the beat is taken at t+13 at the latest and written at
t+15 = t + L + 8 + 2, where the entry is released. The ready flop's input at
edge E allows an acceptance at E+1. After E the sets accepted at E−14 to E
are in flight, because the set of E−15 is released at E, and the set accepted
at E+1 makes 16 entries. The tracker holds DEPTH = 18 sets, which leaves two
entries of margin, so a round trip of up to 10 cycles still costs no stall.

A 2,048-point radix-4 stage is 128 sets. With no stall its first request is
accepted at t0, its last at t0+127, and the last ``opd_valid`` is sampled at
t0+132, so the stage figure is 133 cycles against the limit of 135, while no
load holds back a set (interface section 4.2). In
revisions a and b it holds while every load/unload request issues by the
fifteenth edge after its take, and a stage takes up to 142 cycles while
requests keep waiting,
because the port turn drops one cycle in sixteen (interface section 7.2). The stage
orders of the interface document leave no stall at any boundary between
radix-4 stages while the round trip stays within 10 cycles. At L = 7 the
figure would be 135 with no stall left, so the latency is fixed at 5.

4 Address generator
===================

The generator walks the stages of the configured size as the interface
document's tables give. It produces one set per cycle when advanced and holds
two sets: the next set (offered to the tracker) and the set after it, both in
bank order. Each is formed in three pipeline steps that run ahead of use:

1. Digit step. For each of the 16 lanes the digits of the lane's point are
   formed from the group counter, the slot and the element, or taken from the
   radix-3 grouping of 1,536 points.
2. Map step. The bank and row of each lane are computed by the map (16 copies
   of the map logic, selected by size), and the natural index of each slot's
   element 0 is formed for ``opd_bfly``.
3. Transpose. For each bank the lane that lands in it is found by comparing
   the 16 lane banks with the bank number (one-hot), and the row is selected
   with the same one-hot. The result per bank is row (7 bits), lane (4 bits)
   and valid.

The 1,536-point radix-3 stage keeps 16 member counters of 5 bits and the set
counter, as the interface document describes. A stage ends after its last
set, and the next stage starts with group 0. The generator signals the last
set of the transform.

5 Hazard tracker
================

The tracker is a FIFO of DEPTH = 18 entries in acceptance order. An entry
holds, for each bank, the row, the lane and a valid bit (16 x 12 bits). The
valid bits give the lanes that carry points. The entry at the head gives the write crossbar's select
when the set's write-back beat arrives, and it is released at the write edge.

``opd_req_ready`` comes from a flip-flop. Its input is computed at each edge
for the set that will be offered in the next cycle. That is the set after
next if the edge accepts a set, and the next set if it does not. The compare
is per bank, 16 banks by 18 entries of 7 row bits. It is made one cycle
ahead, for the set that enters the after register, and each entry keeps a
registered match bit for the next set and one for the set after it. The
load/unload request's bank mask and row compare are registered too. The ready
flop's input is therefore an OR of registered bits with the few late terms
(``opd_req_valid``, a request taken at the edge) in its last gates. It is
budgeted at 700 ps at SS, which leaves room for the gate that ECO A adds. The input is 0 if:

- the set hits a row of an entry that is not released at this edge, or the
  set accepted at this edge (stage boundary);
- the tracker would hold 18 entries after this edge;
- the set hits a row of a pending load (section 6);
- the walk has no further set, no transform runs, or the core is in reset.

A registered hazard-hold flop beside the ready flop records in each cycle
whether the tracker held a request that the lanes made (``opd_req_valid`` = 1
and ready 0 because of a row hit). It feeds nothing in the base revision and
is kept by a keep attribute for ECO B.

A write-back beat is matched to the oldest set whose beat has not yet
arrived. A counter of such sets detects a beat with none and raises
WB_ERROR.

6 Load/unload port
==================

The request register at the south edge takes one request when
``ls_req_ready`` is 1 and holds it until it is issued. ``ls_req_ready`` is the
output of a flip-flop whose input is 1 when the register will be empty after
the edge and the core is out of reset. The beat map of a taken request is
registered one cycle after it is taken and its row compare one cycle after
that, so it is issued three edges after acceptance at the earliest and the
port takes at most one request every four cycles. In the cycle after a load
is taken, before its map is registered, the tracker holds every set that
reads the load's row number in any bank. From the next cycle it holds only
the load's exact banks. This makes the ordering against operand sets exact
(interface section 4.2).

The beat map gives, for points 8a to 8a+7, the bank and the row. The 8 banks
are distinct and the row is the same for the 8 points in every size. An
unload is issued at an edge at which no operand set is accepted, none of its
8 rows is in flight, and a response place is free. It then takes the read
path (section 3.1) and its data is written into a response place at t+4.
There are five places, a response register that drives ``ls_rsp_valid`` and
``ls_rsp_data`` and a ring of four places behind it, so ``ls_rsp_ready`` only
enables clock gates. A place is reserved when the unload is issued.

A load is issued at an edge at which the write-back input register holds no
beat, none of its rows is in flight, and no operand or unload read of its row
in one of its banks reaches the macro at the next edge. The in-flight rule
already covers that read, because a set accepted at the edge before is in
flight. It is then in the write-data registers at
that edge and written at the next. While a load is eligible and not yet
written, the tracker holds back every set that reads one of its rows.

Requests are served strictly in order, so a load never overtakes an earlier
unload of its beat and an unload never returns data older than an earlier
load.

7 Register port and crossings
=============================

7.1 Register side
-----------------

``opm_reg_port`` registers each request, decodes the address and answers
reads and non-command writes at the second edge. A COMMAND write starts the
command handshake and is answered when the handshake completes, or when a
core reset discards it.

7.2 Command handshake
---------------------

The command (START, CLEAR) and the configuration (SIZE) cross from
``reg_clk`` to ``clk`` by a four-phase request/acknowledge handshake. The
register side raises its request with the command and SIZE in holding
flip-flops that do not change while the request is up. The core sees the
request through a two-stage synchronizer and presents the command to the
control unit from flip-flops for one cycle. It toggles its command sequence
bit and raises its acknowledge at the edge where the control unit takes the
command, so a status word never pairs the new sequence bit with the old
flags. The register side
sees the acknowledge through a two-stage synchronizer, lowers its request,
answers the register write, and waits for the acknowledge to fall before the
next command. After either reset the core takes no command until it has seen
the request low, so a request that was already up before the reset is never
executed twice. The core's end of the handshake takes the register-port reset
through three ``clk`` stages, long before the register side's three
``reg_clk`` stages clear the holding flip-flops, so the core never samples a
command that the reset is clearing.

7.3 Status synchronizer
-----------------------

A status word goes from ``clk`` to ``reg_clk`` by a second four-phase
handshake. The core samples the word into a holding register and raises its
request. The holding register is loaded only as the request rises, and never
while the handshake is in reset. No reset clears it, because the register
side can still capture the word on its synchronized copy of a request that a
reset has just dropped. The next word is loaded only after the reset ends,
at least the minimum reset length (interface section 6.1) after the drop,
which is longer than the synchronizer's two ``reg_clk`` edges. The register side captures the word when its synchronized copy of
the request is high, raises its acknowledge and waits for the request to fall.
One round takes about 6 ``reg_clk`` cycles. The word carries BUSY, DONE,
WB_ERROR, CMD_ERROR, STARTED, STAGE, the command sequence bit and the
reserved HAZARD_FLAG bit. The holding and capture flip-flops of the reserved
bit are kept with a tied input so that ECO B can re-drive them.

The register side compares the word's sequence bit with the sequence of its
last executed command. Until a word with the matching bit arrives, and after
``reg_rst_n`` until the first word, STATUS.STALE is 1. Both resets clear the
core's sequence bit. The register side clears its expected bit, and sets
STALE, while it sees either reset in its own domain.

7.4 Crossings
-------------

The crossings are listed below. No other signal crosses between the clocks.

======================== =========== =========== =================================
Signal                   From        To          Scheme
======================== =========== =========== =================================
command request          reg_clk     clk         two-stage synchronizer
command, SIZE            reg_clk     clk         held while the request is up
command acknowledge      clk         reg_clk     two-stage synchronizer
status request           clk         reg_clk     two-stage synchronizer
status word              clk         reg_clk     loaded as the request rises, never reset
status acknowledge       reg_clk     clk         two-stage synchronizer
rst_n                    pin         both        three-stage reset synchronizer
reg_rst_n                pin         both        three-stage reset synchronizer
======================== =========== =========== =================================

7.5 Resets
----------

No ASAP7 scan flip-flop has an asynchronous reset, so each reset is sampled by
a three-stage synchronizer in each domain and acts as a synchronous reset.
The first stage drives only the second. The ready flip-flops are cleared from
the second stage, one cycle ahead of the rest of the logic, which is reset
from the third. Their input also requires the third stage to be released, so
ready never rises while the logic behind it is in reset. Every clock gate is
held open while its domain is in reset, so gated flip-flops are cleared too.

The minimum lengths of the interface document follow from the slowest clock
that each reset must reach. ``rst_n`` must be sampled low by ``reg_clk`` so
that the register side discards a pending command, which a low of two
``reg_clk`` periods guarantees despite a metastable first sample. With one
period of margin that is 3 ``reg_clk`` cycles. In ``clk`` the same low covers
the 32 cycles that clear the tracker's 18 entries and the 15-edge write path
of the last set. ``reg_rst_n`` needs 3 ``reg_clk`` cycles by the same
argument, which is 30 ``clk`` cycles, far above the 4 that the core side
needs.

8 Clocking and test
===================

8.1 Clocks and modes
--------------------

Two clocks are defined, ``clk`` (1.0 ns) and ``reg_clk`` (10 ns), asynchronous
to each other. The modes are ``func`` and ``shift``. In ``shift`` both clocks
run at 10 ns, ``scan_en`` is 1 by case analysis, and every port budget is 50%
of the period. The bank macros' ``rclk`` and ``wclk`` take ``clk`` and hang on
the register tree. Each bank has a BUFx16f of its own beside its pins, fed
from the net that feeds the copy of the bank's write gate nearest those pins,
so that the bank is clocked at about the depth of the registers that drive its
inputs and the 50 ps hold of its inputs costs fewer delay cells. The two pins
load 50 fF, on which a BUFx6f gave 74 ps at TT and a BUFx12f 62 to 66 ps at
SS.

The tree is built after detailed placement with LVT buffers and a BUFx12f
root. Skew is bounded to 30 ps, the slew aim at register pins is 55 ps at SS,
and no way between two cells of the tree is longer than 60 um. The port
registers then stay within 9.3 ps of their mean at SS, against sign-off's
30 ps. With the 5% late derate, the flops' clock pins see the edge 317.5 to
344.3 ps after the ``clk`` port at SS (``make tree-figures`` on the final
layout of release 1.1). Common path pessimism removal gives back the derates
of the shared part of two flops' clock paths, about a tenth of the shared
latency at SS.

Both constraint files set a clock-path transition limit of 63 ps, which
sign-off's electrical check applies at every corner. The limit is 60 ps times
1.06, the least ratio of SS to TT slew seen over the tree's pins at the tree
stage, on nets whose wire sets the edge, since one set of RC rules serves every
corner. The ratio is not a bound, because a pin whose edge the wire sets almost
alone has a ratio near 1. The project's slew check (``make check-slew``, part
of ``make signoff``) therefore reads every pin of the tree (buffers, gates and
clock pins) at SS, TT and FF in both modes, and fails where a pin is over 63 ps
at any corner or over 60 ps at TT. Three rules keep the tree within both. The
clock gates are split by region (section 8.2), so no gate's net crosses the
die. The tree builder keeps every way between two tree cells within 60 um. The
driver of each tree net that runs over 55 um to a load, or that feeds a bank's
clock buffer, takes the strongest cell of its kind (BUFx16f, ICGx8DC). Buffers
on the long wires after the tree were tried and set aside, since they delayed
the branches that they cut past the port skew limit (run ``clock_slew``). In
release 1.1 the worst tree pin was 53.9 ps at SS and 42.2 ps at TT (run
``clock_gate_split``). In release 1.2 it is 52.5 ps at SS and 40.3 ps at TT
in the base, and 52.5 ps and 40.2 ps in the ECO revision (the own slew check
beside runs ``signoff_b4e79c5`` and ``signoff_eco_c483440``).

8.2 Clock gating
----------------

Clock gates are instantiated in the RTL behind ``opm_clock_gate``. There is
at least one per 64-bit lane register (operand output, write-back input,
crossbar register) and per bank register group (row register, write-data
register), one per tracker entry and one per response place. A gate is
enabled when its register loads, when the domain is in reset, or when
``scan_en`` is 1 (the cell's SE pin).

Many gates serve registers that stand far apart. A tracker entry holds a row,
a lane and a valid bit for every bank, and its 192 registers stand beside the
banks of both bank quadrants, and a bank's write-data register runs from the
hub to the bank. The layout therefore gives a gate one copy for each region of
its registers, once global placement has put them (``flow/clock_gates.tcl``).
A region is a square of a quarter of the box side, 49.68 um, twelve in the L.
Each region that holds at least 8 of a gate's registers gets a copy with the
gate's clock, enable and test enable, placed at the centre of those registers.
A smaller group joins the nearest copy within one region side, or makes a copy
of its own where none is that near, and the group nearest the original gate
keeps it. The 120 gates of the netlist become 340, and 85 of them are split. A
tracker entry's gate stands in five to seven places, and a bank's write gate
in two to six.

8.3 Scan
--------

Every flip-flop is a scan flip-flop (``SDFHx*``, which has only QN, so chains
invert). There are 16 chains, 15 on ``clk`` and one on ``reg_clk``, so no
chain crosses a domain, and no chain ends on a synchronizer's first stage.
The flip-flops are swapped after the floorplan and stitched by location after
a first global placement. Once the clock tree stands, the chains are stitched
again in the tree's order: flops are taken in tiles of 21.6 um, leaf by leaf
within a tile, so that most chain neighbours share a leaf and their scan path
needs no delay cell. Each chain ends on a flop that the synchronized reset
clears, so that ``scan_out`` is known after reset in functional mode.
``scan_in`` and ``scan_out`` stand in the RTL, with ``scan_out`` tied low until
the chains are stitched.

9 Floorplan
===========

9.1 Outline
-----------

The outline is an L: a square bounding box with its northeast quarter removed
for the twiddle generator. The notch holds no cell, wire, pin or strap of this
block, which the flow enforces with placement and routing blockages on every
metal. Utilization is (standard-cell area + macro area) / (area of the L) and
starts at 46%. The first synthesis (run ``synthesis_a20071f``) gave about
9,100 um2 of cells, against the 6,400 um2 of the first estimate, and the 16
macros take 16 x 8.36 x 33.6 = 4,494 um2. The L therefore needs
(9,100 + 4,494) / 0.46 = 29,550 um2, three quarters of a square of 198.5 um.
The box grows in steps of 4.32 um (90 M5 tracks), so that the banks' pin
edges keep one phase against the M5 tracks, which the router needs to reach
them. The box is therefore 198.72 um by 198.72 um (46 steps) and the L is
29,617 um2, or 39,490 um2 of die box. For the frozen RTL (8,996 um2 of cells)
the floorplan starts at 45.55% (run ``freeze_b1c42e4``).

The outline is part of the block's contract with integration from RTL freeze
on, so the floorplan takes the 198.72 um box as a constant and no longer sizes
it from the synthesized area. It reports the utilization of the fixed L and
stops with an error when a netlist would need more than 50% of it.

9.2 Regions
-----------

The regions follow the data flow as the table gives.

==================== ======================================================
Region               Contents
==================== ======================================================
West band (16.2 um)  operand output and write-back input registers, pins on
                     M4 and M6, lane by lane
Hub (southwest)      both crossbars, the crossbar register and the read
                     select register, fenced
South band (27 um)   load/unload request register and response places, pins
                     on M5 and M7 in the west half
Northwest quadrant   banks 0 to 7 in facing pairs (FN and N) with 10.8 um pin
                     channels, and beside the west band the address
                     generator, tracker, ready flop and control
Southeast quadrant   banks 8 to 15 in facing pairs
East band (16.2 um)  register port, synchronizers, clock and reset entry,
                     scan pins, all below the notch
==================== ======================================================

Macros stand in N or FN, at least 5 um from the notch and the die edge. Their
pins are on their left edge on M4, so each pair faces a shared channel that
leaves room for the hold buffers of their 50 ps hold. No region is placed
above 60% density, which the floorplan check holds. Hold repair puts most of
its delay cells on the west band's port paths, and a delay cell may stand
anywhere on its path, so after each hold repair the flow moves the band's
delay cells north of the hub just east of it while the band is over 56%.

9.3 Pins
--------

The pins per edge and the share of the edge's tracks that they take are given
below, for M4 and M5 at 48 nm and M6 and M7 at 64 nm.

================================== ====== ============== ==========
Edge and layers                    Pins   Tracks         Share
================================== ====== ============== ==========
West, M4 and M6 (198.7 um)         2,163  7,245          30%
South west half, M5 and M7 (99 um) 1,037  3,610          29%
East below the notch, M4 and M6    110    3,620          3%
================================== ====== ============== ==========

10 Budgets
==========

10.1 Timing
-----------

Setup is checked at SS with 5% derates on cells and nets, 10% on the bank
macros (typical view only) and 30 ps of uncertainty. Hold is checked at FF
and SS with 8 ps. Port delays count from the mean clock arrival at the port
registers. The budgets are 350 ps on the butterfly buses, 500 ps on the
load/unload port and 4 ns on the register port, with ``BUFx4_ASAP7_75t_L``
drivers and loads of 4 fF (10 fF on the load/unload port).

The read path is the tightest data path through a macro. At SS the macro's
read data comes 218 ps x 1.1 = 240 ps after ``rclk``, and the crossbar
register in the hub must capture it through about 60 um of wire and a 16-input
AND-OR, which leaves about 600 ps for wire and logic after setup and
uncertainty. The ready flop's input path is budgeted at 700 ps so that ECO A's
gate fits. In the placement of run ``placement_25530ae`` it arrived at
759 ps. After the tracker's compare was moved one cycle ahead (run
``placement_93d7298``) it arrived at 348 ps from the set registers, 578 ps
from ``opd_req_valid`` (350 ps of it outside the block) and 791 ps from the
load/unload port's bank mask, which was then registered as well.

10.2 Power and drop
-------------------

Each macro is taken at 3 mW at full activity. The grid runs from the cells'
M1 and M2 rails to an M8 and M9 mesh fed from the block's M9 pins, and a macro
grid reaches the banks' M4 rails. Static IR drop must stay within 3% per rail
at the typical corner.

10.3 Flat timing
----------------

The block is flat, with no hardened partition, so timing across a hierarchy
does not apply.

11 Size
=======

The first synthesis (run ``synthesis_a20071f``) counted 60,490 cells, 13,772
of them registers, against the estimate of 52,000 and the ceiling of 104,000.
By unit, the tracker holds 12,087 cells, the banks with their row and
write-data registers 11,089, the write crossbar about 7,950, the read crossbar
8,464, the load/unload port 7,459, the address generator 6,662 and the lane
port 2,789. The crossbars and their pipeline flops are therefore about a third
of the cells and not the two thirds of the estimate.

``BANKS`` stays at 16. Twelve banks would come nearer to 52,000 cells, but a
2,048-point radix-4 stage would then take 171 sets and its figure would be
176 cycles against the limit of 135, and the 7-bit row would cover only 128 of
192 rows. The limit on the stage figure rules 12 banks out.

12 RTL freeze
=============

The RTL was frozen at commit b1c42e4. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. The one change since is that no reset clears the status holding
register any more (commits f1519d1 and c4a3d0a, section 7.3), after a
simulation showed a STATUS read of a word that the core had never sampled.
The own check ``make check-handshake-reset`` holds that case. The RTL passes
every run of the testbench (sign-off's bench check, 16 of 16 items), with the
stage figure at 133 cycles and the read latency at 5.

13 ECO revisions
================

The ECO revisions are patches to the RTL (``eco/eco_a.patch``, then
``eco/eco_b.patch``), synthesized like the base and applied as layout stages
on its routed database, each within the budgets of 250 added or resized
cells and 1% of the cells moved. Interface section 7 gives what they change
at the ports.

A removed flip-flop leaves its chain, whose neighbours join by a direct scan
hop, and a new flip-flop enters the chain of its anchor just ahead of it. While
the core chains then differ by more than 8 flip-flops, the stage moves one
flip-flop from a longer chain to the shortest, the one whose move adds the
least scan wire, between two neighbours on the die. The flip-flops stay in
place and only their SI pins change nets. A new scan hop with less than 7 ps
of hold slack on the extracted layout gets a hold buffer at its SI pin, so
that no such hop sets the revision's hold slack. The ECO revision's worst hold
path at FF is an input path at +5.3 ps, against +6.0 ps in the base. ECO A
moves 19 flip-flops and ECO B one, and the core chains hold 953 to 961
flip-flops (run ``signoff_eco_c483440``).

ECO A adds a wait count of four flip-flops beside the ready flop. It counts
the edges while a load/unload request waits and clears when the request
issues, so its all-ones state drops ready in the cycle after every edge
T + 16k. The drop comes from the count's flops and enters the ready flop's
input with the reset terms, so the late terms still pass only the last
gate. The base's request hold goes: the load/unload port's hold mask
register, the tracker's registered request-row compares for the next set
and the set after it, and their gates. ``ls_req_ready`` also takes a place
term from the port's existing count of reserved response places and the
kind of the waiting request, so that a taken unload always has a place.

ECO B carries COMMAND bit 2 (CLEAR_HAZARD) with the command, in one more
holding flip-flop on each side of the command handshake. The hazard-hold
flip-flop of section 5 becomes the sticky HAZARD_FLAG. It is set at every
edge at which the lanes offer a set of a running transform and ready is 0,
and cleared by an executed CLEAR or CLEAR_HAZARD unless that edge is itself
a hold. The status word's reserved bit carries it, and the row-hit flip-flop
that fed it goes.

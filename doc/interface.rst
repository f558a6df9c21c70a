==========================================
Arusha-OPM operand memory: interface
==========================================

1 Overview
==========

Arusha-OPM is the operand memory of one vector core. It holds one transform
of up to 2,048 complex points of 64 bits (32-bit I in bits 31:0, 32-bit Q in
bits 63:32) and walks the radix-2, 3, 4 and 5 stages of that transform once
started. Every cycle of a stage it hands one operand set of up to 16 points to
the butterfly lanes and takes one write-back beat of 16 results from them.
The load-store unit fills and empties the memory through a 512-bit port, and a
register port on its own clock carries configuration, commands and status.

This document specifies what is seen at the ports and in the registers. It is
the reference for the testbench and the reference model. The structure behind
it is described in the specification.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. Bit 0 is the least significant bit of every
vector. Lane l of a 1,024-bit bus occupies bits 64l+63 to 64l.

============== ===== ====== ========= =================================================
Port           Dir   Width  Clock     Function
============== ===== ====== ========= =================================================
clk            in    1      .         core clock, 1.0 GHz
reg_clk        in    1      .         register-port clock, 100 MHz, asynchronous to clk
rst_n          in    1      async     core reset, active low
reg_rst_n      in    1      async     register-port reset, active low
opd_req_valid  in    1      clk       lanes request an operand set
opd_req_ready  out   1      clk       block accepts the request
opd_valid      out   1      clk       operand set valid, 5 cycles after acceptance
opd_data       out   1024   clk       operands in lane order
opd_lanes      out   16     clk       lanes that carry a point
opd_stage      out   4      clk       stage number of the set, from 0
opd_radix      out   3      clk       radix of the stage (2, 3, 4 or 5)
opd_bfly       out   88     clk       natural index of element 0 of each butterfly
wb_valid       in    1      clk       write-back beat valid
wb_data        in    1024   clk       results in lane order
wb_ready       out   1      clk       block takes the beat
ls_req_valid   in    1      clk       load/unload request valid
ls_req_write   in    1      clk       1 for a load, 0 for an unload
ls_req_addr    in    8      clk       beat address (points 8a to 8a+7)
ls_req_data    in    512    clk       load data, point 8a+e in bits 64e+63 to 64e
ls_req_ready   out   1      clk       block accepts the request
ls_rsp_valid   out   1      clk       unload response valid
ls_rsp_data    out   512    clk       unload data, same layout as ls_req_data
ls_rsp_ready   in    1      clk       load-store unit takes the response
reg_req        in    1      reg_clk   register access request
reg_write      in    1      reg_clk   1 for a write
reg_addr       in    6      reg_clk   register word address
reg_wdata      in    32     reg_clk   write data
reg_ack        out   1      reg_clk   access complete, one cycle
reg_rdata      out   32     reg_clk   read data, valid with reg_ack
scan_en        in    1      .         scan shift enable, 0 in functional use
scan_in        in    16     .         scan chain inputs
scan_out       out   16     .         scan chain outputs
============== ===== ====== ========= =================================================

All outputs come straight from flip-flops, except ``scan_out``. It is 0 in
the RTL, and in the netlist each bit is the last flip-flop of its chain, so its
value in functional use is not specified. The ready outputs (``opd_req_ready``,
``wb_ready``, ``ls_req_ready``) are 0 while the core is in reset, and
``reg_ack`` is 0 while the register side is in reset.

2.2 Handshakes
--------------

A valid/ready transfer takes place at a rising edge of ``clk`` where valid and
ready are both 1. The sender must hold valid and its data stable until the
transfer takes place and must not wait for ready before raising valid. The
block never waits for valid before raising ready.

The operand interface has no ready on the data side. A request accepted at
edge t is answered by ``opd_valid`` = 1 in the cycle that the lanes sample at
edge t+5, with ``opd_data`` and the sideband valid in that cycle only. The
lanes request only when they can take the answer.

The register port uses a request/acknowledge handshake on ``reg_clk``. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until it samples ``reg_ack`` = 1. The
block raises ``reg_ack`` for exactly one cycle per request, with ``reg_rdata``
valid in that cycle for a read (0 for a write). ``reg_rdata`` is 0 in every
other cycle, with one exception at a register-port reset (section 6.3). At
the edge where the requester samples ``reg_ack`` = 1 the block ignores ``reg_req``. The requester
then lowers ``reg_req`` or keeps it high with the fields of its next request,
which the block samples from the following edge on. A read, or a write to any
register but COMMAND, is acknowledged within 3 ``reg_clk`` cycles of
``reg_req`` being first sampled. A COMMAND write is acknowledged within 12
``reg_clk`` cycles, counted over the ``reg_clk`` cycles in which
STATUS.CORE_RESET reads 0.

3 Transform walk
================

3.1 Sizes and digits
--------------------

A transform is selected by CONFIG.SIZE. A point's natural index n is split
into mixed-radix digits, least significant first, as the table below gives
for each size. Index n is n = p + 2^q·m, where p holds the power-of-two
digits (q bits) and m the odd-radix digits.

====== ==== ===================================== ============= =============
SIZE   N    radices of d0, d1, ...                q             m
====== ==== ===================================== ============= =============
0      2048 4, 4, 4, 4, 4, 2                      11            0
1      1536 4, 4, 4, 4, 2, 3                      9             d5 (0 to 2)
2      1200 4, 4, 3, 5, 5                         4             d2 + 3·d3 + 15·d4
====== ==== ===================================== ============= =============

For 2,048 and 1,536 points the radix-4 digits are bit pairs of p (d0 = p[1:0]
up to d4 = p[9:8]) and the radix-2 digit is the top bit of p. For 1,200
points d0 = p[1:0] and d1 = p[3:2]. SIZE = 3 is reserved.

3.2 Bank and row of a point
---------------------------

Each point lives in one bank (0 to 15) and one row (0 to 127). The bank comes
from the power-of-two field P(p), a 4-bit value written as a pair (X, Y) of
GF(4) elements with bank bits 1:0 = X and 3:2 = Y. GF(4) uses the elements 0,
1, ω = 2 and ω² = 3 with ω² = ω + 1. Each radix-4 digit d_i adds
(a_i·d_i, b_i·d_i) to the pair, by XOR, with the coefficients below, and a
radix-2 digit of value 1 flips bank bit 0.

===== ======= =========
Digit (a, b)  Note
===== ======= =========
d0    (1, 0)  X gets d0
d1    (0, 1)  Y gets d1
d2    (1, 1)
d3    (1, ω)
d4    (1, ω²) 2,048 only
===== ======= =========

Any two radix-4 digits have independent coefficient pairs, so a set that runs
two radix-4 digits over all 16 values lands in 16 banks. The bank and row of
point n are then:

====== ============================================== ==========================
N      bank                                           row
====== ============================================== ==========================
2048   P(p)                                           p[10:4]
1536   (P(p) + m) mod 16                              p[8:4] + 32·m
1200   P(p) XOR F(m), F = (5·d2 + 3·d3 + 3·d4) mod 15 m
====== ============================================== ==========================

For 1,536 points the odd digit is added modulo 16 and not XORed, because no
XOR map can place five radix-3 butterflies in 15 distinct banks. A butterfly
with field value c occupies banks c, c+1 and c+2 (mod 16), and five of them
with field values b, b+3, b+6, b+9 and b+12 fill 15 banks. Every point of
every supported size has its own bank and row, and the rows stay below 128.

3.3 Stages
----------

The stages run from the most significant digit down to d0. A stage on digit k
with radix r applies butterflies of r points that differ only in d_k. Element
e of a butterfly is its point with d_k = e. A set holds several butterflies in
slots, and lane s·r + e carries element e of slot s. Lanes beyond the set's
last slot carry no point (``opd_lanes`` bit 0).

Each stage enumerates its sets by a group counter. The counter's digits are
the digits not used inside the set, in the order that the tables below give,
most significant first, and the counter counts up from 0. The set of group g
is formed from the group digits and its slot digit.

For 2,048 points (6 stages, 128 sets each):

===== ======== ===== ================ ==================== ================
Stage Digit k  Radix Slot             Group digits (MSB..) Sets
===== ======== ===== ================ ==================== ================
0     d5       2     p[3:1] (8 slots) d4, d3, d2, p[0]     128
1     d4       4     d0               d3, d2, d1, d5       128
2     d3       4     d4               d2, d1, d0, d5       128
3     d2       4     d3               d1, d0, d5, d4       128
4     d1       4     d2               d0, d5, d4, d3       128
5     d0       4     d1               d5, d4, d3, d2       128
===== ======== ===== ================ ==================== ================

For 1,536 points (6 stages):

===== ======== ===== ================ ==================== ================
Stage Digit k  Radix Slot             Group digits (MSB..) Sets
===== ======== ===== ================ ==================== ================
0     d5       3     table (5 slots)  see below            103
1     d4       2     p[3:1] (8 slots) d3, d2, p[0], d5     96
2     d3       4     d0               d2, d1, d5, d4       96
3     d2       4     d3               d1, d0, d5, d4       96
4     d1       4     d2               d0, d5, d4, d3       96
5     d0       4     d1               d5, d4, d3, d2       96
===== ======== ===== ================ ==================== ================

For 1,200 points (5 stages):

===== ======== ===== ================ ==================== ================
Stage Digit k  Radix Slot             Group digits (MSB..) Sets
===== ======== ===== ================ ==================== ================
0     d4       5     d2 (3 slots)     d0, d1, d3           80
1     d3       5     d2 (3 slots)     d0, d1, d4           80
2     d2       3     d3 (5 slots)     d4, d0, d1           80
3     d1       4     d0               d2, d4, d3           75
4     d0       4     d1               d2, d3, d4           75
===== ======== ===== ================ ==================== ================

In a radix-2 stage, slot s sets p[3:1] = s. The 1,536-point radix-3 stage is
grouped by field value. A butterfly is identified by p (9 bits) and its field
value is c = P(p). Sixteen member counters, one per field value, start at 0.
Set j (0 to 101) has base b = j mod 16 for j < 96 and b = j − 95 for
96 ≤ j ≤ 101. Its slot s (0 to 4) takes field value c = (b + 3s) mod 16 and
member u = counter[c], which then counts up. The butterfly of slot s has
p[8:4] = u and p[3:0] = c XOR P(u·16). Set 102 has two slots, with field
values 0 and 3, taken the same way. Each field value then has exactly 32
members.

The group orders are chosen so that two sets that share a row are at least
20 sets apart in the walk, also across every stage boundary (the least
distance is 31 for 2,048 points, 21 for 1,536 and 20 for 1,200). With the lanes' round trip
at its maximum, no stage boundary then costs a stall. A reference model
enumerates every stage of every size and checks the sets.

The following examples fix the reading of the tables. Each set lists its
points in lane order.

====== ===== ===== =================================================================
N      Stage Set   Points of lanes 0, 1, 2, ...
====== ===== ===== =================================================================
2048   0     1     1, 1025, 3, 1027, 5, 1029, ... 15, 1039
2048   1     1     1024, 1280, 1536, 1792, 1025, 1281, ... 1027, 1283, 1539, 1795
1536   0     0     0, 512, 1024, 3, 515, 1027, 6, ... 12, 524, 1036
1536   0     96    493, 1005, 1517, 488, 1000, 1512, 491, ... 481, 993, 1505
1536   0     102   505, 1017, 1529, 506, 1018, 1530
1200   2     7     13, 29, 45, 61, 77, 93, ... 237
====== ===== ===== =================================================================

Bank and row of a few points:

====== ======================================================================
N      point (bank, row)
====== ======================================================================
2048   100 (7, 6), 1027 (2, 64), 2047 (13, 127)
1536   17 (4, 1), 515 (4, 32), 1100 (7, 68), 1535 (8, 95)
1200   16 (5, 1), 49 (2, 3), 777 (5, 48), 1199 (11, 74)
====== ======================================================================

3.4 Operand set outputs
-----------------------

In the cycle with ``opd_valid`` = 1 the outputs are:

=========== ================================================================
Output      Content
=========== ================================================================
opd_data    lane l holds the point of lane l, as last written
opd_lanes   bit l is 1 when lane l carries a point
opd_stage   stage number
opd_radix   radix of the stage
opd_bfly    bits 11s+10 to 11s hold n of element 0 of slot s, 0 for no slot
=========== ================================================================

Lanes without a point carry 0 in ``opd_data``. ``opd_bfly`` lets the lanes
select twiddles for every butterfly, whether the set's butterflies are
consecutive or taken from the grouping table.

Outside its valid cycles each of these outputs keeps the value of the last
cycle in which ``opd_valid`` was 1. They change only at an edge after which
``opd_valid`` is 1, or during a core reset, which sets them as section 6.2
gives. Until the first set after a core reset they keep the values of the
reset's last edge.

3.5 Write-back
--------------

Write-back beats return in request order, one per accepted request. Beat k
belongs to the k-th accepted set. Lane l of the beat is written to the point
that lane l of the set carried, for every lane with ``opd_lanes`` bit 1.
Other lanes are ignored.

The lanes return each beat with ``wb_valid`` within 8 cycles of sampling the
set's ``opd_valid``, at the edges t+6 to t+13 for a set accepted at t. Later
beats are still written correctly, but the tracker then fills and
``opd_req_ready`` drops. ``wb_ready`` is 1 whenever the core is out of reset.

A beat belongs to the oldest set whose ``opd_valid`` the lanes sampled at an
earlier edge and whose beat has not yet arrived. A beat that arrives while no
such set exists is taken and discarded, with no bank write, and sets
STATUS.WB_ERROR. A beat that a lane keeps across a core reset is therefore
discarded unless it arrives after the first new set's ``opd_valid``, which is
why the lanes must be reset with ``rst_n``.

3.6 Requests and hazards
------------------------

``opd_req_ready`` is 1 in a cycle when a transform is running, the next set is
known, and accepting it cannot read a row before its pending write. It is 0
while:

- no transform is running, or all sets of the transform have been accepted;
- any point of the next set is in a set whose write-back has not yet been
  written to the bank;
- 18 sets are awaiting their bank write;
- the next set is held back by a load that has been accepted but not written
  (section 4.2).

A read of a row therefore always returns the row as written by every earlier
accepted set. The first ready after a set's write edge comes one cycle later,
because ready comes from a flip-flop. Sets within a stage never share a point.

The first set of a transform can be accepted at edge S + 5, where S is the
edge that executes START. The walk registers take the transform at S, and the
first set passes the address generator's digit, lane, after and next
registers at the edges S + 1 to S + 4. ``opd_req_ready`` is 0 up to edge
S + 4 and is 1 in the cycle after it, unless a reason above holds for the
first set. S lies between the ``reg_req`` and the ``reg_ack`` of the START
write. With no load waiting, the transform's first cycle with
``opd_req_ready`` at 1 follows edge S + 4, which places S at the ports.

A transform ends when its last set's write-back has been written. STATUS.DONE
is then set, and DONE is never seen while a write is pending.

4 Load/unload port
==================

4.1 Transfers
-------------

A load writes the 8 points of beat a (natural indices 8a to 8a+7) and an
unload reads them. The 8 points of a beat are always in 8 distinct banks.
Addresses at or above N/8 for the configured size are taken and do nothing
(a load writes nothing, an unload returns 0). The block takes at most one
request every four cycles.

Requests are served in acceptance order, one at a time. ``ls_req_ready`` is 0
from the cycle after the edge T that takes a request up to and including
the cycle of the edge I that issues it, and it is 1 again in the cycle after
I. An unload's response
carries the 8 points in ``ls_rsp_data``, and responses return in request
order. ``ls_rsp_data`` changes only at an edge after which ``ls_rsp_valid``
is 1, or during a core reset (section 6.2). Outside valid cycles it keeps the
last response presented, also after that response was taken, and after a core
reset it keeps the value of the reset's last edge until the first response.
The block holds up to five responses, counting those being read, and
issues an unload to the banks only when a response place is free, so a low
``ls_rsp_ready`` never loses a beat. A response taken at an edge frees its
place for an unload issued from the next edge on. A response that waits is
presented in the cycle after the one before it is taken. The load-store unit may hold
``ls_rsp_ready`` low for any time. It must not make ``ls_rsp_ready`` depend on
``ls_req_ready``. In revisions a and b, ``ls_req_ready`` also waits for a free
response place (section 7.2), so a low ``ls_rsp_ready`` holds back the
load-store unit's own requests but never the lanes.

4.2 Outcomes against the lanes
------------------------------

The lanes have priority for the banks' cycles. An unload is issued in a
cycle in which no operand set is accepted, and a load in a cycle in which no
write-back beat writes the banks. Both kinds wait while any point of their
beat is in a set awaiting its bank write. A request taken at edge T issues at
the first edge from T + 3 on at which these conditions hold. While a
transform runs with the lanes requesting every cycle, an unload, or a load of
points that no coming set reads, can therefore wait until the transform ends.

A load also holds back every operand set that reads one of its points, from
the second cycle after its acceptance until it is written. In the second cycle
it also holds back a set that reads row ⌊a/2⌋ in any bank, because the load's
banks are not yet known. A load of a point that a coming set reads therefore
holds the lanes. Let H be the first edge at
which such a set is held. No set is accepted from H on, so with beats returned as
section 3.5 gives, the sets accepted before H return their beats by H + 12
and are written by H + 14. The load
then issues at H + 15 at the latest and is written at the next edge, and the
held set can be accepted from H + 17. Each such load therefore holds the
lanes for at most 17 cycles from H, and any load can hold them for the one
cycle at T + 2. Loads can be taken every four cycles, so a load-store unit
that keeps loading points that the walk is about to read can hold the lanes
for most of a transform, and the stage figures of the specification hold
while no load holds back a set.

The outcomes are:

======================================== =====================================
Case                                     Outcome
======================================== =====================================
unload, no transform running             current contents of the 8 points
load, no transform running               points written before any later
                                         access sees them
unload during a transform                contents after the write-back of every
                                         set accepted before its issue edge I,
                                         which ``ls_req_ready`` shows (section
                                         4.1). Which sets those are depends on
                                         the lanes' traffic.
load during a transform                  ordered after every set accepted up
                                         to the edge after the load's
                                         acceptance edge: those sets read the
                                         old value, and the load is written
                                         after their write-backs. Every set
                                         accepted later reads the loaded
                                         value.
load, then unload of the same beat       the unload returns the loaded data
unload, then load of the same beat       the unload returns the data from before
                                         the load
======================================== =====================================

5 Register port
===============

5.1 Register map
----------------

The registers are 32 bits wide and addressed by word. Addresses not listed
read 0, and writes to them are acknowledged and ignored.

======= ========= ====== ==================================================
Address Name      Access Function
======= ========= ====== ==================================================
0x00    ID        RO     0x4F50_1001 (block code, 16 banks, revision 1)
0x01    CONFIG    RW     SIZE in bits 1:0, other bits read 0
0x02    COMMAND   WO     bit 0 START, bit 1 CLEAR, other bits are ignored,
                         reads 0
0x03    STATUS    RO     status word, below
======= ========= ====== ==================================================

CONFIG resets to 0 (2,048 points) on ``reg_rst_n``. The core keeps its own
copy of SIZE, which is 0 after ``rst_n``. It copies SIZE when it executes
START, and when it executes CLEAR while no transform runs and SIZE is not 3.
The load/unload port maps beats with the core's copy, so software writes
CONFIG and then CLEAR before it loads a transform of another size. A request
taken between the ``reg_req`` and the ``reg_ack`` of a command that changes
the core's SIZE is mapped with either size, the same for all 8 points. A
CONFIG write during a transform applies to the next one.

5.2 STATUS
----------

The STATUS register has the following fields.

===== ============ ==============================================================
Bits  Field        Meaning
===== ============ ==============================================================
0     BUSY         a transform is running, or the word is stale
1     DONE         the last START has completed, and no write is pending
2     WB_ERROR     sticky: a write-back beat arrived with no set awaiting it
3     CMD_ERROR    sticky: a START was ignored (transform running, or SIZE = 3)
4     CMD_DROPPED  sticky: a command was discarded because the core was reset
5     STARTED      1 after a START that the core took, also one ignored with
                   CMD_ERROR, 0 after a CLEAR without START and after ``rst_n``.
                   Other commands leave it.
6     HAZARD_FLAG  reserved, reads 0
7     STALE        no status word sampled after the last command's execution has
                   arrived, or none since either reset
8     CORE_RESET   the core is in reset
11:9  reserved     0
15:12 STAGE        stage of the last accepted set, 0 after START and after rst_n
31:16 reserved     0
===== ============ ==============================================================

While STALE is 1, BUSY reads 1 and DONE reads 0, so a read right after a
command never returns the state from before it. BUSY, DONE, WB_ERROR,
CMD_ERROR, STARTED and STAGE come from the core through the status
synchronizer and are refreshed at least once every 8 ``reg_clk`` cycles. CMD_DROPPED,
STALE and CORE_RESET are kept on the register side.

5.3 Commands
------------

A COMMAND write is acknowledged once the core has executed the command. With
both bits set, CLEAR acts first.

========= ================================================================
Command   Effect in the core
========= ================================================================
START     copies SIZE, clears DONE, starts the walk at stage 0. Ignored,
          with CMD_ERROR set, while a transform runs or with SIZE = 3.
CLEAR     clears WB_ERROR, CMD_ERROR, DONE and CMD_DROPPED, and copies
          SIZE while no transform runs
========= ================================================================

Every executed command sets STALE until a status word sampled after its
execution arrives.

A command write is not acknowledged while the core is in reset. A command
that the core has not executed when ``rst_n`` is asserted is discarded: the
write is acknowledged once the core leaves reset, CMD_DROPPED is set, and the
command is never executed. A command written while STATUS.CORE_RESET reads 1
is discarded in the same way. Each command therefore runs once or not at all. A
command that the core executes in the last cycles before ``rst_n`` is
asserted can also be reported as discarded, because the reset clears its
effects before the register side sees the acknowledge.

6 Resets
========

6.1 Lengths
-----------

Each reset is asserted and released asynchronously at its port and
synchronized into both clock domains. The minimum lengths are:

=========== ==================================================
Reset       Minimum length
=========== ==================================================
rst_n       32 ``clk`` cycles and 3 ``reg_clk`` cycles
reg_rst_n   3 ``reg_clk`` cycles
=========== ==================================================

Each reset passes a three-stage synchronizer in each domain. In the reset's
own domain the ready outputs are 0 from the third edge after the reset is
first sampled low, and the rest of the logic takes its reset values at the
fourth. The first access may be made in the first cycle after a reset ends.
It is held off by the ready outputs (or a withheld ``reg_ack``) until the
synchronized reset has released the logic, at most 5 cycles of the reset's
own clock.

The edges of a reset are counted in its own clock. Edge 1 is the first edge
that samples the reset pin low, and the last edge is the third edge that
samples it high again. The synchronized reset acts at edges 4 to the last
edge.

6.2 Core reset alone
--------------------

``rst_n`` clears the core: the walk, the tracker, every pipeline, the
load/unload request and its response places, the core's flags (DONE, WB_ERROR,
CMD_ERROR, STARTED) and the core's end of both handshakes. The bank contents
are not cleared. The ready outputs drop one ``clk`` cycle before the rest of
the core is reset, so no transfer is taken on the edge that applies the reset.
``opd_valid`` and ``ls_rsp_valid`` are 0 from the fourth edge of the reset.
The register side stays out of reset: CONFIG keeps its value, STATUS.CORE_RESET
reads 1, and a pending command is discarded as in section 5.3. While the core
is in reset, the fields WB_ERROR, CMD_ERROR, STARTED, STAGE and HAZARD_FLAG
show either the last word from before the reset or their reset values.

``opd_lanes``, ``opd_stage``, ``opd_radix`` and ``opd_bfly`` are 0 from edge 4
of the reset until the first ``opd_valid`` after it. ``opd_data`` and
``ls_rsp_data`` are not cleared. The read path keeps loading at every edge of
the reset from edge 4 on, as if an unload of the beat on ``ls_req_addr`` were
issued at each edge, except that no bank is read. The beat is mapped with the
2,048-point map, and lanes 8 to 15 select no bank. Each bank therefore
supplies its held word, which is the word returned by its last read. A bank
is read at the second edge after an operand set that has a point in it is
accepted, or after an unload of a beat with a point in it is issued. Reads of
sets accepted and unloads issued at edge 3 of the reset or later do not take
place. After power-up the held word is unknown until the bank's first read.

The following table gives ``opd_data`` after each edge of the reset. A lane
with a selected bank shows that bank's held word, and a lane with none shows 0.
A select left by an earlier reset counts as that of an unload of the beat that
it selected.

=========== ==================================================================
Edge        ``opd_data`` after the edge
=========== ==================================================================
4           the read crossbar register, that is the operands of the last set,
            or the 8 points of the last unload with lanes 8 to 15 at 0, that
            reached the crossbar (third edge after acceptance or issue) at
            edge 3 or earlier
5           the held words as before edge 4, selected as for the last set
            accepted or unload issued at edge 1 or earlier
6           selected as for the last set accepted or unload issued at edge 2
            or earlier
7           selected as for the last set accepted or unload issued at edge 3
            or earlier
8           lanes 0 to 7 select the banks of the beat of the last load/unload
            request taken at edge 2 or earlier, mapped with the core's size
            of that time, and none for an address out of range
9           lanes 0 to 7 select the banks of the beat of the last request taken
            at edge 3 or earlier, mapped with the core's size before the reset,
            and none for an address out of range
k ≥ 10      lane e (0 to 7) holds the held word of the bank of point 8a+e of
            2,048 points, where a is ``ls_req_addr`` at edge k−6
=========== ==================================================================

From edge 8 on, lanes 8 to 15 are 0. With a reset of the minimum length the
last edge is at least edge 34, so after the reset ``opd_data`` shows, until the
first set, the held words of the beat that ``ls_req_addr`` gave six edges
before the last edge. A testbench that holds ``ls_req_addr`` at a during the
whole reset sees in each lane e from edge 10 on the word of the bank of point
8a+e that was read last, and in lanes 8 to 15 the value 0.

``ls_rsp_data`` takes, at edge 4, the oldest response that was waiting behind
the one presented, if there was one, and otherwise the same value as
``opd_data`` bits 511:0. From edge 5 on it equals ``opd_data`` bits 511:0 in
every cycle until the first response or the first set after the reset.

A write-back beat taken at one of the first three edges after ``rst_n`` is
first sampled low may be written or discarded, and one taken at the third is
discarded. The neighbors' ports must be reset with ``rst_n``. A write-back beat that a
lane still holds across the reset is discarded with WB_ERROR set.

6.3 Register-port reset alone
-----------------------------

``reg_rst_n`` clears the register side: CONFIG, CMD_DROPPED, the captured
status word and the register side's end of both handshakes, and it returns the
core's end of both handshakes to idle. It does not stop a running transform,
and it leaves the core's outputs as they are. ``reg_rdata`` is 0 from edge 4
of the reset until the first read is acknowledged after it. A read that would
be acknowledged at edge 3 is not acknowledged, because ``reg_ack`` is already
held at 0, but its data is on ``reg_rdata`` for the one cycle after edge 3.
When both resets are asserted together, the core's outputs follow section 6.2
and the register port's follow this section.
After it, STATUS reads STALE until a status word arrives. The first status
word after ``reg_rst_n`` is sampled after the core side of the reset has
ended, so STARTED in that word tells whether the last START was executed. A command write that was
interrupted by ``reg_rst_n`` was executed if and only if the core had taken it
before the reset reached the core. Software that needs to know reads STATUS
once STALE is 0.

7 ECO revisions
===============

7.1 Revisions
-------------

Two functional changes are made to the frozen design for the next stepping,
each as a patch to its RTL. Revision a adds the port turn of ECO A to the
base, and revision b adds the hazard flag of ECO B to revision a. Sections 1
to 6 hold for every revision except where this section states otherwise. The
revisions are listed below.

======== ================================================ ============ ===========
Revision Change against the base                          ID           Sections
======== ================================================ ============ ===========
base     none                                             0x4F50_1001  1 to 6
a        port turn on ``opd_req_ready`` without a request 0x4F50_1001  7.2 to 7.4
         hold, ``ls_req_ready`` waits for a response
         place
b        revision a, HAZARD_FLAG and CLEAR_HAZARD         0x4F50_1002  7.2 to 7.6
======== ================================================ ============ ===========

Revision a is not released alone, so it keeps the base's ID. Revision b
raises the ID's revision field (bits 3:0) to 2, so software can tell from ID
whether HAZARD_FLAG and CLEAR_HAZARD exist.

In revisions a and b this section replaces the base text listed below.

======= ================================================= ===================
Section Base text                                         Replaced by
======= ================================================= ===================
3.6     the reason "the next set is held back by a load   no request hold,
        that has been accepted but not written (section   7.2
        4.2)"
3.6     "With no load waiting," before the first ready    first ready, 7.2
        of a transform
4.2     "While a transform runs with the lanes            port turn, 7.2,
        requesting every cycle, an unload, or a load of   and longest wait,
        points that no coming set reads, can therefore    7.3
        wait until the transform ends."
4.2     the paragraph on the load that holds back every   no request hold,
        operand set that reads one of its points          7.2
4.2     the outcome of "load during a transform"          load order, 7.2
5.1     the ID value and the COMMAND bits (revision b)    7.5
5.2     bit 6 "reserved, reads 0" (revision b)            7.5
5.3     the command table (revision b)                    7.5
======= ================================================= ===================

7.2 Port turn (revisions a and b)
---------------------------------

A load/unload request taken at edge T waits until the edge I that issues it
to the banks. ``opd_req_ready`` is 0 in the cycle after every edge T + 16k
(k = 1, 2, ...) up to and including I, so no operand set is accepted at
T + 16k + 1. A request issued at T + 16k therefore still drops the next
cycle, because the drop is decided from registers only. The count of
16 starts at the edge that takes the request, and the next request starts
its own count at the edge that takes it. A dropped cycle is not moved when
``opd_req_ready`` is 0 in it for another reason.

No operand set is held back for a waiting request, load or unload. In
revisions a and b, ``opd_req_ready`` is 0 in the cases of section 3.6 less
its load reason and in the dropped cycles of this section, and in no other
cycle. While requests keep waiting, the lanes lose only the dropped cycles.
A 2,048-point radix-4 stage then takes at most 142 cycles from its first
accepted set to its last ``opd_valid``, because at most 9 of 137 edges are
dropped and 128 sets remain. A request that issues by T + 15 drops no cycle,
so the stage figure of 133 cycles holds while every request issues by the
fifteenth edge after the edge that takes it. A request waiting between transforms issues by S + 1, so the
transform's first cycle with ``opd_req_ready`` at 1 always follows edge S + 4.

A request issues at the first edge from T + 3 on at which the conditions of
section 4.2 hold. An unload issues at an edge that accepts no set, and a load
in a cycle in which no write-back beat writes the banks. Both wait while a
point of their beat is in a set awaiting its bank write. A request at or
above N/8 (section 4.1) has no point, so it waits for no set in flight, but
it still waits for an edge of its kind, counts and drops cycles as above.

The block keeps a response place for every unload that it takes. An unload
is outstanding from the edge that takes it until the edge that takes its
response. ``ls_req_ready`` is 0 in the cycle after edge e when the unloads
taken up to e, less the responses taken before e, number five. Otherwise it
follows section 4.1. A taken unload therefore never waits for
``ls_rsp_ready``, and a load-store unit that holds ``ls_rsp_ready`` low stops
its own requests, loads included, but never the lanes.

A load during a transform is ordered at its issue edge I. A set accepted
before I that reads one of its points, T to T + 2 among them, reads the old
value and is written back before the load writes, and the load is ordered
before every set accepted from I on. An unload keeps the outcome of section
4.2. I is the edge after which ``ls_req_ready`` is 1 again (section 4.1),
unless five unloads are outstanding. While they are, I is not seen at the
ports, and the order of the sets accepted from T + 3 up to the edge after
which ``ls_req_ready`` rises is free.

7.3 Longest wait (revisions a and b)
------------------------------------

The longest wait of a request, counted from the edge T that takes it, is
given below. It holds while the lanes return each beat within 8 cycles of
sampling ``opd_valid`` (section 3.5) and no reset is applied, whatever
``ls_rsp_ready`` does. K is the number of operand sets that read a point of
the request's beat and are accepted from T + 2 up to the issue edge I. A
request at or above N/8 has K = 0. The time before T is set by
``ls_req_ready`` (section 7.2) and is not bounded by the block.

======= ================= ==================================================
Request Issued by edge    At the ports
======= ================= ==================================================
unload  T + 16(K + 1) + 1 ``ls_rsp_valid`` from edge I + 4, response taken at
                          I + 5 when ``ls_rsp_ready`` is 1 from I + 4 and no
                          earlier response waits
load    T + 136(K + 1)    written at edge I + 1
======= ================= ==================================================

The figures follow from the rules of sections 3.5, 4.2 and 7.2.

- A set accepted at t returns its beat by t + 13 and is written at t + 15 at
  the latest, so it keeps a request of its points waiting at the edges
  t + 1 to t + 15 only. Sets accepted at T and T + 1 are written by T + 16.
- An unload issues at an edge that accepts no set, and its response place is
  already kept. The dropped edges T + 17, T + 33, ... accept no set and are
  16 edges apart, so each of the K sets keeps the unload from at most one of
  them. The unload therefore issues at T + 16(K + 1) + 1 at the latest.
- A load issues at an edge that follows an edge at which no write-back beat
  was taken. For the edges T + 16 to B to take a beat each, the sets accepted
  at T + 3 to B − 6 must number at least B − T − 15. Those are B − T − 8
  edges, so at most seven of them can accept no set. The dropped cycles leave
  the edges T + 17, T + 33, ... T + 129 without a set, eight of them up to
  T + 129, so one of the edges T + 16 to T + 135 takes no beat. The same
  count over any 128 edges from T + 3 on finds an edge without a beat in each
  span of 121 edges from T + 136j − 121 to T + 136j − 1 (j = 2, 3, ...). The
  edges after the beat-free edges of two spans are more than 15 edges apart,
  so each of the K sets keeps the load from at most one span, and the load
  issues by T + 136(K + 1).

Every point is read once in each stage, and a request waiting when a
transform ends issues before the next transform's first set, so K counts
sets of one transform. The 8 points of a beat lie in at most 25 sets of a
transform for 2,048 and 1,536 points and 26 for 1,200 points, which bounds
the waits at T + 417 and T + 433 for an unload and at T + 3,536 and
T + 3,672 for a load.

7.4 Resets and the port turn (revisions a and b)
------------------------------------------------

``rst_n`` discards a waiting request together with its count, and the
responses in the places (section 6.2), so the count of outstanding unloads
starts again at 0. No cycle is dropped for the discarded request after the
reset, and a request taken after the reset starts a new count. ``reg_rst_n``
alone has no effect on the request, its count, the dropped cycles or the
outstanding unloads.

7.5 HAZARD_FLAG and CLEAR_HAZARD (revision b)
---------------------------------------------

Revision b changes the registers of section 5 as the table gives. In the base
and in revision a, STATUS bit 6 reads 0, and COMMAND bit 2 is ignored.

======== ===== ============ ==================================================
Register Bits  Field        Revision b
======== ===== ============ ==================================================
ID       31:0  .            0x4F50_1002 (block code, 16 banks, revision 2)
COMMAND  2     CLEAR_HAZARD clears HAZARD_FLAG and nothing else, reads 0
STATUS   6     HAZARD_FLAG  sticky: the lanes were held at least once since
                            the last CLEAR_HAZARD, CLEAR or ``rst_n``
======== ===== ============ ==================================================

A hold is an edge at which ``opd_req_valid`` is 1 and ``opd_req_ready`` is 0
while a set of a transform is offered, that is from edge S + 5 (section 3.6)
up to and including the edge that accepts the transform's last set. Every
hold sets the flag, whatever made ``opd_req_ready`` 0:

- a point of the next set is in a set awaiting its bank write, also across a
  stage boundary;
- 18 sets await their bank write;
- a dropped cycle of the port turn (section 7.2).

The flag therefore reports every stall of the lanes, including those caused
by load/unload traffic, and not only row hazards. An unload issued while sets
are offered and the lanes request on every edge always sets it, because it
issues only at an edge that accepts no set. No other edge is a hold: a request of the lanes while no transform runs, up to
S + 4, or after the last set has been accepted leaves the flag unchanged. A
hold at edge e sets the flag at e, so a status word sampled at a later edge
reports it.

A CLEAR_HAZARD or CLEAR command clears the flag at the edge that executes it.
When that edge is itself a hold, the flag stays 1, so no hold is lost to a
clear. CLEAR_HAZARD leaves DONE, WB_ERROR, CMD_ERROR, CMD_DROPPED, STARTED
and the core's SIZE unchanged, and a running transform goes on. It is a
command like START and CLEAR: it is acknowledged as section 2.2 gives for
COMMAND writes, is discarded with CMD_DROPPED set under the rules of section
5.3, and sets STALE, so BUSY reads 1 and DONE reads 0 until a word sampled
after it arrives (section 5.2). With START it acts first, so COMMAND = 5
starts a transform with a clean flag and keeps the error flags. START alone
leaves the flag unchanged, and so do writes to other registers and to STATUS.

7.6 Reading HAZARD_FLAG (revision b)
------------------------------------

HAZARD_FLAG comes from the core in the status word, like WB_ERROR, and is
refreshed as section 5.2 states. It is not forced while STALE is 1, unlike
BUSY and DONE, so a read soon after a clear can still return 1 from a word
sampled before the clear was executed. Neither the executing edge of a
command nor the sampling of a status word is seen at the ports. A testbench
checks the flag by the rules below, in which a hold is placed by its edge
and a clearing command by its ``reg_req`` and ``reg_ack``. They hold while
no reset is applied between the events that they compare.

- A hold before the clearing command's ``reg_req`` rises is cleared. No read
  with STALE at 0 after the command's ``reg_ack`` reports it.
- A hold after the clearing command's ``reg_ack`` is reported by every read
  with STALE at 0 after the ``reg_ack`` of a later command (a COMMAND write
  of 0 will do). It is also reported by every read whose ``reg_req`` is first
  sampled at least 11 ``reg_clk`` cycles after the hold, which covers the
  refresh of section 5.2 and the synchronization of the word.
- A hold between the clearing command's ``reg_req`` and ``reg_ack`` may or
  may not be reported, so the order is free.
- An edge with ``opd_req_valid`` at 1 and ``opd_req_ready`` at 0 is a hold
  when it follows the first cycle of the transform with ``opd_req_ready`` at
  1 and does not follow the acceptance of the last set. The first ready of
  the transform is in the cycle after S + 4 (section 7.2), and no earlier
  edge of the transform is a hold.

Each reset alone acts on the flag as the table gives.

=========== =====================================================================
Reset       HAZARD_FLAG
=========== =====================================================================
rst_n       The core's flag is 0 from the fourth edge of the reset. While STALE
            is 1, STATUS can still show the value from before the reset. Once
            STALE is 0 it shows the holds since the reset, 0 if there were none.
reg_rst_n   The core keeps its flag. STATUS reads 0 until the first status word
            after the reset arrives, with STALE at 1, and then the core's flag,
            which includes holds from before the reset.
=========== =====================================================================

=========================================
Arusha-OPM operand memory: design review
=========================================

1 Scope
=======

The plan was read against the requirements before design work, in three
independent passes: ordinary operation, limits and mode changes, and budgets.
A second set of cases was worked through later against the plan and the
requirements. Each finding below was shown with a concrete failing case, and
the plan was changed as the fix says. The last column names the test or run
that covers the finding. Where a run has not been made yet, the column says so.

2 Findings of the first review
==============================

The findings of the first review are listed below.

==== ========= ============================================= ================================================ ==========================================
No.  Severity  Failing case                                  Fix                                              Covered by
==== ========= ============================================= ================================================ ==========================================
R1   serious   2,048 points, first radix-4 set: GF(4) terms  each radix-4 digit gets its own pair of GF(4)    bench run ``test=map`` (enumeration of
               XOR into 2 bits, so 16 points fall in banks   coefficients from the projective line, and the   every size and stage)
               0 to 3                                        bank is the pair of sums
R2   serious   an unload takes a free read slot and reads a  unload and load beats pass the tracker's         bench run ``test=loadunload``
               row on the edge where its write-back lands    compare, a load is delayed on a same-edge read,  (offsets across a stage boundary)
                                                             a set waits for a pending load of its row
R3   serious   a status read one cycle after START still     command sequence bit in the status word,         bench run ``test=registers`` (reads in the
               shows DONE from the transform before          STALE until a word sampled after the command     ten reg_clk cycles after START and CLEAR)
R4   serious   a depth of 16 looks full once the ready       L fixed at 5, DEPTH = 18 derived from L with     bench run ``test=workload``, figure
               register and the release edge count, so a     two entries of margin                            ``radix4_stage_cycles``
               radix-4 stage takes 140 cycles
R5   moderate  responses in the non-stalling read pipeline   five response places, an unload issued only      bench run ``test=loadunload``
               are lost when ``ls_rsp_ready`` falls          with a place reserved                            (``ls_rsp_ready`` toggled at random)
R6   serious   a reset of one domain in mid-handshake        both ends of both handshakes return to idle,     bench runs ``test=reg_reset`` and
               replays a command or accepts one in reset     the core waits for the request to fall, command  ``test=resets_random``
                                                             writes are not acknowledged in core reset
R7   serious   ports take a transfer on the edge that        ready flops cleared one cycle ahead, neighbors   bench run ``test=core_reset``
               applies the core reset                        reset with ``rst_n``, orphan write-back beats
                                                             discarded with WB_ERROR
R8   serious   a constant reserved status bit is removed by  hazard-hold flop and the reserved bit's          ECO B script on the routed base (not run
               synthesis, so ECO B needs several new flops   holding and capture flops kept in the base       yet)
R9   moderate  at 12 banks the stage figure is 176 against   the limit is re-issued if the count calls for    first synthesis count by unit
               135 and 7 row bits cover 128 of 192 rows      12 banks, row fields sized from the bank depth
R10  moderate  a 170 um outline cannot start at 46%          outline from the itemized area, set by the       floorplan utilization of the L
                                                             first synthesis
R11  serious   crossbars, tracker, generator and control in  only the crossbars and their register in the     ``make check-floorplan``: every region at
               the hub reach 78% density                     hub, no region above 60%                         or under 54% (run placement_25530ae)
R12  serious   southeast bank wires, load/unload bits and    load/unload pins on the south edge under the     global route with no overflow and a
               east-band signals exceed the tracks across    hub only                                         detailed route with no violation
               the western macro column                                                                       (runs/backend_25530ae.rst)
R13  serious   lane-to-bank reorder, 256 compares and a wide the set is registered in bank order, the         ``make check-ready`` on the placed layout:
               OR leave ECO A's gate about −5 ps             compare is made a cycle ahead into registered    691 ps against 700 ps (runs/ready_path.rst
                                                             match bits, 700 ps budget                        and the RTL freeze)
==== ========= ============================================= ================================================ ==========================================

3 Findings of the second review
===============================

The second set of cases is listed below.

==== ========= ============================================= ================================================ ==========================================
No.  Severity  Failing case                                  Fix                                              Covered by
==== ========= ============================================= ================================================ ==========================================
S1   serious   1,536 points have no radix-5 digit, so an XOR the odd digit of 1,536 points is added modulo    bench run ``test=map``, set counts 103 for
               map puts a radix-3 butterfly in three banks   16. Five butterflies with field values b, b+3,   the radix-3 stage
               of one coset of four, and at most four        b+6, b+9, b+12 fill 15 banks, grouped by 16
               butterflies fit a set                         member counters (102 sets of five, one of two)
S2   serious   a table-grouped set is not a run of           ``opd_group`` replaced by ``opd_bfly``, the      bench checks ``opd_bfly`` of every set, and
               consecutive butterflies, so lanes given only  natural index of element 0 of every butterfly    the lanes model's results depend on it
               the first one fetch wrong twiddles
S3   serious   the ready flops, driven by the metastable     three-stage reset synchronizers. Ready flops     bench run ``test=core_reset``, sign-off
               first synchronizer stage, can rise while the  clear from the second stage, the logic from the  ``crossings``
               core is still in reset                        third, the first drives only the second
S4   serious   a load of beat b written before an earlier    requests served strictly in acceptance order,    bench run ``test=loadunload`` (unload then
               unload of b has read it, or before a pending  and loads wait for rows in flight like unloads   load of one beat, against a transform)
               write-back of its row
S5   moderate  after ``reg_rst_n`` a START that the core     STARTED flag held in the core, cleared only by   bench run ``test=reg_reset``
               executed is reported as not executed, so      ``rst_n`` or the next command. The register side
               software starts again                         shows STALE until a new word arrives
==== ========= ============================================= ================================================ ==========================================

4 Checked and found sound
=========================

The readings found the following sound: L = 5 by edge count, a read of a
just-written row returning new data, back-to-back requests within a stage,
the stage boundaries of each size with no stall (worked through by an
enumeration of every boundary with 20 sets in flight), the 1,200-point map,
pins per edge, macro fit in each quadrant and the scan plan with synchronous
resets.

5 Findings of the ECO review
============================

The specification of the ECO revisions (interface section 7) was reviewed in
the same way before the patches were released, and its findings are listed
below. Cases name the edge T that takes a load/unload request and the edge S
that executes START. The covering runs are those of the ECO revision's bench.

==== ========= ============================================= ================================================ ==========================================
No.  Severity  Failing case                                  Fix                                              Covered by
==== ========= ============================================= ================================================ ==========================================
E1   serious   SIZE 0, ``ls_rsp_ready`` held at 0 with five  ``ls_req_ready`` stays 0 while five unloads are  ECO bench, run ``loadunload``
               responses held, an unload of beat 254 taken:  outstanding, so a taken unload always has a
               the lanes stop at set 126 of stage 0 for as   place and issues within the bound of 7.3, and
               long as the load-store unit stalls            the lanes never wait for ``ls_rsp_ready``
                                                             (interface 4.1, 7.2)
E2   serious   clearing HAZARD_FLAG needs CLEAR, which also  COMMAND bit 2 CLEAR_HAZARD clears the flag alone ECO bench, run ``registers``
               clears DONE and the error flags and copies    through the command handshake. CLEAR still
               SIZE before the results are unloaded          clears it with the other flags (7.5)
E3   serious   the hold window opens at S + 5, a figure      first acceptance at S + 5 derived from the       ECO bench, run ``workload``
               derived nowhere, and S is not seen at the     generator's registers and stated in 3.6. The
               ports, so a testbench cannot tell a hold from window is also given by the first ready at the
               pipeline fill                                 ports (7.6)
E4   minor     the flag counts every hold, not only row      7.5 states that every hold sets it, the port     ECO bench, run ``loadunload``
               hits, and the kept row-hit flop would report  turn's dropped cycle included. The flag takes
               a hold one edge late, against the same-edge   the hold at its own edge, and the row-hit flop
               rule for a clear                              is removed
E5   minor     SIZE 0, stage 1, a load of beat 0 taken at T: one rule in 7.2, since replaced: revisions a and  ECO bench, run ``loadunload``
               whether set 4 is held at T + 2 is stated      b hold back no set for a request (section 7,
               three ways                                    P2)
E6   minor     SIZE 2, unload of beat 200 with the lanes     a request at or above N/8 waits for an edge of   ECO bench, run ``loadunload``
               requesting every cycle: its issue edge and    its kind, holds no set, and counts and drops
               dropped cycles are not stated                 cycles as any request (7.2)
E7   minor     flag rules given by the edge that executes a  port-level rules in 7.6: holds before the        ECO bench, run ``soak``
               CLEAR, which no testbench sees                clear's ``reg_req`` are cleared, after its
                                                             ``reg_ack`` reported, in between free, and a
                                                             read reports holds 11 ``reg_clk`` cycles old
E8   minor     software cannot tell a part without           ID reads 0x4F50_1002 in revision b. Revision a   ECO bench, run ``registers``
               HAZARD_FLAG from one with no holds            is not released alone and keeps 0x4F50_1001
E9   minor     4.2 still allows an unbounded wait in         7.1 lists every base sentence that section 7     ECO bench, runs ``loadunload`` and
               revision a, and section 7 replaces only one   replaces in revisions a and b                    ``core_reset``
               table row
==== ========= ============================================= ================================================ ==========================================

The review found sound the longest waits of that text, which section 7
replaces, the unchanged stage figure and read latency, the count of 16 and
its restart, the resets' effect on the port turn and the flag, and the
700 ps budget of the ready flop's input, which the drop enters only through a
term built from registers.

6 Findings of the clock gate review
===================================

The clock sections of the specification (8.1 and 8.2) and the constraint
files' clock-path limit were reviewed against the requirements for release
1.1, after the layout of the regional gate copies had been built and before
its whole sign-off had ended. The findings are listed below.

==== ========= ============================================= ================================================ ==========================================
No.  Severity  Failing case                                  Fix                                              Covered by
==== ========= ============================================= ================================================ ==========================================
C1   moderate  a 60 um clock wire into two gate clock pins,  8.1 states that the ratio is no bound, and the   ``make check-slew``, part of
               driven by a BUFx16f, reads about 61.6 ps at   own slew check holds every tree pin to 60 ps at  ``make signoff``; a limit of 60 ps at every
               SS and 60.4 ps at TT, inside the limit of     TT as well as to 63 ps at every corner in both   corner, which the tree of release 1.1
               63 ps and over 60 ps at TT, since the wire's  modes                                            meets (53.9 ps at SS), is left for the
               share of a slew is alike at every corner                                                       next change to the constraints
C2   minor     8.1 claimed 44 ps of common path pessimism    the figure is given as about a tenth of the      specification 8.1
               removal between flops of one leaf, but 5%     shared latency at SS
               derates return at most 0.10/1.05 of a
               344 ps path, 32.8 ps
C3   minor     BUFx24 has the input of a BUFx16f and a       none in release 1.1, whose worst tree pin is     not covered
               faster edge (38.7 ps into 46 fF at SS, 44.5   53.9 ps at SS
               ps for BUFx16f), so BUFx16f is not the
               strongest buffer
==== ========= ============================================= ================================================ ==========================================

A further reading of the plan's own slew check as reading TT alone did not
hold, since the check reads SS, TT and FF in both modes, which 8.1 now says.
The review found sound the enable path to a far copy of a tracker entry's gate
(about 70 ps to spare by its estimate, with 40 ps of it spent on the larger
setup of an ICGx8DC), hold at the banks, scan shift through the copies, which
all take ``scan_en``, the ECO rules, port register skew, and the power of the
220 added gates (0.25 to 0.66 mW of switching at TT by its estimate).

7 Findings of the review of the port turn without hold
======================================================

The request hold of revisions a and b held the lanes far beyond one cycle in
sixteen, so it was removed, and a core or register-port reset could clear the
status word while the register side was still capturing it, so that word lost
its reset. The changed interface sections (4.1, 4.2, 6.1 to 6.3 and 7) and
specification sections (3.3, 6 and 7.2 to 7.4) were then reviewed in the same
way, against the requirements alone. The findings are listed below. Cases
count edges from a START at S = 0, with ``reg_clk`` at 100 MHz.

==== ========= ============================================= ================================================ ==========================================
No.  Severity  Failing case                                  Fix                                              Covered by
==== ========= ============================================= ================================================ ==========================================
P1   serious   ``reg_rst_n`` low from 0 to 30 ns with a      specification 7.2 states that after either reset ``make check-handshake-reset`` sweeps each
               START request up: the core leaves the reset   the core takes no command until it has seen the  reset alone across a command handshake,
               at 34 ns and the register side drops its      request low, so it never samples a command that  part of ``make signoff`` and CI
               request only at 39 ns, so the text let the    the register-port reset is clearing
               core take START again
P2   minor     SIZE 0, unload of beat 0 taken at 250 with    specification 3.3 and interface 7.2 give 133     ECO bench, sustained 2,048-point runs with
               8-cycle beats issues at 299 after two blocked cycles while every request issues by T + 15 and  aimed loads and unloads, limit 142
               drops, and stage 2 takes 136 cycles against   up to 142 while requests keep waiting. The ECO's
               the 135 of the base                           own rule costs these cycles
P3   minor     interface 3.6 and 7.6 still let a waiting     a request waiting between transforms issues by S interface 7.1, 7.2 and 7.6
               request hold the first set of a transform,    + 1, so the first ready always follows S + 4,
               which no request can do without the hold      and 7.6 drops the exemption
P4   minor     a load taken at 259 against the set at 261:   sets accepted at T to T + 2 read the old value,  interface 7.2
               the set always reads the old value, though    and the load is ordered before every set
               7.2 called its order free                     accepted from I on
P5   minor     7.2 said the issue edge I is not seen at the  4.1 states that ``ls_req_ready`` is 1 again in   interface 4.1, 4.2 and 7.2
               ports, but ``ls_req_ready`` rises in the      the cycle after I, and the orders are given
               cycle after it                                against I, free only while five unloads are
                                                             outstanding
P6   minor     1,200 points, an unload of beat 31 taken at   the sentence claiming short waits is dropped,    interface 7.3
               edge 2 with the lanes requesting every cycle  and 7.3 gives only the bounds
               issues at 227, though 7.3 said such waits
               stay far shorter
P7   minor     specification 6 names a read of the load's    the read is of its row in one of its banks,      specification 6
               row without its banks, which, read as any     which the in-flight rule already covers
               bank, makes K 43 and breaks the load bound
P8   minor     the specification did not say how revision a  specification 13 describes the ECO A and ECO B   specification 13
               forms its count and its place term, so the    logic
               ECO's budget could not be checked
==== ========= ============================================= ================================================ ==========================================

The review found sound the 17 cycles that a base load of a point that a coming
set reads holds the lanes, the 142 cycles of a stage with requests always
waiting, both longest-wait formulas and their derivations, the counts of sets
that hold a beat's points in each stage (25 for 2,048 points, at most 21 for
1,536 and 26 for 1,200) and the worst cases that follow, the load and unload
order against sets, and the status crossing under each reset alone at every
phase of a status round. A cycle model of section 7.2 with the lanes
requesting every edge found no wait over either bound for any beat and take
edge of the three sizes.

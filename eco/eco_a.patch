# ==============================================================================
# eco_a.patch : ECO A, port turn on operand ready
# ==============================================================================

--- a/rtl/opm.sv
+++ b/rtl/opm.sv
@@ -144,6 +144,7 @@
   logic                                  issue_clear;
   logic                                  load_issue;
   logic                                  unload_issue;
+  logic                                  request_waiting;
   logic                                  beat_valid;
   logic                                  write_valid;
 
@@ -218,7 +219,6 @@
 
   logic [ROW_WIDTH-1:0]                  access_row;
   logic [BANKS-1:0]                      access_bank_mask;
-  logic [BANKS-1:0]                      hold_bank_mask;
   logic                                  beat_accept;
   logic [BANKS-1:0]                      write_bank_valid;
   logic [BANKS-1:0][ROW_WIDTH-1:0]       write_row;
@@ -246,13 +246,12 @@
     .after_row         (after_row),
     .coming_bank_valid (coming_bank_valid),
     .coming_row        (coming_row),
-    .request_take      (ls_req_valid & ls_req_ready),
-    .request_row       (ls_req_addr[7:1]),
-    .hold_bank_mask    (hold_bank_mask),
     .access_row        (access_row),
     .access_bank_mask  (access_bank_mask),
     .access_clear      (access_clear),
     .issue_clear       (issue_clear),
+    .request_waiting   (request_waiting),
+    .load_issue        (load_issue),
     .unload_issue      (unload_issue),
     .operand_sent      (opd_valid),
     .beat_accept       (beat_accept),
@@ -296,9 +295,9 @@
     .place_free       (place_free),
     .load_issue       (load_issue),
     .unload_issue     (unload_issue),
+    .request_waiting  (request_waiting),
     .access_row       (access_row),
     .access_bank_mask (access_bank_mask),
-    .hold_bank_mask   (hold_bank_mask),
     .load_select      (load_select),
     .point_valid      (point_valid),
     .point_bank       (point_bank),
--- a/rtl/opm_hazard.sv
+++ b/rtl/opm_hazard.sv
@@ -26,13 +26,12 @@
   input  logic [BANKS-1:0]                      coming_bank_valid,
   input  logic [BANKS-1:0][ROW_WIDTH-1:0]       coming_row,
 
-  input  logic                                  request_take,
-  input  logic [ROW_WIDTH-1:0]                  request_row,
-  input  logic [BANKS-1:0]                      hold_bank_mask,
   input  logic [ROW_WIDTH-1:0]                  access_row,
   input  logic [BANKS-1:0]                      access_bank_mask,
   output logic                                  access_clear,
   output logic                                  issue_clear,
+  input  logic                                  request_waiting,
+  input  logic                                  load_issue,
   input  logic                                  unload_issue,
 
   input  logic                                  operand_sent,
@@ -204,37 +203,24 @@
 
   logic                         next_load;
   logic                         after_load;
-  logic                         access_load;
-  logic [ROW_WIDTH-1:0]         access_row_next;
   logic [DEPTH-1:0]             coming_match;
   logic [DEPTH-1:0]             next_match_q;
   logic [DEPTH-1:0]             after_match_q;
   logic                         coming_next_hit;
   logic                         coming_after_hit;
   logic                         after_next_q;
-  logic [BANKS-1:0]             next_equal;
-  logic [BANKS-1:0]             after_equal;
-  logic [BANKS-1:0]             coming_equal;
-  logic [BANKS-1:0]             next_equal_q;
-  logic [BANKS-1:0]             after_equal_q;
   logic [BANKS-1:0]             bank_access_hit;
   logic                         next_hit;
   logic                         after_hit;
-  (* keep *) logic              next_load_hit;
-  (* keep *) logic              after_load_hit;
   logic                         access_hit;
   logic                         issue_hit;
 
-  // Set and request register loads, as the address generator's and the
-  // load/unload port's clock gates take them.
-  assign next_load   = accept | ~next_valid | ~reset_n;
-  assign after_load  = next_load | ~after_valid;
-  assign access_load = request_take | ~reset_n;
+  // Set register loads, as the address generator's clock gates take them.
+  assign next_load  = accept | ~next_valid | ~reset_n;
+  assign after_load = next_load | ~after_valid;
 
-  assign access_row_next = access_load ? request_row : access_row;
-
-  // The sets and the request row are compared one edge ahead, against what
-  // the registers will hold, so the ready flop sees only registered results.
+  // The sets are compared one edge ahead, against what the registers will
+  // hold, so the ready flop sees only registered results.
   always_comb begin
     coming_match     = '0;
     bank_access_hit  = '0;
@@ -256,9 +242,6 @@
         coming_after_hit = 1'b1;
       if (access_bank_mask[b] && read_valid[b] && read_row[b] == access_row)
         issue_hit = 1'b1;
-      next_equal[b]   = next_bank_valid[b] & (next_row[b] == access_row_next);
-      after_equal[b]  = after_bank_valid[b] & (after_row[b] == access_row_next);
-      coming_equal[b] = coming_bank_valid[b] & (coming_row[b] == access_row_next);
     end
   end
 
@@ -282,19 +265,15 @@
     end
   end
 
-  // set overlap and request row
+  // set overlap
   always_ff @(posedge clk) begin
     if (after_load) begin
       after_next_q <= next_load ? coming_after_hit : coming_next_hit;
     end
-    next_equal_q  <= next_load ? after_equal : next_equal;
-    after_equal_q <= after_load ? coming_equal : after_equal;
   end
 
-  assign next_hit       = |next_match_q;
-  assign after_hit      = |after_match_q;
-  assign next_load_hit  = |(hold_bank_mask & next_equal_q);
-  assign after_load_hit = |(hold_bank_mask & after_equal_q);
+  assign next_hit  = |next_match_q;
+  assign after_hit = |after_match_q;
 
   // The access compare is registered. A set accepted in the last cycle is
   // still in the issue register, which the unregistered issue compare covers.
@@ -314,13 +293,15 @@
 
   logic full_idle_q;
   logic full_accept_q;
-  logic idle_load_hit;
   logic ready_accept;
   logic ready_next;
   logic hit_idle;
   logic hit_accept;
   logic row_hit_next;
   logic row_hit_q;
+  logic [3:0] wait_count_q;
+  logic ready_drop;
+  (* keep *) logic ready_enable;
   (* keep *) logic idle_clear;
   (* keep *) logic accept_clear;
   (* keep *) logic ready_idle;
@@ -341,24 +322,41 @@
 
   // The set offered at the next edge is the set after next when this edge
   // accepts or the next register is empty. The terms are kept apart in
-  // synthesis, so that the request and the load hit, which arrive late, pass
-  // only the last gates in front of the ready flop.
-  assign idle_clear    = (next_valid ? ~next_hit : after_valid & ~after_hit) & running & ~full_idle_q;
-  assign accept_clear  = after_valid & ~after_hit & ~after_next_q & running & ~full_accept_q;
-  assign idle_load_hit = next_valid ? next_load_hit : after_load_hit;
+  // synthesis, so that the request, which arrives late, passes only the last
+  // gates in front of the ready flop.
+  assign idle_clear   = (next_valid ? ~next_hit : after_valid & ~after_hit) & running & ~full_idle_q;
+  assign accept_clear = after_valid & ~after_hit & ~after_next_q & running & ~full_accept_q;
 
-  assign ready_idle   = idle_clear & ~idle_load_hit;
-  assign ready_accept = accept_clear & ~after_load_hit;
+  assign ready_idle   = idle_clear;
+  assign ready_accept = accept_clear;
   assign ready_valid  = opd_req_ready ? ready_accept : ready_idle;
   assign ready_next   = opd_req_valid ? ready_valid : ready_idle;
 
   // row hit for the hazard-hold flop
-  assign hit_idle     = next_valid ? (next_hit | next_load_hit) : after_valid & (after_hit | after_load_hit);
-  assign hit_accept   = after_valid & (after_hit | after_load_hit | after_next_q);
+  assign hit_idle     = next_valid ? next_hit : after_valid & after_hit;
+  assign hit_accept   = after_valid & (after_hit | after_next_q);
   assign row_hit_next = accept ? hit_accept : hit_idle;
 
+  // wait count of the load/unload request
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      wait_count_q <= '0;
+    end else if (request_waiting & ~load_issue & ~unload_issue) begin
+      wait_count_q <= wait_count_q + 1'b1;
+    end else begin
+      wait_count_q <= '0;
+    end
+  end
+
+  // A waiting request turns ready off for one cycle in 16, which leaves the
+  // port an edge with no operand set. The drop comes from flops only and is
+  // kept with the reset terms in one net, so the late inputs still pass only
+  // the last gate in front of the ready flop.
+  assign ready_drop   = &wait_count_q;
+  assign ready_enable = reset_early_n & reset_n & ~ready_drop;
+
   always_ff @(posedge clk) begin
-    opd_req_ready <= reset_early_n & reset_n & ready_next;
+    opd_req_ready <= ready_enable & ready_next;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/opm_ls_port.sv
+++ b/rtl/opm_ls_port.sv
@@ -28,10 +28,10 @@
   output logic                                    place_free,
   input  logic                                    load_issue,
   input  logic                                    unload_issue,
+  output logic                                    request_waiting,
 
   output logic [ROW_WIDTH-1:0]                    access_row,
   output logic [BANKS-1:0]                        access_bank_mask,
-  output logic [BANKS-1:0]                        hold_bank_mask,
   output logic [BANKS-1:0][LANES-1:0]             load_select,
   output logic [BEAT_POINTS-1:0]                  point_valid,
   output logic [BEAT_POINTS-1:0][BANK_WIDTH-1:0]  point_bank,
@@ -54,6 +54,7 @@
   logic       checked_q;
   logic       take;
   logic       issue;
+  logic       place_left;
   logic       request_gated_clk;
 
   assign take  = ls_req_valid & ls_req_ready;
@@ -75,7 +76,7 @@
   end
 
   always_ff @(posedge clk) begin
-    ls_req_ready <= reset_early_n & reset_n & ~take & ~(request_valid_q & ~issue);
+    ls_req_ready <= reset_early_n & reset_n & ~take & ~(request_valid_q & ~issue) & place_left;
   end
 
   opm_clock_gate u_request_gate (
@@ -96,6 +97,7 @@
   assign load_eligible   = checked_q & request_write_q;
   assign unload_eligible = checked_q & ~request_write_q;
   assign access_row      = request_addr_q[7:1];
+  assign request_waiting = request_valid_q;
 
   // ==========================================================================
   // Beat map
@@ -159,23 +161,6 @@
     load_select      <= bank_select;
   end
 
-  // Until the map is registered a new load holds every bank of its row. The
-  // hold mask has a register of its own, so that its path across the die to
-  // the ready flop starts at a flop with no other load.
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      hold_bank_mask <= '0;
-    end else if (take) begin
-      hold_bank_mask <= {BANKS{ls_req_write}};
-    end else if (issue) begin
-      hold_bank_mask <= '0;
-    end else if (request_valid_q & request_write_q) begin
-      hold_bank_mask <= mapped_q ? access_bank_mask : bank_mask;
-    end else begin
-      hold_bank_mask <= '0;
-    end
-  end
-
   // ==========================================================================
   // Response places
   // ==========================================================================
@@ -206,6 +191,12 @@
   assign out_load   = from_ring | direct;
   assign ring_write = unload_arrive & ~direct;
 
+  // A request is taken only while a place is left once a waiting unload has
+  // issued, so a taken unload never waits for ls_rsp_ready. A response taken
+  // at the same edge is not counted, which keeps ls_rsp_ready off the path.
+  assign place_left = (reserved_q < 3'(PLACES - 1)) |
+                      ((reserved_q == 3'(PLACES - 1)) & ~(request_valid_q & ~request_write_q));
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       reserved_q   <= '0;
--- a/tb/opm_tb.sv
+++ b/tb/opm_tb.sv
@@ -111,7 +111,6 @@
   bit          armed = 1'b0;             // START issued and the transform not yet done
   int          accepted = 0;
   int          written = 0;
-  int          transform_loads = 0;      // loads accepted since START
   bit          exact_ready = 1'b0;
   int          stage_first_accept [6];
   int          stage_last_valid [6];
@@ -164,6 +163,8 @@
     bit   [7:0]  unchecked;
     bit          presented;
     int          source;
+    int          issue_edge;
+    bit          alone;
   } unload_t;
 
   unload_t     unloads [int];
@@ -382,8 +383,9 @@
     note_operand_reads(id);
     await_opd.push_back(id);
     await_beat.push_back(id);
+    count_request_read(id);
     accepted++;
-    if (accepted == 1 && transform_loads == 0)
+    if (accepted == 1)
       exact_ready = 1'b1;
   endfunction
 
@@ -479,6 +481,8 @@
     end
     trip = trip_min + $urandom_range(0, trip_max - trip_min);
     beat.due = edge_number + trip;
+    if (packed_beats)
+      beat.due = (last_beat_due >= edge_number) ? last_beat_due + 1 : edge_number + 8;
     if (beat.due <= last_beat_due)
       beat.due = last_beat_due + 1;
     last_beat_due = beat.due;
@@ -535,9 +539,6 @@
     int id;
     if (verbose)
       $display("[%0t] edge %0d: load of beat %0d, size %0d", $realtime, edge_number, addr, core_size);
-    transform_loads++;
-    if (armed)
-      exact_ready = 1'b0;
     if (addr >= points_of_core() / 8)
       return;
     id = next_load++;
@@ -552,7 +553,7 @@
           if (unloads[unload_q[i]].loc[k] == x && unloads[unload_q[i]].freeze_edge[k] > edge_number + 2)
             unloads[unload_q[i]].freeze_edge[k] = edge_number + 2;
     end
-    deferred_loads.push_back(id);
+    ls_request.load = id;
   endfunction
 
   // a load waits for every set accepted up to the edge after its own
@@ -576,6 +577,10 @@
     unloads[id].accept_edge = edge_number;
     unloads[id].in_range = addr < points_of_core() / 8;
     unloads[id].unchecked = '0;
+    unloads[id].issue_edge = -1;
+    unloads[id].alone = 1'b0;
+    unloads_taken++;
+    ls_request.unload = id;
     for (int e = 0; e < 8; e++) begin
       int x = unloads[id].in_range ? location_of(core_size, 8 * addr + e) : -1;
       unloads[id].loc[e] = x;
@@ -603,6 +608,7 @@
     end
     id = unload_q.pop_front();
     unloads_checked++;
+    responses_taken++;
     for (int e = 0; e < 8; e++) begin
       logic [63:0] value = ls_rsp_data[64 * e +: 64];
       int          x = unloads[id].loc[e];
@@ -618,10 +624,13 @@
       foreach (unload_allowed[id * 8 + e][i])
         if (unload_allowed[id * 8 + e][i] === value)
           good = 1'b1;
+      // A set in flight on the point took its operand from the open values, so they stay open until it writes.
       if (value_allowed(x, value)) begin
         good = 1'b1;
-        mem_cur[x] = value;
-        mem_maybe[x] = {};
+        if (loc_busy[x] == 0) begin
+          mem_cur[x] = value;
+          mem_maybe[x] = {};
+        end
       end
       if (!good)
         fail($sformatf("edge %0d: unload accepted at edge %0d, point %0d (bank %0d row %0d) returns %h, model %s",
@@ -633,6 +642,219 @@
     unloads.delete(id);
   endfunction
 
+
+  // ==========================================================================
+  // Port turn
+  // ==========================================================================
+
+  typedef struct {
+    bit          valid;
+    bit          write;
+    logic [7:0]  addr;
+    bit          in_range;
+    int          take_edge;
+    int          issue_edge;
+    int          loc [8];
+    int          load;
+    int          unload;
+    int          reads;                   // sets on the beat from T + 2 up to the issue
+    bit          bounded;
+  } port_request_t;
+
+  port_request_t ls_request;
+  bit          ready_seen = 1'b0;         // the transform has had a cycle with opd_req_ready at 1
+  bit          request_since_arm = 1'b0;  // a request waited before that cycle
+  realtime     start_edge_time = 0.0;     // edge S that the first ready places
+  bit          beat_taken_before = 1'b0;  // a write-back beat of a set was taken at the previous edge
+  int          unloads_taken = 0;
+  int          responses_taken = 0;
+  int          outstanding_before = 0;    // unloads outstanding after the previous edge
+  int          requests_taken = 0;
+  int          requests_issued = 0;
+  int          longest_wait [2] = '{-1, -1};
+  int          longest_reads [2] = '{-1, -1};
+  bit          bound_reached [2] = '{1'b0, 1'b0};
+  int          least_margin [2] = '{-1, -1};  // edges between a wait and its bound
+  int          drops_seen = 0;
+  bit          packed_beats = 1'b0;       // lanes return beats back to back, each 13 edges after its set at most
+  int          target_mode = 0;           // choose the next request's beat when it is taken
+  int          stream_kind = -1;          // 0 or 1: unloads or loads sent back to back at the next sets
+
+  // Each set that reads a point of the beat while the request waits stays in flight for 15 edges and can
+  // add one period at most to the wait.
+  function automatic int wait_bound(bit write, int reads);
+    return write ? 136 * (reads + 1) : 16 * (reads + 1) + 1;
+  endfunction
+
+  function automatic void take_request(bit write, logic [7:0] addr);
+    if (ls_request.valid && (ls_request.issue_edge < 0 || ls_request.issue_edge >= edge_number))
+      fail($sformatf("edge %0d: request taken while the one taken at edge %0d still waits (interface 4.1)", edge_number,
+                     ls_request.take_edge));
+    ls_request.valid = 1'b1;
+    ls_request.write = write;
+    ls_request.addr = addr;
+    ls_request.in_range = addr < points_of_core() / 8;
+    ls_request.take_edge = edge_number;
+    ls_request.issue_edge = -1;
+    ls_request.load = -1;
+    ls_request.unload = -1;
+    ls_request.reads = 0;
+    ls_request.bounded = trip_max <= 8;
+    requests_taken++;
+    for (int e = 0; e < 8; e++)
+      ls_request.loc[e] = ls_request.in_range ? location_of(core_size, 8 * addr + e) : -1;
+  endfunction
+
+  function automatic bit request_waits(int at_edge);
+    return ls_request.valid && (ls_request.issue_edge < 0 || ls_request.issue_edge >= at_edge);
+  endfunction
+
+  // the cycle after every edge T + 16k up to the issue is dropped
+  function automatic bit request_drop();
+    int since = edge_number - 1 - ls_request.take_edge;
+    return request_waits(edge_number - 1) && since > 0 && since % 16 == 0;
+  endfunction
+
+  function automatic void count_request_read(int id);
+    if (!request_waits(edge_number) || !ls_request.in_range || edge_number < ls_request.take_edge + 2)
+      return;
+    for (int l = 0; l < LANES; l++)
+      if (flights[id].loc[l] >= 0 && flights[id].loc[l] inside {ls_request.loc}) begin
+        ls_request.reads++;
+        return;
+      end
+  endfunction
+
+  // A load is ordered at its issue edge. Sets accepted before it have written its points, and sets accepted
+  // at it read the loaded value.
+  function automatic void issue_load(int id);
+    for (int e = 0; e < 8; e++) begin
+      loads[id].wait_count[e] = 0;
+      load_fifo[loads[id].loc[e]].push_back(id);
+    end
+    for (int e = 0; e < 8; e++)
+      drain_loads(loads[id].loc[e]);
+  endfunction
+
+  // The request issues at the first edge of its kind from T + 3 on with no point of its beat awaiting a bank
+  // write. An unload then reads the banks as every set accepted before that edge left them.
+  function automatic void advance_request(bit set_taken);
+    bit ready_to_issue;
+    int bound;
+    int waited;
+    if (!ls_request.valid || ls_request.issue_edge >= 0)
+      return;
+    if (trip_max > 8)
+      ls_request.bounded = 1'b0;
+    bound = wait_bound(ls_request.write, ls_request.reads);
+    if (ls_request.bounded && edge_number > ls_request.take_edge + bound) begin
+      fail($sformatf("edge %0d: %s of beat %0d taken at edge %0d not issued by edge T + %0d, with %0d sets on its beat (interface 7.3)",
+                     edge_number, ls_request.write ? "load" : "unload", ls_request.addr, ls_request.take_edge, bound,
+                     ls_request.reads));
+      ls_request.bounded = 1'b0;
+    end
+    ready_to_issue = edge_number >= ls_request.take_edge + 3 && !(ls_request.write ? beat_taken_before : set_taken);
+    foreach (ls_request.loc[e])
+      if (ls_request.loc[e] >= 0 && loc_busy[ls_request.loc[e]] > 0)
+        ready_to_issue = 1'b0;
+    if (!ready_to_issue)
+      return;
+
+    ls_request.issue_edge = edge_number;
+    requests_issued++;
+    waited = edge_number - ls_request.take_edge;
+    if (ls_request.bounded) begin
+      if (waited > longest_wait[ls_request.write]) begin
+        longest_wait[ls_request.write] = waited;
+        longest_reads[ls_request.write] = ls_request.reads;
+      end
+      if (waited == bound)
+        bound_reached[ls_request.write] = 1'b1;
+      if (least_margin[ls_request.write] < 0 || bound - waited < least_margin[ls_request.write])
+        least_margin[ls_request.write] = bound - waited;
+    end
+    if (verbose)
+      $display("[%0t] edge %0d: %s of beat %0d taken at edge %0d issues after %0d sets on its beat", $realtime,
+               edge_number, ls_request.write ? "load" : "unload", ls_request.addr, ls_request.take_edge,
+               ls_request.reads);
+    if (ls_request.write) begin
+      if (loads.exists(ls_request.load))
+        issue_load(ls_request.load);
+      return;
+    end
+    if (!unloads.exists(ls_request.unload))
+      return;
+    unloads[ls_request.unload].issue_edge = edge_number;
+    unloads[ls_request.unload].alone = unload_q.size() == 1;
+    if (!ls_request.in_range)
+      return;
+    for (int e = 0; e < 8; e++) begin
+      int x = ls_request.loc[e];
+      int slot = ls_request.unload * 8 + e;
+      unloads[ls_request.unload].freeze_edge[e] = 0;
+      unload_allowed[slot] = {};
+      unloads[ls_request.unload].unchecked[e] = !(mem_defined[x] || mem_maybe[x].size() > 0);
+      if (!unloads[ls_request.unload].unchecked[e])
+        unload_allowed[slot].push_back(mem_cur[x]);
+    end
+  endfunction
+
+  // a beat that no set reads from the sets in flight up to the given number of sets ahead
+  function automatic int quiet_beat(int window);
+    bit touched [int];
+    int beats = points_of_core() / 8;
+    int first = $urandom_range(0, beats - 1);
+    for (int i = accepted - DEPTH - 2; i < accepted + window; i++) begin
+      if (i < 0 || i >= walks[walk_size].size())
+        continue;
+      for (int l = 0; l < LANES; l++)
+        if (walks[walk_size][i].lanes[l])
+          touched[walks[walk_size][i].point[l] / 8] = 1'b1;
+    end
+    for (int k = 0; k < beats; k++)
+      if (!touched.exists((first + k) % beats))
+        return (first + k) % beats;
+    return first;
+  endfunction
+
+  // a beat in a row of the set offered the given number of edges on, which no set within 20 of it reads
+  function automatic int row_beat_of_set(int offset);
+    int index = accepted + ((opd_req_ready && (opd_request || lanes_percent == 100)) ? 1 : 0) + offset - 1;
+    bit touched [int];
+    if (!armed || index >= walks[walk_size].size())
+      return $urandom_range(0, points_of_core() / 8 - 1);
+    for (int i = index - 20; i <= index + 20; i++)
+      if (i >= 0 && i < walks[walk_size].size())
+        for (int l = 0; l < LANES; l++)
+          if (walks[walk_size][i].lanes[l])
+            touched[walks[walk_size][i].point[l] / 8] = 1'b1;
+    for (int l = 0; l < LANES; l++) begin
+      int row;
+      if (!walks[walk_size][index].lanes[l])
+        continue;
+      row = location_of(walk_size, walks[walk_size][index].point[l]) % ROWS;
+      for (int b = 2 * row; b <= 2 * row + 1; b++)
+        if (!touched.exists(b))
+          return b;
+    end
+    return walks[walk_size][index].point[0] / 8;
+  endfunction
+
+  // the beat of a point of a set of the walk, or any beat past its end
+  function automatic int beat_in_set(int index);
+    int lane = $urandom_range(0, LANES - 1);
+    if (!armed || index >= walks[walk_size].size())
+      return $urandom_range(0, points_of_core() / 8 - 1);
+    while (!walks[walk_size][index].lanes[lane])
+      lane = (lane + 1) % LANES;
+    return walks[walk_size][index].point[lane] / 8;
+  endfunction
+
+  // the beat of a point of the set that the lanes offer the given number of edges after this one
+  function automatic int beat_of_set(int offset);
+    return beat_in_set(accepted + ((opd_req_ready && (opd_request || lanes_percent == 100)) ? 1 : 0) + offset - 1);
+  endfunction
+
   // ==========================================================================
   // Core reset
   // ==========================================================================
@@ -716,6 +938,10 @@
     unload_q = {};
     ls_q = {};
     ls_presenting = 1'b0;
+    ls_request.valid = 1'b0;
+    unloads_taken = 0;
+    responses_taken = 0;
+    outstanding_before = 0;
     beat_q = {};
     armed = 1'b0;
     exact_ready = 1'b0;
@@ -883,6 +1109,13 @@
     if (unloads[id].presented)
       return;
     unloads[id].presented = 1'b1;
+    if (unloads[id].issue_edge < 0)
+      fail($sformatf("edge %0d: response of the unload taken at edge %0d before the unload could issue (interface 7.2)",
+                     edge_number, unloads[id].accept_edge));
+    else if (edge_number < unloads[id].issue_edge + 5 ||
+             (unloads[id].alone && edge_number != unloads[id].issue_edge + 5))
+      fail($sformatf("edge %0d: ls_rsp_valid of the unload taken at edge %0d and issued at edge %0d, expected from edge %0d on (interface 7.3)",
+                     edge_number, unloads[id].accept_edge, unloads[id].issue_edge, unloads[id].issue_edge + 4));
     foreach (sources[i])
       if (sources[i].id == unloads[id].source) begin
         sources[i].last_issue = edge_number - 5;
@@ -1165,9 +1398,18 @@
     // request ready against the walk
     if (rst_n && !in_reset_window())
       check_ready();
+    if (armed && rst_n && !in_reset_window() && !ready_seen) begin
+      request_since_arm |= request_waits(edge_number);
+      if (opd_req_ready) begin
+        ready_seen = 1'b1;
+        start_edge_time = $realtime + period_ns / 2.0 - 5.0 * period_ns;
+      end
+    end
 
     // load/unload request
     if (rst_n) begin
+      if (stream_kind >= 0 && !ls_presenting && ls_q.size() == 0)
+        ls_q.push_back('{write: 1'(stream_kind), addr: 8'd0, data: {16{$urandom}}});
       if (!ls_presenting && ls_q.size() > 0 && !size_changing &&
           $urandom_range(1, 100) <= ls_percent) begin
         ls_item_t item;
@@ -1177,13 +1419,28 @@
         ls_req_write = item.write;
         ls_req_addr = item.addr;
         ls_req_data = item.data;
+
+        // A chosen beat is placed against the walk on an idle port, which takes it at once.
+        case (target_mode)
+          1:       ls_req_addr = 8'(beat_of_set(1));
+          2:       ls_req_addr = 8'(row_beat_of_set(2));
+          3:       ls_req_addr = 8'(quiet_beat(140));
+          default: ;
+        endcase
+        target_mode = 0;
+        if (stream_kind >= 0)
+          ls_req_addr = 8'(beat_in_set(accepted + $urandom_range(0, 2)));
       end else if (!ls_presenting) begin
         ls_req_valid = 1'b0;
         ls_req_write = $urandom;
         ls_req_addr = (idle_addr >= 0) ? 8'(idle_addr) : 8'($urandom);
       end
     end
+    if (ls_req_ready && outstanding_before >= 5)
+      fail($sformatf("edge %0d: ls_req_ready high with %0d unloads outstanding (interface 7.2)", edge_number,
+                     outstanding_before));
     if (ls_req_valid && ls_req_ready) begin
+      take_request(ls_req_write, ls_req_addr);
       if (edge_number < last_ls_accept + 4)
         fail($sformatf("edge %0d: load/unload request taken %0d edges after the last one (interface 4.1)", edge_number,
                        edge_number - last_ls_accept));
@@ -1218,6 +1475,8 @@
       end
       opd_req_valid = opd_request;
     end
+    if (rst_n && !in_reset_window())
+      advance_request(opd_req_valid && opd_req_ready);
     if (opd_req_valid && opd_req_ready) begin
       opd_request = 1'b0;
       if (in_reset_window())
@@ -1245,7 +1504,10 @@
         wb_data = {32{$urandom}};
       end
     end
+    beat_taken_before = 1'b0;
     if (wb_valid && wb_ready) begin
+      int writes_before;
+      writes_before = await_write.size();
       if (edge_number >= reset_assert_edge + 3 && edge_number <= reset_release_edge + 2)
         fail($sformatf("edge %0d: write-back beat taken while the core is in reset", edge_number));
       if (keeper_holding) begin
@@ -1255,6 +1517,7 @@
         void'(beat_q.pop_front());
         take_beat();
       end
+      beat_taken_before = await_write.size() > writes_before;
     end
 
     // unload responses
@@ -1269,8 +1532,11 @@
       fail($sformatf("edge %0d: ls_rsp_valid dropped before its transfer (interface 2.2)", edge_number));
     if (rst_n)
       ls_rsp_ready = ($urandom_range(1, 100) <= rsp_ready_percent);
-    if (ls_rsp_valid && ls_rsp_ready)
+    if (ls_rsp_valid && ls_rsp_ready) begin
       check_response();
+      outstanding_before = unloads_taken - responses_taken + 1;
+    end else
+      outstanding_before = unloads_taken - responses_taken;
     rsp_was_waiting = ls_rsp_valid && !ls_rsp_ready;
     rsp_was_data = ls_rsp_data;
     addr_at_edge[edge_number % 16] = ls_req_addr;
@@ -1280,6 +1546,7 @@
     opd_set_t set;
     bit       hazard = 1'b0;
     bit       full;
+    bit       drop;
     if (!armed || accepted >= walks[walk_size].size()) begin
       if (opd_req_ready && !armed && !command_window)
         fail($sformatf("edge %0d: opd_req_ready high with no transform running (interface 3.6)", edge_number));
@@ -1292,11 +1559,16 @@
       if (set.lanes[l] && loc_busy[location_of(walk_size, set.point[l])] > 0)
         hazard = 1'b1;
     full = in_flight >= DEPTH;
+    drop = request_drop();
+    drops_seen += drop;
     if (opd_req_ready && (hazard || full) && accepted > 0)
       fail($sformatf("edge %0d: opd_req_ready high for set %0d with %s (interface 3.6)", edge_number, accepted,
                      hazard ? "a point awaiting its bank write" : "18 sets awaiting their bank write"));
-    if (exact_ready && !opd_req_ready && !hazard && !full) begin
-      fail($sformatf("edge %0d: opd_req_ready low for set %0d of stage %0d with no hazard and %0d sets in flight (interface 3.6)",
+    if (opd_req_ready && drop)
+      fail($sformatf("edge %0d: opd_req_ready high in the cycle after edge %0d, %0d edges after the request taken at edge %0d, which still waits (interface 7.2)",
+                     edge_number, edge_number - 1, edge_number - 1 - ls_request.take_edge, ls_request.take_edge));
+    if (exact_ready && !opd_req_ready && !hazard && !full && !drop) begin
+      fail($sformatf("edge %0d: opd_req_ready low for set %0d of stage %0d with no hazard or dropped cycle and %0d sets in flight (interface 3.6, 7.2)",
                      edge_number, accepted, set.stage, in_flight));
       if (verbose)
         foreach (flights[id])
@@ -1310,6 +1582,8 @@
   // ==========================================================================
 
   bit reg_busy = 1'b0;
+  realtime access_req_time = 0.0;            // reg_req raised for the last access
+  realtime access_ack_time = 0.0;            // its reg_ack seen
   bit command_window = 1'b0;
 
   realtime reg_reset_assert_time = 0.0;      // reg_rst_n is low from time 0
@@ -1351,6 +1625,7 @@
       limit = 8;
     reg_busy = 1'b1;
     reg_req = 1'b1;
+    access_req_time = $realtime;
     reg_write = write;
     reg_addr = addr;
     reg_wdata = write ? wdata : $urandom;
@@ -1364,6 +1639,7 @@
         return;
       end
       if (reg_ack) begin
+        access_ack_time = $realtime;
         rdata = reg_rdata;
         ok = 1'b1;
         if (write && rdata !== '0)
@@ -1405,10 +1681,13 @@
       cfg_size = value[1:0];
   endtask
 
-  // START and CLEAR with their effect on the model
-  task automatic command(input bit start, input bit clear, output bit ok, input bit chain = 1'b0);
+  // START and CLEAR with their effect on the model. COMMAND bit 2 is ignored.
+  task automatic command(input bit start, input bit clear, output bit ok, input bit chain = 1'b0,
+                         input bit bit2 = 1'b0);
     logic [31:0] unused;
     bit          resize;
+    bit          starting;
+    int          resets_before = core_reset_count;
 
     // The beat map follows the core's copy of SIZE, so no load or unload may be on its way when it changes.
     resize = (start || clear) && !armed && cfg_size != 3 && cfg_size != core_size;
@@ -1429,6 +1708,7 @@
       if (!start)
         set_flag(ST_STARTED, 1'b0);
     end
+    starting = start && !armed && cfg_size != 3;
     if (start) begin
       if (armed || cfg_size == 3) begin
         set_flag(ST_CMD_ERROR, 1'b1);
@@ -1439,25 +1719,42 @@
     if (clear && !armed && cfg_size != 3)
       core_size = cfg_size;
     last_command_time = $realtime;
-    reg_access(1'b1, REG_COMMAND, {30'd0, clear, start}, unused, ok, chain);
+    reg_access(1'b1, REG_COMMAND, {29'd0, bit2, clear, start}, unused, ok, chain);
     if (verbose)
-      $display("[%0t] edge %0d: command START %b CLEAR %b acknowledged %b, %0d sets accepted", $realtime,
-               edge_number, start, clear, ok, accepted);
+      $display("[%0t] edge %0d: command %0d acknowledged %b, %0d sets accepted", $realtime, edge_number,
+               {bit2, clear, start}, ok, accepted);
+    if (starting && ok && resets_before == core_reset_count)
+      check_start_edge();
     last_command_time = $realtime;
     touch_flags();
     command_window = 1'b0;
     size_changing = 1'b0;
   endtask
 
+  // With no request waiting, the first ready follows S + 4, and S lies between the START's reg_req and reg_ack.
+  task automatic check_start_edge();
+    realtime request_time = access_req_time;
+    realtime ack_time = access_ack_time;
+    wait_edges(6);
+    if (request_since_arm || !armed)
+      return;
+    if (!ready_seen)
+      fail($sformatf("edge %0d: no opd_req_ready 6 edges after the START acknowledge (interface 3.6)", edge_number));
+    else if (start_edge_time < request_time || start_edge_time > ack_time)
+      fail($sformatf("first opd_req_ready of the transform places START at %0t, outside its reg_req at %0t and reg_ack at %0t (interface 3.6)",
+                     start_edge_time, request_time, ack_time));
+  endtask
+
   function automatic void arm(int size);
     if (verbose)
       $display("[%0t] edge %0d: START of size %0d", $realtime, edge_number, size);
+    ready_seen = 1'b0;
+    request_since_arm = request_waits(edge_number);
     walk_size = size;
     core_size = size;
     armed = 1'b1;
     accepted = 0;
     written = 0;
-    transform_loads = 0;
     exact_ready = 1'b0;
     for (int s = 0; s < 6; s++) begin
       stage_first_accept[s] = -1;
@@ -1634,6 +1931,26 @@
     $display("FIGURE radix4_stage_cycles %0d", max_radix4_cycles);
     if (max_radix4_cycles > 135 || max_radix4_cycles < 0)
       fail($sformatf("radix-4 stage took %0d cycles, limit 135", max_radix4_cycles));
+
+    // the same transform with loads and unloads waiting all through it
+    max_radix4_cycles = -1;
+    lanes_percent = 100;
+    start_transform(0);
+    while (armed) begin
+      if (ls_q.size() == 0)
+        ls_q.push_back('{write: 1'($urandom), addr: 8'($urandom), data: {16{$urandom}}});
+      wait_edges(1);
+    end
+    finish_transform();
+    wait_ls_idle();
+    $display("FIGURE radix4_stage_cycles_traffic %0d", max_radix4_cycles);
+    if (max_radix4_cycles < 0)
+      fail("radix-4 stage with load/unload traffic not measured");
+    unloads_checked = 0;
+    unload_beats(256);
+    wait_ls_idle();
+    if (unloads_checked != 256)
+      fail($sformatf("%0d unload responses after the transform with traffic, 256 requested", unloads_checked));
   endtask
 
   task automatic run_size(int size);
@@ -1832,6 +2149,138 @@
       fail($sformatf("STATUS %h after CLEAR with START: WB_ERROR 0, STARTED 1 and DONE 1 expected", value));
     if (value[15:12] != 4)
       fail($sformatf("STATUS %h: STAGE %0d after a 1,200-point transform, expected 4", value, value[15:12]));
+
+    // COMMAND bit 2 alone is a command that changes no flag
+    command_bit2();
+  endtask
+
+  task automatic command_bit2();
+    logic [31:0] earlier;
+    logic [31:0] later;
+    bit          ok;
+    quiet_status(earlier);
+    command(1'b0, 1'b0, ok, 1'b0, 1'b1);
+    quiet_status(later);
+    if ((later & 32'h0000_F03F) !== (earlier & 32'h0000_F03F))
+      fail($sformatf("STATUS %h after COMMAND bit 2, %h before it (interface 7.5)", later, earlier));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Port turn cases
+  // --------------------------------------------------------------------------
+
+  // one request with its beat chosen against the walk, once the port is idle
+  task automatic chosen_request(int mode, bit write);
+    wait_ls_idle();
+    target_mode = mode;
+    ls_q.push_back('{write: write, addr: 8'd0, data: {16{$urandom}}});
+    wait (!ls_presenting && ls_q.size() == 0);
+  endtask
+
+  task automatic port_turn_cases();
+    int          taken;
+
+    // Longest waits, with each beat returned as late as the lanes may while they keep one beat on every edge.
+    // The unload's beat is read by the set at T + 1, and no set reads the load's beat from T - 20 on. The
+    // requests on the row of the set at T + 2 hold back no set.
+    bound_reached = '{1'b0, 1'b0};
+    lanes_percent = 100;
+    trip_min = 8;
+    trip_max = 8;
+    packed_beats = 1'b1;
+    start_transform(0);
+    wait (accepted >= 168);
+    chosen_request(3, 1'b1);
+    finish_transform();
+    start_transform(0);
+    wait (accepted >= 40);
+    chosen_request(1, 1'b0);
+    wait (accepted >= 200);
+    chosen_request(2, 1'b1);
+    wait (accepted >= 400);
+    chosen_request(2, 1'b0);
+    finish_transform();
+    packed_beats = 1'b0;
+    wait_ls_idle();
+    $display("longest waits: unload %0d edges after %0d sets on its beat, load %0d edges after %0d", longest_wait[0],
+             longest_reads[0], longest_wait[1], longest_reads[1]);
+    if (!bound_reached[0] || !bound_reached[1])
+      fail("test: the longest waits of interface 7.3 were not reached");
+
+    // Five unloads outstanding stop the load-store unit, and the lanes run a transform at full rate past its
+    // next request.
+    rsp_ready_percent = 0;
+    for (int i = 0; i < 7; i++)
+      ls_q.push_back('{write: 1'b0, addr: 8'($urandom), data: '0});
+    wait (unloads_taken - responses_taken == 5 && ls_presenting);
+    taken = unloads_taken;
+    max_radix4_cycles = -1;
+    whole_transform(0, 100, 8, 8);
+    if (unloads_taken != taken)
+      fail("a sixth unload was taken with five responses held (interface 7.2)");
+    if (max_radix4_cycles > 135)
+      fail($sformatf("radix-4 stage took %0d cycles with five responses held, limit 135", max_radix4_cycles));
+    rsp_ready_percent = 100;
+    wait_ls_idle();
+    rsp_ready_percent = 60;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Request stream
+  // --------------------------------------------------------------------------
+
+  // The lanes run at full rate while the load-store unit keeps a request waiting at every edge, each on the
+  // beat of a point of one of the next three sets. The drops alone may slow a radix-4 stage, to 142 cycles.
+  task automatic request_stream(bit write);
+    string kind = write ? "load" : "unload";
+    int    taken;
+    int    issued;
+    int    checked;
+
+    load_beats(256);
+    wait_ls_idle();
+    longest_wait = '{-1, -1};
+    longest_reads = '{-1, -1};
+    least_margin = '{-1, -1};
+    max_radix4_cycles = -1;
+    ls_percent = 100;
+    rsp_ready_percent = 100;
+    lanes_percent = 100;
+    trip_min = 1;
+    trip_max = 8;
+    taken = requests_taken;
+    issued = requests_issued;
+    checked = unloads_checked;
+    start_transform(0);
+    stream_kind = write;
+    wait (accepted >= walks[0].size() || !armed);
+    stream_kind = -1;
+    finish_transform();
+    wait_ls_idle();
+
+    $display("request stream of %0ss: %0d taken, %0d issued, longest wait %0d edges after %0d sets on its beat, closest to its bound by %0d edges",
+             kind, requests_taken - taken, requests_issued - issued, longest_wait[write], longest_reads[write],
+             least_margin[write]);
+    $display("FIGURE radix4_stage_cycles_%0ss %0d", kind, max_radix4_cycles);
+    $display("FIGURE %0s_wait_cycles %0d", kind, longest_wait[write]);
+    if (max_radix4_cycles < 0 || max_radix4_cycles > 142)
+      fail($sformatf("radix-4 stage took %0d cycles against a stream of %0ss, limit 142", max_radix4_cycles, kind));
+    if (requests_taken - taken < 10 || longest_wait[write] < 0)
+      fail($sformatf("test: %0d requests of the %0s stream taken", requests_taken - taken, kind));
+    if (request_waits(edge_number) || requests_issued - issued != requests_taken - taken)
+      fail($sformatf("%0d of %0d %0ss of the stream issued (interface 7.3)", requests_issued - issued,
+                     requests_taken - taken, kind));
+    if (!write && unloads_checked - checked != requests_taken - taken)
+      fail($sformatf("%0d responses to %0d unloads of the stream", unloads_checked - checked, requests_taken - taken));
+
+    // the memory that the loads leave
+    if (write) begin
+      checked = unloads_checked;
+      unload_beats(256);
+      wait_ls_idle();
+      if (unloads_checked - checked != 256)
+        fail($sformatf("%0d unload responses after the stream of loads, 256 requested", unloads_checked - checked));
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -1847,6 +2296,10 @@
     load_beats(256);
     wait_ls_idle();
 
+    // sustained transforms against unloads, then loads
+    request_stream(1'b0);
+    request_stream(1'b1);
+
     // pairs on one beat with no transform running
     rsp_ready_percent = 40;
     for (int i = 0; i < 16; i++) begin
@@ -1866,6 +2319,8 @@
     wait_ls_idle();
     rsp_ready_percent = 60;
 
+    port_turn_cases();
+
     // requests at every offset across the stage boundaries of 1,200 points
     for (int offset = -10; offset <= 10; offset++) begin
       lanes_percent = 60;
@@ -1892,13 +2347,16 @@
       wait_ls_idle();
     end
 
-    // out-of-range beats of 1,200 points, also right after a core reset and a new START
+    // out-of-range beats of 1,200 points while the lanes request every cycle, right after a core reset
     core_reset();
-    whole_transform(2, 100, 1, 8);
+    lanes_percent = 100;
+    start_transform(2);
     for (int i = 0; i < 6; i++) begin
       ls_q.push_back('{write: 1'b1, addr: 8'($urandom_range(150, 255)), data: {16{$urandom}}});
       ls_q.push_back('{write: 1'b0, addr: 8'($urandom_range(150, 255)), data: '0});
     end
+    finish_transform();
+    wait_ls_idle();
     unload_beats(150);
     wait_ls_idle();
   endtask
@@ -2041,11 +2499,11 @@
 
     // a command cut by the core reset before the core takes it
     keeper = 1'b0;
-    for (int trial = 0; trial < 3; trial++) begin
+    for (int trial = 0; trial < 4; trial++) begin
       lanes_percent = 100;
       set_size(0);
       fork
-        command(1'b1, 1'b0, ok);
+        command(trial < 3, 1'b0, ok, 1'b0, trial == 3);
         begin
           @(negedge reg_clk);
           core_reset();
@@ -2330,6 +2788,8 @@
       $display("FIGURE read_latency %0d", max_read_latency);
     $display("opm_tb: %0d sets checked, %0d unloads checked, %0d operand lanes checked in core resets, %0d errors",
              sets_seen, unloads_checked, reset_lanes_checked, errors);
+    $display("opm_tb: %0d dropped cycles checked, %0d requests taken, %0d issued", drops_seen, requests_taken,
+             requests_issued);
     if (errors == 0)
       $display("BENCH PASS");
     else

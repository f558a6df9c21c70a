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
 
@@ -253,6 +254,8 @@
     .access_bank_mask  (access_bank_mask),
     .access_clear      (access_clear),
     .issue_clear       (issue_clear),
+    .request_waiting   (request_waiting),
+    .load_issue        (load_issue),
     .unload_issue      (unload_issue),
     .operand_sent      (opd_valid),
     .beat_accept       (beat_accept),
@@ -296,6 +299,7 @@
     .place_free       (place_free),
     .load_issue       (load_issue),
     .unload_issue     (unload_issue),
+    .request_waiting  (request_waiting),
     .access_row       (access_row),
     .access_bank_mask (access_bank_mask),
     .hold_bank_mask   (hold_bank_mask),
--- a/rtl/opm_hazard.sv
+++ b/rtl/opm_hazard.sv
@@ -33,6 +33,8 @@
   input  logic [BANKS-1:0]                      access_bank_mask,
   output logic                                  access_clear,
   output logic                                  issue_clear,
+  input  logic                                  request_waiting,
+  input  logic                                  load_issue,
   input  logic                                  unload_issue,
 
   input  logic                                  operand_sent,
@@ -321,6 +323,9 @@
   logic hit_accept;
   logic row_hit_next;
   logic row_hit_q;
+  logic [3:0] wait_count_q;
+  logic ready_drop;
+  (* keep *) logic ready_enable;
   (* keep *) logic idle_clear;
   (* keep *) logic accept_clear;
   (* keep *) logic ready_idle;
@@ -357,8 +362,26 @@
   assign hit_accept   = after_valid & (after_hit | after_load_hit | after_next_q);
   assign row_hit_next = accept ? hit_accept : hit_idle;
 
+  // wait count of the load/unload request
   always_ff @(posedge clk) begin
-    opd_req_ready <= reset_early_n & reset_n & ready_next;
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
+  always_ff @(posedge clk) begin
+    opd_req_ready <= ready_enable & ready_next;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/opm_ls_port.sv
+++ b/rtl/opm_ls_port.sv
@@ -28,6 +28,7 @@
   output logic                                    place_free,
   input  logic                                    load_issue,
   input  logic                                    unload_issue,
+  output logic                                    request_waiting,
 
   output logic [ROW_WIDTH-1:0]                    access_row,
   output logic [BANKS-1:0]                        access_bank_mask,
@@ -54,6 +55,7 @@
   logic       checked_q;
   logic       take;
   logic       issue;
+  logic       place_left;
   logic       request_gated_clk;
 
   assign take  = ls_req_valid & ls_req_ready;
@@ -75,7 +77,7 @@
   end
 
   always_ff @(posedge clk) begin
-    ls_req_ready <= reset_early_n & reset_n & ~take & ~(request_valid_q & ~issue);
+    ls_req_ready <= reset_early_n & reset_n & ~take & ~(request_valid_q & ~issue) & place_left;
   end
 
   opm_clock_gate u_request_gate (
@@ -96,6 +98,7 @@
   assign load_eligible   = checked_q & request_write_q;
   assign unload_eligible = checked_q & ~request_write_q;
   assign access_row      = request_addr_q[7:1];
+  assign request_waiting = request_valid_q;
 
   // ==========================================================================
   // Beat map
@@ -159,17 +162,19 @@
     load_select      <= bank_select;
   end
 
-  // Until the map is registered a new load holds every bank of its row. The
-  // hold mask has a register of its own, so that its path across the die to
-  // the ready flop starts at a flop with no other load.
+  // Until the map is registered a new request holds every bank of its row.
+  // An unload holds its rows as a load does, because otherwise the lanes can
+  // keep one of them in flight whenever ready drops. The hold mask has a
+  // register of its own, so that its path across the die to the ready flop
+  // starts at a flop with no other load.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       hold_bank_mask <= '0;
     end else if (take) begin
-      hold_bank_mask <= {BANKS{ls_req_write}};
+      hold_bank_mask <= '1;
     end else if (issue) begin
       hold_bank_mask <= '0;
-    end else if (request_valid_q & request_write_q) begin
+    end else if (request_valid_q) begin
       hold_bank_mask <= mapped_q ? access_bank_mask : bank_mask;
     end else begin
       hold_bank_mask <= '0;
@@ -206,6 +211,12 @@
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

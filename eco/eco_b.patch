# ==============================================================================
# eco_b.patch : ECO B, sticky hazard-hold status flag
# ==============================================================================

--- a/rtl/opm.sv
+++ b/rtl/opm.sv
@@ -104,6 +104,7 @@
   logic                   cmd_error;
   logic                   started;
   logic [WALK_STAGE_WIDTH-1:0] stage;
+  logic                   hazard_flag;
 
   opm_cmd_sync u_cmd_sync (
     .clk             (clk),
@@ -123,6 +124,7 @@
     .cmd_error       (cmd_error),
     .started         (started),
     .stage           (STAGE_WIDTH'(stage)),
+    .hazard_flag     (hazard_flag),
     .status_request  (status_request),
     .status_word     (status_word),
     .status_ack      (status_ack)
@@ -266,7 +268,9 @@
     .wb_error          (wb_error_pulse),
     .read_valid        (read_valid),
     .read_row          (read_row),
-    .empty             (tracker_empty)
+    .empty             (tracker_empty),
+    .command_clear     (command_clear),
+    .hazard_flag       (hazard_flag)
   );
 
   // ==========================================================================
--- a/rtl/opm_cmd_sync.sv
+++ b/rtl/opm_cmd_sync.sv
@@ -26,6 +26,7 @@
   input  logic                   cmd_error,
   input  logic                   started,
   input  logic [STAGE_WIDTH-1:0] stage,
+  input  logic                   hazard_flag,
 
   output logic                   status_request,
   output logic [STAGE_WIDTH+6:0] status_word,
@@ -42,7 +43,7 @@
   logic                   sequence_q;
   logic                   status_load;
   logic [STAGE_WIDTH+5:0] status_hold_q;
-  (* keep *) logic        hazard_flag_q;
+  logic                   hazard_flag_q;
 
   // synchronizers
   opm_reset_sync u_reg_reset_sync (
@@ -126,7 +127,7 @@
       if (status_load) begin
         status_request <= 1'b1;
         status_hold_q  <= {sequence_q, stage, started, cmd_error, wb_error, done, busy};
-        hazard_flag_q  <= 1'b0;
+        hazard_flag_q  <= hazard_flag;
       end else if (status_ack_sync) begin
         status_request <= 1'b0;
       end
--- a/rtl/opm_hazard.sv
+++ b/rtl/opm_hazard.sv
@@ -48,7 +48,10 @@
   output logic [BANKS-1:0]                      read_valid,
   output logic [BANKS-1:0][ROW_WIDTH-1:0]       read_row,
 
-  output logic                                  empty
+  output logic                                  empty,
+
+  input  logic                                  command_clear,
+  output logic                                  hazard_flag
 );
 
   localparam int POINTER_WIDTH = $clog2(DEPTH);
@@ -319,18 +322,15 @@
   logic idle_load_hit;
   logic ready_accept;
   logic ready_next;
-  logic hit_idle;
-  logic hit_accept;
-  logic row_hit_next;
-  logic row_hit_q;
   logic [3:0] wait_count_q;
   logic ready_drop;
   (* keep *) logic ready_enable;
+  logic lanes_held;
+  logic hazard_hold_q;
   (* keep *) logic idle_clear;
   (* keep *) logic accept_clear;
   (* keep *) logic ready_idle;
   (* keep *) logic ready_valid;
-  (* keep *) logic hazard_hold_q;
 
   // tracker full after the next edge, without and with an acceptance
   always_ff @(posedge clk) begin
@@ -357,11 +357,6 @@
   assign ready_valid  = opd_req_ready ? ready_accept : ready_idle;
   assign ready_next   = opd_req_valid ? ready_valid : ready_idle;
 
-  // row hit for the hazard-hold flop
-  assign hit_idle     = next_valid ? (next_hit | next_load_hit) : after_valid & (after_hit | after_load_hit);
-  assign hit_accept   = after_valid & (after_hit | after_load_hit | after_next_q);
-  assign row_hit_next = accept ? hit_accept : hit_idle;
-
   // wait count of the load/unload request
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -384,16 +379,21 @@
     opd_req_ready <= ready_enable & ready_next;
   end
 
+  // sticky hazard-hold flag
+  // Every hold of an offered set counts, whatever turned ready off. A hold at
+  // the edge that executes CLEAR wins over the clear, so no hold is lost.
+  assign lanes_held = opd_req_valid & ~opd_req_ready & running & next_valid;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      row_hit_q     <= 1'b0;
       hazard_hold_q <= 1'b0;
     end else begin
-      row_hit_q     <= row_hit_next;
-      hazard_hold_q <= opd_req_valid & ~opd_req_ready & row_hit_q;
+      hazard_hold_q <= lanes_held | (hazard_hold_q & ~command_clear);
     end
   end
 
+  assign hazard_flag = hazard_hold_q;
+
   // ==========================================================================
   // Issue register
   // ==========================================================================

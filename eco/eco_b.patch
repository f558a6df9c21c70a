# ==============================================================================
# eco_b.patch : ECO B, sticky hazard-hold status flag
# ==============================================================================

--- a/rtl/opm.sv
+++ b/rtl/opm.sv
@@ -69,6 +69,7 @@
   logic                   command_request;
   logic                   held_start;
   logic                   held_clear;
+  logic                   held_clear_hazard;
   logic [1:0]             held_size;
   logic                   command_ack;
   logic                   status_request;
@@ -76,26 +77,28 @@
   logic                   status_ack;
   logic                   command_start;
   logic                   command_clear;
+  logic                   command_clear_hazard;
   logic [1:0]             command_size;
 
   opm_reg_port u_reg_port (
-    .reg_clk         (reg_clk),
-    .reg_reset_in_n  (reg_rst_n),
-    .core_reset_in_n (rst_n),
-    .reg_req         (reg_req),
-    .reg_write       (reg_write),
-    .reg_addr        (reg_addr),
-    .reg_wdata       (reg_wdata[1:0]),
-    .reg_ack         (reg_ack),
-    .reg_rdata       (reg_rdata),
-    .command_request (command_request),
-    .held_start      (held_start),
-    .held_clear      (held_clear),
-    .held_size       (held_size),
-    .command_ack     (command_ack),
-    .status_request  (status_request),
-    .status_word     (status_word),
-    .status_ack      (status_ack)
+    .reg_clk           (reg_clk),
+    .reg_reset_in_n    (reg_rst_n),
+    .core_reset_in_n   (rst_n),
+    .reg_req           (reg_req),
+    .reg_write         (reg_write),
+    .reg_addr          (reg_addr),
+    .reg_wdata         (reg_wdata[2:0]),
+    .reg_ack           (reg_ack),
+    .reg_rdata         (reg_rdata),
+    .command_request   (command_request),
+    .held_start        (held_start),
+    .held_clear        (held_clear),
+    .held_clear_hazard (held_clear_hazard),
+    .held_size         (held_size),
+    .command_ack       (command_ack),
+    .status_request    (status_request),
+    .status_word       (status_word),
+    .status_ack        (status_ack)
   );
 
   logic                   running;
@@ -104,28 +107,32 @@
   logic                   cmd_error;
   logic                   started;
   logic [WALK_STAGE_WIDTH-1:0] stage;
+  logic                   hazard_flag;
 
   opm_cmd_sync u_cmd_sync (
-    .clk             (clk),
-    .reset_n         (reset_n),
-    .reg_reset_in_n  (reg_rst_n),
-    .command_request (command_request),
-    .held_start      (held_start),
-    .held_clear      (held_clear),
-    .held_size       (held_size),
-    .command_ack     (command_ack),
-    .command_start   (command_start),
-    .command_clear   (command_clear),
-    .command_size    (command_size),
-    .busy            (running),
-    .done            (done),
-    .wb_error        (wb_error),
-    .cmd_error       (cmd_error),
-    .started         (started),
-    .stage           (STAGE_WIDTH'(stage)),
-    .status_request  (status_request),
-    .status_word     (status_word),
-    .status_ack      (status_ack)
+    .clk                  (clk),
+    .reset_n              (reset_n),
+    .reg_reset_in_n       (reg_rst_n),
+    .command_request      (command_request),
+    .held_start           (held_start),
+    .held_clear           (held_clear),
+    .held_clear_hazard    (held_clear_hazard),
+    .held_size            (held_size),
+    .command_ack          (command_ack),
+    .command_start        (command_start),
+    .command_clear        (command_clear),
+    .command_clear_hazard (command_clear_hazard),
+    .command_size         (command_size),
+    .busy                 (running),
+    .done                 (done),
+    .wb_error             (wb_error),
+    .cmd_error            (cmd_error),
+    .started              (started),
+    .stage                (STAGE_WIDTH'(stage)),
+    .hazard_flag          (hazard_flag),
+    .status_request       (status_request),
+    .status_word          (status_word),
+    .status_ack           (status_ack)
   );
 
   // ==========================================================================
@@ -266,7 +273,10 @@
     .wb_error          (wb_error_pulse),
     .read_valid        (read_valid),
     .read_row          (read_row),
-    .empty             (tracker_empty)
+    .empty             (tracker_empty),
+    .command_clear     (command_clear),
+    .hazard_clear      (command_clear_hazard),
+    .hazard_flag       (hazard_flag)
   );
 
   // ==========================================================================
--- a/rtl/opm_cmd_sync.sv
+++ b/rtl/opm_cmd_sync.sv
@@ -13,11 +13,13 @@
   input  logic                   command_request,
   input  logic                   held_start,
   input  logic                   held_clear,
+  input  logic                   held_clear_hazard,
   input  logic [1:0]             held_size,
   output logic                   command_ack,
 
   output logic                   command_start,
   output logic                   command_clear,
+  output logic                   command_clear_hazard,
   output logic [1:0]             command_size,
 
   input  logic                   busy,
@@ -26,6 +28,7 @@
   input  logic                   cmd_error,
   input  logic                   started,
   input  logic [STAGE_WIDTH-1:0] stage,
+  input  logic                   hazard_flag,
 
   output logic                   status_request,
   output logic [STAGE_WIDTH+6:0] status_word,
@@ -42,7 +45,7 @@
   logic                   sequence_q;
   logic                   status_load;
   logic [STAGE_WIDTH+5:0] status_hold_q;
-  (* keep *) logic        hazard_flag_q;
+  logic                   hazard_flag_q;
 
   // synchronizers
   opm_reset_sync u_reg_reset_sync (
@@ -73,14 +76,16 @@
 
   always_ff @(posedge clk) begin
     if (!handshake_reset_n) begin
-      command_valid_q <= 1'b0;
-      command_start   <= 1'b0;
-      command_clear   <= 1'b0;
-      command_size    <= '0;
+      command_valid_q      <= 1'b0;
+      command_start        <= 1'b0;
+      command_clear        <= 1'b0;
+      command_clear_hazard <= 1'b0;
+      command_size         <= '0;
     end else begin
-      command_valid_q <= execute;
-      command_start   <= execute & held_start;
-      command_clear   <= execute & held_clear;
+      command_valid_q      <= execute;
+      command_start        <= execute & held_start;
+      command_clear        <= execute & held_clear;
+      command_clear_hazard <= execute & held_clear_hazard;
       if (execute) begin
         command_size <= held_size;
       end
@@ -126,7 +131,7 @@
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
@@ -48,7 +48,11 @@
   output logic [BANKS-1:0]                      read_valid,
   output logic [BANKS-1:0][ROW_WIDTH-1:0]       read_row,
 
-  output logic                                  empty
+  output logic                                  empty,
+
+  input  logic                                  command_clear,
+  input  logic                                  hazard_clear,
+  output logic                                  hazard_flag
 );
 
   localparam int POINTER_WIDTH = $clog2(DEPTH);
@@ -319,18 +323,15 @@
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
@@ -357,11 +358,6 @@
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
@@ -384,16 +380,21 @@
     opd_req_ready <= ready_enable & ready_next;
   end
 
+  // sticky hazard-hold flag
+  // Every hold of an offered set counts, whatever turned ready off. A hold at
+  // the edge that executes a clear wins over it, so no hold is lost.
+  assign lanes_held = opd_req_valid & ~opd_req_ready & running & next_valid;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      row_hit_q     <= 1'b0;
       hazard_hold_q <= 1'b0;
     end else begin
-      row_hit_q     <= row_hit_next;
-      hazard_hold_q <= opd_req_valid & ~opd_req_ready & row_hit_q;
+      hazard_hold_q <= lanes_held | (hazard_hold_q & ~command_clear & ~hazard_clear);
     end
   end
 
+  assign hazard_flag = hazard_hold_q;
+
   // ==========================================================================
   // Issue register
   // ==========================================================================
--- a/rtl/opm_reg_port.sv
+++ b/rtl/opm_reg_port.sv
@@ -13,13 +13,14 @@
   input  logic                   reg_req,
   input  logic                   reg_write,
   input  logic [5:0]             reg_addr,
-  input  logic [1:0]             reg_wdata,
+  input  logic [2:0]             reg_wdata,
   output logic                   reg_ack,
   output logic [31:0]            reg_rdata,
 
   output logic                   command_request,
   output logic                   held_start,
   output logic                   held_clear,
+  output logic                   held_clear_hazard,
   output logic [1:0]             held_size,
   input  logic                   command_ack,
 
@@ -33,7 +34,7 @@
   localparam logic [5:0]  ADDRESS_CONFIG  = 6'h01;
   localparam logic [5:0]  ADDRESS_COMMAND = 6'h02;
   localparam logic [5:0]  ADDRESS_STATUS  = 6'h03;
-  localparam logic [31:0] ID_VALUE        = 32'h4F50_1001;
+  localparam logic [31:0] ID_VALUE        = 32'h4F50_1002;
 
   logic                   reset_early_n;
   logic                   reset_n;
@@ -44,7 +45,7 @@
   logic                   pending_q;
   logic                   write_q;
   logic [5:0]             address_q;
-  logic [1:0]             data_q;
+  logic [2:0]             data_q;
   logic                   capture;
   logic                   is_command;
   logic                   respond;
@@ -162,13 +163,15 @@
   // command holding flip-flops
   always_ff @(posedge reg_clk) begin
     if (!reset_n) begin
-      held_start <= 1'b0;
-      held_clear <= 1'b0;
-      held_size  <= '0;
+      held_start        <= 1'b0;
+      held_clear        <= 1'b0;
+      held_clear_hazard <= 1'b0;
+      held_size         <= '0;
     end else if (command_raise) begin
-      held_start <= data_q[0];
-      held_clear <= data_q[1];
-      held_size  <= config_size_q;
+      held_start        <= data_q[0];
+      held_clear        <= data_q[1];
+      held_clear_hazard <= data_q[2];
+      held_size         <= config_size_q;
     end
   end
 
@@ -177,7 +180,7 @@
     if (!reset_n) begin
       config_size_q <= '0;
     end else if (respond & write_q & (address_q == ADDRESS_CONFIG)) begin
-      config_size_q <= data_q;
+      config_size_q <= data_q[1:0];
     end
   end
 

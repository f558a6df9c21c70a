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
@@ -262,7 +269,10 @@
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
@@ -134,7 +139,7 @@
   always_ff @(posedge clk) begin
     if (status_load) begin
       status_hold_q <= {sequence_q, stage, started, cmd_error, wb_error, done, busy};
-      hazard_flag_q <= 1'b0;
+      hazard_flag_q <= hazard_flag;
     end
   end
 
--- a/rtl/opm_hazard.sv
+++ b/rtl/opm_hazard.sv
@@ -45,7 +45,11 @@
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
@@ -295,18 +299,15 @@
   logic full_accept_q;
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
@@ -332,11 +333,6 @@
   assign ready_valid  = opd_req_ready ? ready_accept : ready_idle;
   assign ready_next   = opd_req_valid ? ready_valid : ready_idle;
 
-  // row hit for the hazard-hold flop
-  assign hit_idle     = next_valid ? next_hit : after_valid & after_hit;
-  assign hit_accept   = after_valid & (after_hit | after_next_q);
-  assign row_hit_next = accept ? hit_accept : hit_idle;
-
   // wait count of the load/unload request
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -359,16 +355,21 @@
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
 
--- a/tb/opm_ref_pkg.sv
+++ b/tb/opm_ref_pkg.sv
@@ -572,8 +572,8 @@
   localparam int ST_STALE       = 7;
   localparam int ST_CORE_RESET  = 8;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4F50_1001;
-  localparam logic [31:0] STATUS_ZEROES = 32'hFFFF_0E40;
+  localparam logic [31:0] ID_VALUE      = 32'h4F50_1002;
+  localparam logic [31:0] STATUS_ZEROES = 32'hFFFF_0E00;
 
   localparam logic [5:0] REG_ID      = 6'h00;
   localparam logic [5:0] REG_CONFIG  = 6'h01;
--- a/tb/opm_tb.sv
+++ b/tb/opm_tb.sv
@@ -856,6 +856,85 @@
   endfunction
 
   // ==========================================================================
+  // Hazard flag
+  // ==========================================================================
+
+  // A hold is placed by its clk edge, and a clearing command by its reg_req and reg_ack. The power-up reset
+  // counts as a clear at time 0.
+  localparam realtime NOT_YET = 1.0e15;
+
+  realtime hold_last = -1.0;               // latest hold, or edge that may be one
+  realtime hold_first_sure = NOT_YET;      // first hold after the reg_ack of the last clear
+  realtime clear_request = 0.0;            // reg_req of the last clear
+  bit      clear_open = 1'b0;              // a clear is between its reg_req and reg_ack
+  bit      clear_unsure = 1'b0;            // a clear was cut by the register reset
+  realtime command_request = -1.0;         // reg_req of the last acknowledged command
+  bit      reg_reset_fresh = 1'b0;         // no status word or command seen since the register reset
+  bit [2:0] ready_reasons = '0;            // drop, full, hazard at this edge
+  bit [2:0] hold_kinds = '0;               // reasons met at holds since the test cleared them
+  int      holds_counted = 0;
+  int      flag_reads_checked = 0;
+  int      flag_reads_decided = 0;
+
+  // An offered set that is not accepted. Before the first ready of a transform with a request waiting, the
+  // edge may or may not be a hold.
+  function automatic void note_hold();
+    realtime at = $realtime + period_ns / 2.0;
+    if (!opd_req_valid || opd_req_ready || !armed || accepted >= walks[walk_size].size())
+      return;
+    if (!ready_seen) begin
+      if (request_since_arm || request_waits(edge_number))
+        hold_last = at;
+      return;
+    end
+    hold_last = at;
+    holds_counted++;
+    hold_kinds |= ready_reasons;
+    if (!clear_open && hold_first_sure == NOT_YET)
+      hold_first_sure = at;
+  endfunction
+
+  function automatic void clear_done(bit ok, realtime request_time);
+    clear_open = 1'b0;
+    hold_first_sure = NOT_YET;
+    clear_unsure = !ok;
+    if (ok && request_time > clear_request)
+      clear_request = request_time;
+  endfunction
+
+  function automatic void flag_core_reset(bit released);
+    hold_first_sure = NOT_YET;
+    reg_reset_fresh = 1'b0;
+    if (released)
+      clear_done(1'b1, last_reset_time);
+  endfunction
+
+  function automatic void check_hazard_flag(logic [31:0] value, realtime request_time);
+    bit      stale = value[ST_STALE];
+    bit      seen = value[ST_HAZARD];
+    realtime first_sample = request_time + reg_period_ns / 2.0;
+    realtime since = (hold_first_sure > reg_reset_release_time) ? hold_first_sure : reg_reset_release_time;
+    bit      reported;
+    bit      cleared;
+    reported = hold_first_sure != NOT_YET &&
+               (first_sample - since >= 11.0 * reg_period_ns || (!stale && command_request > since));
+    cleared = !stale && !clear_unsure && hold_last < clear_request;
+    flag_reads_checked++;
+    flag_reads_decided += reported || cleared;
+    if (reg_reset_fresh && stale && seen)
+      fail($sformatf("STATUS %h: HAZARD_FLAG 1 before the first status word after the register reset (interface 7.6)",
+                     value));
+    if (reported && !seen)
+      fail($sformatf("STATUS %h: HAZARD_FLAG 0, but the lanes were held at %0t after the last clear (interface 7.6)",
+                     value, hold_first_sure));
+    if (cleared && seen)
+      fail($sformatf("STATUS %h: HAZARD_FLAG 1 with no hold since the clear requested at %0t, last hold at %0t (interface 7.6)",
+                     value, clear_request, hold_last));
+    if (!stale)
+      reg_reset_fresh = 1'b0;
+  endfunction
+
+  // ==========================================================================
   // Core reset
   // ==========================================================================
 
@@ -1336,6 +1415,7 @@
       opd_req_valid = 1'b0;
       ls_req_valid = 1'b0;
       ls_rsp_ready = 1'b0;
+      flag_core_reset(1'b0);
       plan_reset_outputs();
       model_core_reset();
       if (keeper) begin
@@ -1357,6 +1437,7 @@
         core_resetting = 1'b0;
         reset_release_edge = edge_number;
         release_reset_outputs();
+        flag_core_reset(1'b1);
         if (verbose)
           $display("[%0t] edge %0d: core reset released", $realtime, edge_number);
         if (after_reset_access) begin
@@ -1425,6 +1506,7 @@
           1:       ls_req_addr = 8'(beat_of_set(1));
           2:       ls_req_addr = 8'(row_beat_of_set(2));
           3:       ls_req_addr = 8'(quiet_beat(140));
+          4:       ls_req_addr = 8'(beat_of_set(3));
           default: ;
         endcase
         target_mode = 0;
@@ -1475,8 +1557,10 @@
       end
       opd_req_valid = opd_request;
     end
-    if (rst_n && !in_reset_window())
+    if (rst_n && !in_reset_window()) begin
+      note_hold();
       advance_request(opd_req_valid && opd_req_ready);
+    end
     if (opd_req_valid && opd_req_ready) begin
       opd_request = 1'b0;
       if (in_reset_window())
@@ -1561,6 +1645,7 @@
     full = in_flight >= DEPTH;
     drop = request_drop();
     drops_seen += drop;
+    ready_reasons = {drop, full, hazard};
     if (opd_req_ready && (hazard || full) && accepted > 0)
       fail($sformatf("edge %0d: opd_req_ready high for set %0d with %s (interface 3.6)", edge_number, accepted,
                      hazard ? "a point awaiting its bank write" : "18 sets awaiting their bank write"));
@@ -1669,8 +1754,10 @@
   task automatic reg_read(input logic [5:0] addr, output logic [31:0] value, input bit chain = 1'b0);
     bit ok;
     reg_access(1'b0, addr, '0, value, ok, chain);
-    if (ok && addr == REG_STATUS)
+    if (ok && addr == REG_STATUS) begin
       check_status(value);
+      check_hazard_flag(value, access_req_time);
+    end
   endtask
 
   task automatic reg_write_word(input logic [5:0] addr, input logic [31:0] value, input bit chain = 1'b0);
@@ -1681,7 +1768,7 @@
       cfg_size = value[1:0];
   endtask
 
-  // START and CLEAR with their effect on the model. COMMAND bit 2 is ignored.
+  // START, CLEAR and CLEAR_HAZARD (bit 2) with their effect on the model
   task automatic command(input bit start, input bit clear, output bit ok, input bit chain = 1'b0,
                          input bit bit2 = 1'b0);
     logic [31:0] unused;
@@ -1719,7 +1806,13 @@
     if (clear && !armed && cfg_size != 3)
       core_size = cfg_size;
     last_command_time = $realtime;
+    reg_reset_fresh = 1'b0;
+    clear_open |= clear || bit2;
     reg_access(1'b1, REG_COMMAND, {29'd0, bit2, clear, start}, unused, ok, chain);
+    if (clear || bit2)
+      clear_done(ok, access_req_time);
+    if (ok)
+      command_request = access_req_time;
     if (verbose)
       $display("[%0t] edge %0d: command %0d acknowledged %b, %0d sets accepted", $realtime, edge_number,
                {bit2, clear, start}, ok, accepted);
@@ -1811,6 +1904,7 @@
       $display("[%0t] register reset for %0d cycles", $realtime, cycles);
     reg_reset_assert_time = $realtime;
     last_reset_time = $realtime;
+    reg_reset_fresh = 1'b1;
     cfg_size = 0;
     set_flag(ST_CMD_DROPPED, 1'b0);
     repeat (cycles) @(posedge reg_clk);
@@ -1931,6 +2025,7 @@
     $display("FIGURE radix4_stage_cycles %0d", max_radix4_cycles);
     if (max_radix4_cycles > 135 || max_radix4_cycles < 0)
       fail($sformatf("radix-4 stage took %0d cycles, limit 135", max_radix4_cycles));
+    expect_flag("after a transform with no hold", 1'b0);
 
     // the same transform with loads and unloads waiting all through it
     max_radix4_cycles = -1;
@@ -1946,6 +2041,7 @@
     $display("FIGURE radix4_stage_cycles_traffic %0d", max_radix4_cycles);
     if (max_radix4_cycles < 0)
       fail("radix-4 stage with load/unload traffic not measured");
+    expect_flag("after unloads during a transform at full rate", 1'b1);
     unloads_checked = 0;
     unload_beats(256);
     wait_ls_idle();
@@ -2152,6 +2248,7 @@
 
     // COMMAND bit 2 alone is a command that changes no flag
     command_bit2();
+    hazard_flag_commands();
   endtask
 
   task automatic command_bit2();
@@ -2284,6 +2381,173 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Hazard flag cases
+  // --------------------------------------------------------------------------
+
+  localparam bit [2:0] BY_NONE   = 3'b000;
+  localparam bit [2:0] BY_HAZARD = 3'b001;
+  localparam bit [2:0] BY_FULL   = 3'b010;
+  localparam bit [2:0] BY_DROP   = 3'b100;
+
+  int case_holds = 0;
+
+  task automatic expect_flag(string when, bit expected);
+    logic [31:0] value;
+    quiet_status(value);
+    if (value[ST_HAZARD] !== expected)
+      fail($sformatf("STATUS %h: HAZARD_FLAG %b %s, expected %b (interface 7.5)", value, value[ST_HAZARD], when,
+                     expected));
+  endtask
+
+  task automatic clear_hazard();
+    bit ok;
+    command(1'b0, 1'b0, ok, 1'b0, 1'b1);
+    expect_flag("after CLEAR_HAZARD", 1'b0);
+    hold_kinds = '0;
+    case_holds = holds_counted;
+  endtask
+
+  // the reasons met at the holds since the last clear_hazard
+  task automatic expect_kinds(string name, bit [2:0] kinds);
+    $display("hold case %s: %0d holds, reasons %b", name, holds_counted - case_holds, hold_kinds);
+    if (hold_kinds != kinds)
+      fail($sformatf("test: the holds of case %s met reasons %b, not %b alone", name, hold_kinds, kinds));
+    expect_flag({"after case ", name}, kinds != BY_NONE);
+  endtask
+
+  // Each kind of hold alone sets the flag. A point of the next set awaiting its bank write cannot be made
+  // at the ports, because sets that share a point are 20 sets apart and the tracker holds 18.
+  task automatic hold_kind_cases();
+    rsp_ready_percent = 100;
+    lanes_percent = 100;
+    trip_min = 1;
+    trip_max = 8;
+
+    // dropped cycle: an unload of a beat that no set reads issues at the drop after T + 16
+    clear_hazard();
+    start_transform(0);
+    wait (accepted >= 168);
+    chosen_request(3, 1'b0);
+    finish_transform();
+    expect_kinds("dropped cycle", BY_DROP);
+
+    // The set at T + 3 reads the unload's beat and is not held. The unload waits for its write and then
+    // for a dropped cycle.
+    clear_hazard();
+    start_transform(0);
+    wait (accepted >= 40);
+    chosen_request(4, 1'b0);
+    finish_transform();
+    expect_kinds("set on the unload's beat", BY_DROP);
+
+    // The set at T + 2 shares the unload's row and is not held. The lanes pause after T + 3, and the unload
+    // issues then, before any dropped cycle.
+    clear_hazard();
+    start_transform(0);
+    wait (accepted >= 420);
+    chosen_request(2, 1'b0);
+    wait (edge_number >= ls_request.take_edge + 3);
+    lanes_percent = 0;
+    wait_edges(6);
+    lanes_percent = 100;
+    finish_transform();
+    expect_kinds("set on the unload's row", BY_NONE);
+
+    // full tracker
+    clear_hazard();
+    whole_transform(0, 100, 12, 12);
+    expect_kinds("full tracker", BY_FULL);
+    trip_min = 1;
+    trip_max = 8;
+
+    // a beat out of range waits for a dropped cycle and holds no set
+    clear_hazard();
+    lanes_percent = 100;
+    start_transform(2);
+    wait (accepted >= 40);
+    ls_q.push_back('{write: 1'b0, addr: 8'd200, data: '0});
+    finish_transform();
+    wait_ls_idle();
+    expect_kinds("unload out of range", BY_DROP);
+    rsp_ready_percent = 60;
+  endtask
+
+  // CLEAR_HAZARD, CLEAR and START with CLEAR_HAZARD against the other flags
+  task automatic hazard_flag_commands();
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    bit          ok;
+    realtime     release_time;
+
+    // a command cut by a core reset sets CMD_DROPPED
+    lanes_percent = 100;
+    set_size(0);
+    fork
+      command(1'b0, 1'b0, ok);
+      begin
+        @(negedge reg_clk);
+        core_reset();
+      end
+    join
+    set_flag(ST_CMD_DROPPED, 1'b1);
+    touch_flags();
+
+    // the flag set by a full tracker stays set, through later commands and writes
+    whole_transform(0, 100, 12, 12);
+    expect_flag("after holds of a full tracker", 1'b1);
+    whole_transform(0, 100, 8, 8);
+    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
+    reg_write_word(REG_CONFIG, 32'd0);
+    expect_flag("after a START and register writes", 1'b1);
+
+    // a read right after a command returns the flag of the last word
+    command(1'b0, 1'b0, ok);
+    reg_read(REG_STATUS, value, 1'b1);
+    if (!value[ST_HAZARD])
+      fail($sformatf("STATUS %h read right after a command: HAZARD_FLAG 0 (interface 7.6)", value));
+    if (!value[ST_STALE])
+      $display("registers: the read after the command was not stale");
+
+    // CLEAR_HAZARD leaves every other flag, CONFIG and the core's size
+    stray_beat();
+    reg_write_word(REG_CONFIG, 32'd3);
+    command(1'b1, 1'b0, ok);
+    reg_write_word(REG_CONFIG, 32'd1);
+    quiet_status(earlier);
+    if ((earlier & 32'h0000_007E) != 32'h0000_007E)
+      fail($sformatf("STATUS %h: DONE, WB_ERROR, CMD_ERROR, CMD_DROPPED, STARTED and HAZARD_FLAG must be 1 before CLEAR_HAZARD",
+                     earlier));
+    command(1'b0, 1'b0, ok, 1'b0, 1'b1);
+    quiet_status(later);
+    if (later[ST_HAZARD] || (later & 32'h0000_F03F) !== (earlier & 32'h0000_F03F))
+      fail($sformatf("STATUS %h after CLEAR_HAZARD, %h before it (interface 7.5)", later, earlier));
+    reg_read(REG_CONFIG, value);
+    expect_word("CONFIG after CLEAR_HAZARD", value, 32'd1);
+    unload_beats(256);
+    wait_ls_idle();
+
+    // START with CLEAR_HAZARD starts with a clean flag and keeps the error flags
+    reg_write_word(REG_CONFIG, 32'd0);
+    whole_transform(0, 100, 12, 12);
+    expect_flag("after holds of a full tracker", 1'b1);
+    trip_max = 8;
+    trip_min = 8;
+    command(1'b1, 1'b0, ok, 1'b0, 1'b1);
+    finish_transform();
+    quiet_status(value);
+    if (value[ST_HAZARD] || !value[ST_WB_ERROR] || !value[ST_CMD_ERROR] || !value[ST_DONE])
+      fail($sformatf("STATUS %h after COMMAND 5: HAZARD_FLAG 0, WB_ERROR, CMD_ERROR and DONE 1 expected (interface 7.5)",
+                     value));
+
+    // CLEAR clears the flag with the others
+    whole_transform(0, 100, 12, 12);
+    expect_flag("after holds of a full tracker", 1'b1);
+    command(1'b0, 1'b1, ok);
+    expect_flag("after CLEAR", 1'b0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Load/unload run
   // --------------------------------------------------------------------------
 
@@ -2320,6 +2584,7 @@
     rsp_ready_percent = 60;
 
     port_turn_cases();
+    hold_kind_cases();
 
     // requests at every offset across the stage boundaries of 1,200 points
     for (int offset = -10; offset <= 10; offset++) begin
@@ -2561,11 +2826,20 @@
     load_beats(256);
     wait_ls_idle();
 
+    // The core keeps the flag, which reads 0 until the first status word after the reset.
+    whole_transform(0, 100, 12, 12);
+    expect_flag("after holds of a full tracker", 1'b1);
+    reg_reset_pulse(3);
+    reg_read(REG_STATUS, value);
+    expect_flag("after the register reset", 1'b1);
+
     // in mid-traffic, across status transfers
     lanes_percent = 80;
     trip_min = 1;
     trip_max = 8;
     start_transform(0);
+    repeat (40)
+      ls_q.push_back('{write: 1'($urandom), addr: 8'($urandom), data: {16{$urandom}}});
     for (int k = 0; k < 12; k++) begin
       fork
         reg_read(REG_STATUS, value);
@@ -2730,10 +3004,12 @@
         end
         begin
           while (armed) begin
-            case ($urandom_range(0, 5))
+            case ($urandom_range(0, 7))
               0:       reg_read(REG_CONFIG, value);
               1:       if (armed && accepted + 200 < walks[walk_size].size())
                          command(1'b1, 1'b0, ok);
+              2:       command(1'b0, 1'b0, ok, 1'b0, 1'b1);
+              3:       command(1'b0, 1'b0, ok);
               default: reg_read(REG_STATUS, value);
             endcase
             repeat ($urandom_range(0, 8)) @(negedge reg_clk);
@@ -2790,6 +3066,8 @@
              sets_seen, unloads_checked, reset_lanes_checked, errors);
     $display("opm_tb: %0d dropped cycles checked, %0d requests taken, %0d issued", drops_seen, requests_taken,
              requests_issued);
+    $display("opm_tb: %0d holds of the lanes, %0d HAZARD_FLAG reads checked, %0d of them with one value allowed",
+             holds_counted, flag_reads_checked, flag_reads_decided);
     if (errors == 0)
       $display("BENCH PASS");
     else

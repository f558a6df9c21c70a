// ============================================================================
// xprop_tb.sv
// Control outputs known after the minimum resets
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES     = 32;
  localparam int REGISTER_RESET_CYCLES = 3;
  localparam int CORE_ACTING_EDGE      = 5;
  localparam int REGISTER_ACTING_EDGE  = 5;
  localparam int IDLE_CYCLES           = 400;

  `include "tb/opm_clocks.svh"

  logic          opd_req_ready;
  logic          opd_valid;
  logic [1023:0] opd_data;
  logic [15:0]   opd_lanes;
  logic [3:0]    opd_stage;
  logic [2:0]    opd_radix;
  logic [87:0]   opd_bfly;
  logic          wb_ready;
  logic          ls_req_ready;
  logic          ls_rsp_valid;
  logic [511:0]  ls_rsp_data;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_out;

  opm dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .opd_req_valid (1'b0),
    .opd_req_ready (opd_req_ready),
    .opd_valid     (opd_valid),
    .opd_data      (opd_data),
    .opd_lanes     (opd_lanes),
    .opd_stage     (opd_stage),
    .opd_radix     (opd_radix),
    .opd_bfly      (opd_bfly),
    .wb_valid      (1'b0),
    .wb_data       ('0),
    .wb_ready      (wb_ready),
    .ls_req_valid  (1'b0),
    .ls_req_write  (1'b0),
    .ls_req_addr   ('0),
    .ls_req_data   ('0),
    .ls_req_ready  (ls_req_ready),
    .ls_rsp_valid  (ls_rsp_valid),
    .ls_rsp_data   (ls_rsp_data),
    .ls_rsp_ready  (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================
  initial power_up_resets(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================
  int unknown = 0;
  int samples [string];
  int first_edge [string];

  function automatic void check(string name, logic [31:0] value, int edge_count);
    if ($isunknown(value)) begin
      unknown++;
      if (!samples.exists(name)) begin
        samples[name] = 0;
        first_edge[name] = edge_count;
      end
      samples[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (clk_edges >= CORE_ACTING_EDGE) begin
      check("opd_req_ready", 32'(opd_req_ready), clk_edges);
      check("opd_valid", 32'(opd_valid), clk_edges);
      check("opd_lanes", 32'(opd_lanes), clk_edges);
      check("opd_stage", 32'(opd_stage), clk_edges);
      check("opd_radix", 32'(opd_radix), clk_edges);
      check("wb_ready", 32'(wb_ready), clk_edges);
      check("ls_req_ready", 32'(ls_req_ready), clk_edges);
      check("ls_rsp_valid", 32'(ls_rsp_valid), clk_edges);
      for (int chain = 0; chain < 15; chain++) begin
        check($sformatf("scan_out[%0d]", chain), 32'(scan_out[chain]), clk_edges);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_clk_edges >= REGISTER_ACTING_EDGE) begin
      check("reg_ack", 32'(reg_ack), reg_clk_edges);
      check("scan_out[15]", 32'(scan_out[15]), reg_clk_edges);
    end
  end

  initial begin
    wait (rst_n && clk_edges >= CORE_RESET_CYCLES + IDLE_CYCLES);
    foreach (samples[name]) begin
      $display("check_xprop: %s is unknown in %0d cycles, first after edge %0d of its clock",
               name, samples[name], first_edge[name]);
    end
    $display("check_xprop: %0d unknown control output samples in %0d clk and %0d reg_clk cycles",
             unknown, clk_edges, reg_clk_edges);
    if (unknown != 0) $error("check_xprop: control outputs are unknown after reset");
    $finish;
  end

endmodule

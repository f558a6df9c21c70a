// ============================================================================
// scan_shift_tb.sv
// Scan shift of a random pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // both clocks shift at 100 MHz, in phase
  logic          clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  always #5 clk = ~clk;

  opm dut (
    .clk           (clk),
    .reg_clk       (clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .opd_req_valid (1'b0),
    .opd_req_ready (),
    .opd_valid     (),
    .opd_data      (),
    .opd_lanes     (),
    .opd_stage     (),
    .opd_radix     (),
    .opd_bfly      (),
    .wb_valid      (1'b0),
    .wb_data       ('0),
    .wb_ready      (),
    .ls_req_valid  (1'b0),
    .ls_req_write  (1'b0),
    .ls_req_addr   ('0),
    .ls_req_data   ('0),
    .ls_req_ready  (),
    .ls_rsp_valid  (),
    .ls_rsp_data   (),
    .ls_rsp_ready  (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge, so the bit
  // driven before rising edge t leaves a chain of length L before edge t+L.
  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];

  initial begin
    int passed;
    passed = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = 1'($urandom);
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    // ========================================================================
    // Delay and polarity of each chain
    // ========================================================================
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit polarity;
      string seen;
      string wanted;
      delay = -1;
      for (int lag = 0; lag <= CYCLES - PATTERN && delay < 0; lag++) begin
        for (int invert = 0; invert < 2 && delay < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int cycle = 0; cycle + lag < CYCLES; cycle++) begin
            if (received[chain][cycle + lag] != (sent[chain][cycle] ^ invert[0])) match = 1'b0;
          end
          if (match) begin
            delay = lag;
            polarity = invert[0];
          end
        end
      end
      if (delay < 0) begin
        $display("check_scan: chain %2d FAIL, no delay up to %0d cycles brings the pattern out", chain, CYCLES - PATTERN);
      end else begin
        seen   = polarity ? "inverted" : "true";
        wanted = INVERT[chain] ? "inverted" : "true";
        if (delay != LENGTH[chain] || polarity != INVERT[chain]) begin
          $display("check_scan: chain %2d FAIL, pattern out after %0d cycles %s, the netlist's chain gives %0d cycles %s",
                   chain, delay, seen, LENGTH[chain], wanted);
        end else begin
          $display("check_scan: chain %2d pass, pattern out after %0d cycles %s", chain, delay, seen);
          passed++;
        end
      end
    end
    $display("check_scan: shifted %0d of %0d chains", passed, CHAINS);
    $finish;
  end

endmodule

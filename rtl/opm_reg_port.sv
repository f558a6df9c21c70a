// ============================================================================
// opm_reg_port.sv
// Register port, command request and status capture
// ============================================================================

module opm_reg_port
  import opm_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   reg_reset_in_n,
  input  logic                   core_reset_in_n,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [5:0]             reg_addr,
  input  logic [1:0]             reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic                   command_request,
  output logic                   held_start,
  output logic                   held_clear,
  output logic [1:0]             held_size,
  input  logic                   command_ack,

  input  logic                   status_request,
  input  logic [STAGE_WIDTH+6:0] status_word,
  output logic                   status_ack
);

  // register map
  localparam logic [5:0]  ADDRESS_ID      = 6'h00;
  localparam logic [5:0]  ADDRESS_CONFIG  = 6'h01;
  localparam logic [5:0]  ADDRESS_COMMAND = 6'h02;
  localparam logic [5:0]  ADDRESS_STATUS  = 6'h03;
  localparam logic [31:0] ID_VALUE        = 32'h4F50_1001;

  logic                   reset_early_n;
  logic                   reset_n;
  logic                   core_reset_n;
  logic                   command_ack_sync;
  logic                   status_request_sync;

  logic                   pending_q;
  logic                   write_q;
  logic [5:0]             address_q;
  logic [1:0]             data_q;
  logic                   capture;
  logic                   is_command;
  logic                   respond;

  logic                   drop_wait_q;
  logic                   command_raise;
  logic                   command_done;
  logic                   command_drop;
  logic                   drop_release;

  logic [1:0]             config_size_q;
  logic                   dropped_q;
  logic                   expected_q;
  logic                   expected_next;
  logic                   stale_q;

  logic                   status_capture;
  logic [STAGE_WIDTH-1:0] word_stage_q;
  logic                   word_started_q;
  logic                   word_cmd_error_q;
  logic                   word_wb_error_q;
  logic                   word_done_q;
  logic                   word_busy_q;
  (* keep *) logic        word_hazard_flag_q;

  logic [31:0]            status_value;
  logic [31:0]            read_value;

  // synchronizers
  opm_reset_sync u_reset_sync (
    .clk           (reg_clk),
    .reset_in_n    (reg_reset_in_n),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n)
  );

  opm_reset_sync u_core_reset_sync (
    .clk           (reg_clk),
    .reset_in_n    (core_reset_in_n),
    .reset_early_n (),
    .reset_n       (core_reset_n)
  );

  opm_sync u_command_ack_sync (
    .clk      (reg_clk),
    .data_in  (command_ack),
    .data_out (command_ack_sync)
  );

  opm_sync u_status_request_sync (
    .clk      (reg_clk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // request register
  // No request is taken at the edge where the requester samples reg_ack.
  assign capture = reg_req & ~pending_q & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
    end else if (capture) begin
      pending_q <= 1'b1;
    end else if (respond) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      write_q   <= reg_write;
      address_q <= reg_addr;
      data_q    <= reg_wdata;
    end
  end

  assign is_command = write_q & (address_q == ADDRESS_COMMAND);

  // command handshake steps
  // The acknowledge wins over a core reset seen at the same edge, because the
  // core has then executed the command.
  assign command_raise = pending_q & is_command & ~command_request & ~drop_wait_q & core_reset_n & ~command_ack_sync;
  assign command_done  = pending_q & is_command & command_request & command_ack_sync;
  assign command_drop  = pending_q & is_command & ~drop_wait_q & ~core_reset_n & ~command_done;
  assign drop_release  = drop_wait_q & core_reset_n;
  assign respond       = pending_q & (~is_command | command_done | drop_release);

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      command_request <= 1'b0;
      drop_wait_q     <= 1'b0;
      dropped_q       <= 1'b0;
    end else begin
      if (command_raise) begin
        command_request <= 1'b1;
      end else if (command_done | command_drop) begin
        command_request <= 1'b0;
      end

      if (command_drop) begin
        drop_wait_q <= 1'b1;
      end else if (drop_release) begin
        drop_wait_q <= 1'b0;
      end

      if (command_drop) begin
        dropped_q <= 1'b1;
      end else if (command_done & held_clear) begin
        dropped_q <= 1'b0;
      end
    end
  end

  // command holding flip-flops
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      held_start <= 1'b0;
      held_clear <= 1'b0;
      held_size  <= '0;
    end else if (command_raise) begin
      held_start <= data_q[0];
      held_clear <= data_q[1];
      held_size  <= config_size_q;
    end
  end

  // CONFIG
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      config_size_q <= '0;
    end else if (respond & write_q & (address_q == ADDRESS_CONFIG)) begin
      config_size_q <= data_q;
    end
  end

  // status capture
  assign status_capture = ~status_ack & status_request_sync;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      status_ack         <= 1'b0;
      word_stage_q       <= '0;
      word_hazard_flag_q <= 1'b0;
      word_started_q     <= 1'b0;
      word_cmd_error_q   <= 1'b0;
      word_wb_error_q    <= 1'b0;
      word_done_q        <= 1'b0;
      word_busy_q        <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
      {word_stage_q, word_hazard_flag_q, word_started_q, word_cmd_error_q, word_wb_error_q, word_done_q, word_busy_q} <= status_word[STAGE_WIDTH+5:0];
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  // stale word
  // Both resets return the core's sequence bit to 0, so the expected bit
  // restarts at 0 while either side is in reset.
  assign expected_next = expected_q ^ command_done;

  always_ff @(posedge reg_clk) begin
    if (!reset_n || !core_reset_n) begin
      expected_q <= 1'b0;
      stale_q    <= 1'b1;
    end else begin
      expected_q <= expected_next;
      if (status_capture && (status_word[STAGE_WIDTH+6] == expected_next)) begin
        stale_q <= 1'b0;
      end else if (command_done) begin
        stale_q <= 1'b1;
      end
    end
  end

  // register read value
  always_comb begin
    status_value        = '0;
    status_value[0]     = word_busy_q | stale_q;
    status_value[1]     = word_done_q & ~stale_q;
    status_value[2]     = word_wb_error_q;
    status_value[3]     = word_cmd_error_q;
    status_value[4]     = dropped_q;
    status_value[5]     = word_started_q;
    status_value[6]     = word_hazard_flag_q;
    status_value[7]     = stale_q;
    status_value[8]     = ~core_reset_n;
    status_value[15:12] = word_stage_q;
  end

  always_comb begin
    case (address_q)
      ADDRESS_ID:     read_value = ID_VALUE;
      ADDRESS_CONFIG: read_value = {30'd0, config_size_q};
      ADDRESS_STATUS: read_value = status_value;
      default:        read_value = '0;
    endcase
  end

  // acknowledge and read data
  // The acknowledge clears from the early reset stage, so no access completes
  // on the edge that applies the reset.
  always_ff @(posedge reg_clk) begin
    reg_ack <= respond & reset_early_n & reset_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else if (respond & ~write_q) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule

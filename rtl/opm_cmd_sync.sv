// ============================================================================
// opm_cmd_sync.sv
// Core end of the command and status handshakes
// ============================================================================

module opm_cmd_sync
  import opm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reg_reset_in_n,

  input  logic                   command_request,
  input  logic                   held_start,
  input  logic                   held_clear,
  input  logic [1:0]             held_size,
  output logic                   command_ack,

  output logic                   command_start,
  output logic                   command_clear,
  output logic [1:0]             command_size,

  input  logic                   busy,
  input  logic                   done,
  input  logic                   wb_error,
  input  logic                   cmd_error,
  input  logic                   started,
  input  logic [STAGE_WIDTH-1:0] stage,

  output logic                   status_request,
  output logic [STAGE_WIDTH+6:0] status_word,
  input  logic                   status_ack
);

  logic                   reg_reset_n;
  logic                   handshake_reset_n;
  logic                   request_sync;
  logic                   status_ack_sync;
  logic                   armed_q;
  logic                   execute;
  logic                   command_valid_q;
  logic                   sequence_q;
  logic                   status_load;
  logic [STAGE_WIDTH+5:0] status_hold_q;
  (* keep *) logic        hazard_flag_q;

  // synchronizers
  opm_reset_sync u_reg_reset_sync (
    .clk           (clk),
    .reset_in_n    (reg_reset_in_n),
    .reset_early_n (),
    .reset_n       (reg_reset_n)
  );

  opm_sync u_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (request_sync)
  );

  opm_sync u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  // A register-port reset returns both handshakes to idle but leaves the
  // control unit running.
  assign handshake_reset_n = reset_n & reg_reset_n;

  // command execution
  assign execute = armed_q & request_sync;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      command_valid_q <= 1'b0;
      command_start   <= 1'b0;
      command_clear   <= 1'b0;
      command_size    <= '0;
    end else begin
      command_valid_q <= execute;
      command_start   <= execute & held_start;
      command_clear   <= execute & held_clear;
      if (execute) begin
        command_size <= held_size;
      end
    end
  end

  // command acknowledge and sequence
  // After a reset the core is not armed until it sees the request low, so a
  // request raised before the reset is never executed.
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      armed_q     <= 1'b0;
      command_ack <= 1'b0;
      sequence_q  <= 1'b0;
    end else begin
      if (execute) begin
        armed_q <= 1'b0;
      end else if (!request_sync) begin
        armed_q <= 1'b1;
      end

      if (command_valid_q) begin
        command_ack <= 1'b1;
      end else if (!request_sync) begin
        command_ack <= 1'b0;
      end

      if (command_valid_q) begin
        sequence_q <= ~sequence_q;
      end
    end
  end

  // status request
  assign status_load = ~status_request & ~status_ack_sync & handshake_reset_n;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // status holding register
  // No reset clears the word, because the register side can still capture it
  // on its synchronized copy of a request that a reset has just dropped. The
  // word is loaded only with the request, so it is known before its first use.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold_q <= {sequence_q, stage, started, cmd_error, wb_error, done, busy};
      hazard_flag_q <= 1'b0;
    end
  end

  assign status_word = {status_hold_q[STAGE_WIDTH+5:5], hazard_flag_q, status_hold_q[4:0]};

endmodule

// ============================================================================
// opm_ctrl.sv
// Commands, transform state, flags and port arbitration
// ============================================================================

module opm_ctrl
  import opm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          command_start,
  input  logic                          command_clear,
  input  logic [1:0]                    command_size,

  output logic                          walk_start,
  output logic [1:0]                    size,
  output logic                          running,

  input  logic                          accept,
  input  logic                          next_last,
  input  logic [WALK_STAGE_WIDTH-1:0]   next_stage,
  input  logic                          tracker_empty,
  input  logic                          wb_error_pulse,

  input  logic                          load_eligible,
  input  logic                          unload_eligible,
  input  logic                          place_free,
  input  logic                          access_clear,
  input  logic                          issue_clear,
  input  logic                          beat_write,
  output logic                          load_issue,
  output logic                          unload_issue,

  output logic                          done,
  output logic                          wb_error,
  output logic                          cmd_error,
  output logic                          started,
  output logic [WALK_STAGE_WIDTH-1:0]   stage
);

  logic start_ok;
  logic accepted_all_q;

  // command execution
  assign start_ok   = command_start & ~running & (command_size != 2'd3);
  assign walk_start = start_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      size           <= SIZE_2048;
      running        <= 1'b0;
      accepted_all_q <= 1'b0;
      done           <= 1'b0;
      wb_error       <= 1'b0;
      cmd_error      <= 1'b0;
      started        <= 1'b0;
      stage          <= '0;
    end else begin
      if (command_start | command_clear)
        started <= command_start;

      // An idle CLEAR also takes SIZE, so that loads before a START use its map.
      if (command_clear && !running && command_size != 2'd3)
        size <= command_size;

      if (start_ok) begin
        size           <= command_size;
        running        <= 1'b1;
        accepted_all_q <= 1'b0;
        stage          <= '0;
      end else if (running) begin
        if (accept) begin
          stage <= next_stage;
          if (next_last)
            accepted_all_q <= 1'b1;
        end
        if (accepted_all_q && tracker_empty)
          running <= 1'b0;
      end

      if (start_ok | command_clear)
        done <= 1'b0;
      else if (running && accepted_all_q && tracker_empty)
        done <= 1'b1;

      if (command_clear)
        wb_error <= 1'b0;
      else if (wb_error_pulse)
        wb_error <= 1'b1;

      // CLEAR acts before a START given with it
      if (command_start & ~start_ok)
        cmd_error <= 1'b1;
      else if (command_clear)
        cmd_error <= 1'b0;
    end
  end

  // load/unload arbitration, lanes first
  assign unload_issue = unload_eligible & place_free & access_clear & issue_clear & ~accept;
  assign load_issue   = load_eligible & access_clear & issue_clear & ~beat_write;

endmodule

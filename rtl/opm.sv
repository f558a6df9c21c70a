// ============================================================================
// opm.sv
// Arusha-OPM operand memory top level
// ============================================================================

module opm
  import opm_pkg::*;
(
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  input  logic          opd_req_valid,
  output logic          opd_req_ready,
  output logic          opd_valid,
  output logic [1023:0] opd_data,
  output logic [15:0]   opd_lanes,
  output logic [3:0]    opd_stage,
  output logic [2:0]    opd_radix,
  output logic [87:0]   opd_bfly,

  input  logic          wb_valid,
  input  logic [1023:0] wb_data,
  output logic          wb_ready,

  input  logic          ls_req_valid,
  input  logic          ls_req_write,
  input  logic [7:0]    ls_req_addr,
  input  logic [511:0]  ls_req_data,
  output logic          ls_req_ready,
  output logic          ls_rsp_valid,
  output logic [511:0]  ls_rsp_data,
  input  logic          ls_rsp_ready,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic reset_early_n;
  logic reset_n;

  opm_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n)
  );

  // The chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Register port and command crossing
  // ==========================================================================

  logic                   command_request;
  logic                   held_start;
  logic                   held_clear;
  logic [1:0]             held_size;
  logic                   command_ack;
  logic                   status_request;
  logic [STAGE_WIDTH+6:0] status_word;
  logic                   status_ack;
  logic                   command_start;
  logic                   command_clear;
  logic [1:0]             command_size;

  opm_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_reset_in_n  (reg_rst_n),
    .core_reset_in_n (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[1:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_request (command_request),
    .held_start      (held_start),
    .held_clear      (held_clear),
    .held_size       (held_size),
    .command_ack     (command_ack),
    .status_request  (status_request),
    .status_word     (status_word),
    .status_ack      (status_ack)
  );

  logic                   running;
  logic                   done;
  logic                   wb_error;
  logic                   cmd_error;
  logic                   started;
  logic [WALK_STAGE_WIDTH-1:0] stage;

  opm_cmd_sync u_cmd_sync (
    .clk             (clk),
    .reset_n         (reset_n),
    .reg_reset_in_n  (reg_rst_n),
    .command_request (command_request),
    .held_start      (held_start),
    .held_clear      (held_clear),
    .held_size       (held_size),
    .command_ack     (command_ack),
    .command_start   (command_start),
    .command_clear   (command_clear),
    .command_size    (command_size),
    .busy            (running),
    .done            (done),
    .wb_error        (wb_error),
    .cmd_error       (cmd_error),
    .started         (started),
    .stage           (STAGE_WIDTH'(stage)),
    .status_request  (status_request),
    .status_word     (status_word),
    .status_ack      (status_ack)
  );

  // ==========================================================================
  // Control, walk and tracker
  // ==========================================================================

  logic                                  walk_start;
  logic [1:0]                            size;
  logic                                  accept;
  logic                                  tracker_empty;
  logic                                  wb_error_pulse;
  logic                                  load_eligible;
  logic                                  unload_eligible;
  logic                                  place_free;
  logic                                  access_clear;
  logic                                  issue_clear;
  logic                                  load_issue;
  logic                                  unload_issue;
  logic                                  beat_valid;
  logic                                  write_valid;

  logic                                  next_valid;
  logic                                  next_last;
  logic [BANKS-1:0]                      next_bank_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       next_row;
  logic [BANKS-1:0][LANE_WIDTH-1:0]      next_lane;
  logic [LANES-1:0][BANK_WIDTH-1:0]      next_select;
  logic [LANES-1:0]                      next_lanes;
  logic [WALK_STAGE_WIDTH-1:0]           next_stage;
  logic [RADIX_WIDTH-1:0]                next_radix;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     next_bfly;
  logic                                  after_valid;
  logic [BANKS-1:0]                      after_bank_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       after_row;
  logic [BANKS-1:0]                      coming_bank_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       coming_row;

  opm_ctrl u_ctrl (
    .clk             (clk),
    .reset_n         (reset_n),
    .command_start   (command_start),
    .command_clear   (command_clear),
    .command_size    (command_size),
    .walk_start      (walk_start),
    .size            (size),
    .running         (running),
    .accept          (accept),
    .next_last       (next_last),
    .next_stage      (next_stage),
    .tracker_empty   (tracker_empty),
    .wb_error_pulse  (wb_error_pulse),
    .load_eligible   (load_eligible),
    .unload_eligible (unload_eligible),
    .place_free      (place_free),
    .access_clear    (access_clear),
    .issue_clear     (issue_clear),
    .beat_write      (beat_valid),
    .load_issue      (load_issue),
    .unload_issue    (unload_issue),
    .done            (done),
    .wb_error        (wb_error),
    .cmd_error       (cmd_error),
    .started         (started),
    .stage           (stage)
  );

  opm_addr_gen u_addr_gen (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .start             (walk_start),
    .size              (command_size),
    .advance           (accept),
    .next_valid        (next_valid),
    .next_last         (next_last),
    .next_bank_valid   (next_bank_valid),
    .next_row          (next_row),
    .next_lane         (next_lane),
    .next_select       (next_select),
    .next_lanes        (next_lanes),
    .next_stage        (next_stage),
    .next_radix        (next_radix),
    .next_bfly         (next_bfly),
    .after_valid       (after_valid),
    .after_bank_valid  (after_bank_valid),
    .after_row         (after_row),
    .coming_bank_valid (coming_bank_valid),
    .coming_row        (coming_row)
  );

  logic [ROW_WIDTH-1:0]                  access_row;
  logic [BANKS-1:0]                      access_bank_mask;
  logic [BANKS-1:0]                      hold_bank_mask;
  logic                                  beat_accept;
  logic [BANKS-1:0]                      write_bank_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       write_row;
  logic [BANKS-1:0][LANES-1:0]           write_select;
  logic [BANKS-1:0]                      read_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       read_row;

  assign beat_accept = wb_valid & wb_ready;

  opm_hazard u_hazard (
    .clk               (clk),
    .reset_early_n     (reset_early_n),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .running           (running),
    .opd_req_valid     (opd_req_valid),
    .opd_req_ready     (opd_req_ready),
    .accept            (accept),
    .next_valid        (next_valid),
    .next_bank_valid   (next_bank_valid),
    .next_row          (next_row),
    .next_lane         (next_lane),
    .after_valid       (after_valid),
    .after_bank_valid  (after_bank_valid),
    .after_row         (after_row),
    .coming_bank_valid (coming_bank_valid),
    .coming_row        (coming_row),
    .request_take      (ls_req_valid & ls_req_ready),
    .request_row       (ls_req_addr[7:1]),
    .hold_bank_mask    (hold_bank_mask),
    .access_row        (access_row),
    .access_bank_mask  (access_bank_mask),
    .access_clear      (access_clear),
    .issue_clear       (issue_clear),
    .unload_issue      (unload_issue),
    .operand_sent      (opd_valid),
    .beat_accept       (beat_accept),
    .write_valid       (write_valid),
    .write_bank_valid  (write_bank_valid),
    .write_row         (write_row),
    .write_select      (write_select),
    .wb_error          (wb_error_pulse),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .empty             (tracker_empty)
  );

  // ==========================================================================
  // Load/unload port
  // ==========================================================================

  logic [BANKS-1:0][LANES-1:0]            load_select;
  logic [BEAT_POINTS-1:0]                 point_valid;
  logic [BEAT_POINTS-1:0][BANK_WIDTH-1:0] point_bank;
  logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0] load_data;
  logic                                   unload_arrive;
  logic [LANES-1:0][DATA_WIDTH-1:0]       lane_data;

  opm_ls_port u_ls_port (
    .clk              (clk),
    .reset_early_n    (reset_early_n),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .size             (size),
    .ls_req_valid     (ls_req_valid),
    .ls_req_write     (ls_req_write),
    .ls_req_addr      (ls_req_addr),
    .ls_req_data      (ls_req_data),
    .ls_req_ready     (ls_req_ready),
    .ls_rsp_valid     (ls_rsp_valid),
    .ls_rsp_data      (ls_rsp_data),
    .ls_rsp_ready     (ls_rsp_ready),
    .load_eligible    (load_eligible),
    .unload_eligible  (unload_eligible),
    .place_free       (place_free),
    .load_issue       (load_issue),
    .unload_issue     (unload_issue),
    .access_row       (access_row),
    .access_bank_mask (access_bank_mask),
    .hold_bank_mask   (hold_bank_mask),
    .load_select      (load_select),
    .point_valid      (point_valid),
    .point_bank       (point_bank),
    .load_data        (load_data),
    .unload_arrive    (unload_arrive),
    .unload_data      (lane_data[BEAT_POINTS-1:0])
  );

  // ==========================================================================
  // Read pipeline sideband
  // ==========================================================================

  // rank at the issue edge
  logic                                  set_issue_q;
  logic                                  unload_issue_q;
  logic [LANES-1:0]                      issue_select_valid_q;
  logic [LANES-1:0][BANK_WIDTH-1:0]      issue_select_q;
  logic [LANES-1:0]                      issue_lanes_q;
  logic [WALK_STAGE_WIDTH-1:0]           issue_stage_q;
  logic [RADIX_WIDTH-1:0]                issue_radix_q;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     issue_bfly_q;

  // rank at the row register
  logic                                  set_row_q;
  logic                                  unload_row_q;
  logic [LANES-1:0]                      row_select_valid_q;
  logic [LANES-1:0][BANK_WIDTH-1:0]      row_select_q;
  logic [LANES-1:0]                      row_lanes_q;
  logic [WALK_STAGE_WIDTH-1:0]           row_stage_q;
  logic [RADIX_WIDTH-1:0]                row_radix_q;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     row_bfly_q;

  // rank at the macro
  logic                                  set_macro_q;
  logic                                  unload_macro_q;
  logic [LANES-1:0][BANKS-1:0]           macro_select_q;
  logic [LANES-1:0]                      macro_lanes_q;
  logic [WALK_STAGE_WIDTH-1:0]           macro_stage_q;
  logic [RADIX_WIDTH-1:0]                macro_radix_q;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     macro_bfly_q;

  // rank at the crossbar register
  logic                                  set_hub_q;
  logic [LANES-1:0]                      hub_lanes_q;
  logic [WALK_STAGE_WIDTH-1:0]           hub_stage_q;
  logic [RADIX_WIDTH-1:0]                hub_radix_q;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     hub_bfly_q;

  logic issue_clk;
  logic issue_set_clk;
  logic row_clk;
  logic row_set_clk;
  logic macro_clk;
  logic macro_set_clk;
  logic hub_set_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_issue_q    <= 1'b0;
      unload_issue_q <= 1'b0;
      set_row_q      <= 1'b0;
      unload_row_q   <= 1'b0;
      set_macro_q    <= 1'b0;
      unload_macro_q <= 1'b0;
      set_hub_q      <= 1'b0;
      unload_arrive  <= 1'b0;
    end else begin
      set_issue_q    <= accept;
      unload_issue_q <= unload_issue;
      set_row_q      <= set_issue_q;
      unload_row_q   <= unload_issue_q;
      set_macro_q    <= set_row_q;
      unload_macro_q <= unload_row_q;
      set_hub_q      <= set_macro_q;
      unload_arrive  <= unload_macro_q;
    end
  end

  opm_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept | unload_issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (accept) begin
      issue_select_valid_q <= next_lanes;
      issue_select_q       <= next_select;
    end else begin
      issue_select_valid_q <= {{(LANES - BEAT_POINTS){1'b0}}, point_valid};
      issue_select_q       <= {{(LANES - BEAT_POINTS){4'd0}}, point_bank};
    end
  end

  opm_clock_gate u_issue_set_gate (
    .clk         (clk),
    .enable      (accept | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_set_clk)
  );

  always_ff @(posedge issue_set_clk) begin
    issue_lanes_q <= next_lanes;
    issue_stage_q <= next_stage;
    issue_radix_q <= next_radix;
    issue_bfly_q  <= next_bfly;
  end

  opm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (set_issue_q | unload_issue_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_select_valid_q <= issue_select_valid_q;
    row_select_q       <= issue_select_q;
  end

  opm_clock_gate u_row_set_gate (
    .clk         (clk),
    .enable      (set_issue_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_set_clk)
  );

  always_ff @(posedge row_set_clk) begin
    row_lanes_q <= issue_lanes_q;
    row_stage_q <= issue_stage_q;
    row_radix_q <= issue_radix_q;
    row_bfly_q  <= issue_bfly_q;
  end

  opm_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (set_row_q | unload_row_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    for (int l = 0; l < LANES; l++) begin
      macro_select_q[l] <= row_select_valid_q[l] ? (BANKS'(1) << row_select_q[l]) : '0;
    end
  end

  opm_clock_gate u_macro_set_gate (
    .clk         (clk),
    .enable      (set_row_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (macro_set_clk)
  );

  always_ff @(posedge macro_set_clk) begin
    macro_lanes_q <= row_lanes_q;
    macro_stage_q <= row_stage_q;
    macro_radix_q <= row_radix_q;
    macro_bfly_q  <= row_bfly_q;
  end

  opm_clock_gate u_hub_set_gate (
    .clk         (clk),
    .enable      (set_macro_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hub_set_clk)
  );

  always_ff @(posedge hub_set_clk) begin
    hub_lanes_q <= macro_lanes_q;
    hub_stage_q <= macro_stage_q;
    hub_radix_q <= macro_radix_q;
    hub_bfly_q  <= macro_bfly_q;
  end

  // ==========================================================================
  // Banks and crossbars
  // ==========================================================================

  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_read_data;
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_write_data;
  logic [LANES-1:0][DATA_WIDTH-1:0] beat_data;
  logic [BANKS-1:0][LANES-1:0]      bank_write_select;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    opm_bank u_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .read_valid  (read_valid[b]),
      .read_row    (read_row[b]),
      .read_data   (bank_read_data[b]),
      .write_valid ((write_valid & write_bank_valid[b]) | (load_issue & access_bank_mask[b])),
      .write_row   (write_valid ? write_row[b] : access_row),
      .write_data  (bank_write_data[b])
    );

    assign bank_write_select[b] = write_valid ? write_select[b] : load_select[b];
  end

  opm_read_xbar u_read_xbar (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .bank_data   (bank_read_data),
    .select      (macro_select_q),
    .lane_load   ({LANES{set_macro_q | unload_macro_q}}),
    .lane_data   (lane_data)
  );

  opm_write_xbar u_write_xbar (
    .lane_data   (beat_data),
    .load_select (~write_valid),
    .load_data   (load_data),
    .select      (bank_write_select),
    .bank_data   (bank_write_data)
  );

  // ==========================================================================
  // Lane port
  // ==========================================================================

  opm_lane_port u_lane_port (
    .clk           (clk),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .set_valid     (set_hub_q),
    .set_lanes     (hub_lanes_q),
    .set_stage     (STAGE_WIDTH'(hub_stage_q)),
    .set_radix     (hub_radix_q),
    .set_bfly      (hub_bfly_q),
    .set_data      (lane_data),
    .opd_valid     (opd_valid),
    .opd_data      (opd_data),
    .opd_lanes     (opd_lanes),
    .opd_stage     (opd_stage),
    .opd_radix     (opd_radix),
    .opd_bfly      (opd_bfly),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data)
  );

endmodule

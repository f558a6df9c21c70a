// ============================================================================
// opm_hazard.sv
// Tracker of sets in flight and operand ready
// ============================================================================

module opm_hazard
  import opm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_early_n,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  running,
  input  logic                                  opd_req_valid,
  output logic                                  opd_req_ready,
  output logic                                  accept,

  input  logic                                  next_valid,
  input  logic [BANKS-1:0]                      next_bank_valid,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]       next_row,
  input  logic [BANKS-1:0][LANE_WIDTH-1:0]      next_lane,
  input  logic                                  after_valid,
  input  logic [BANKS-1:0]                      after_bank_valid,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]       after_row,

  input  logic [BANKS-1:0]                      hold_bank_mask,
  input  logic [ROW_WIDTH-1:0]                  access_row,
  input  logic [BANKS-1:0]                      access_bank_mask,
  output logic                                  access_clear,
  output logic                                  issue_clear,
  input  logic                                  unload_issue,

  input  logic                                  operand_sent,
  input  logic                                  beat_accept,
  output logic                                  write_valid,
  output logic [BANKS-1:0]                      write_bank_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       write_row,
  output logic [BANKS-1:0][LANES-1:0]           write_select,
  output logic                                  wb_error,

  output logic [BANKS-1:0]                      read_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       read_row,

  output logic                                  empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [DEPTH-1:0]                                entry_valid_q;
  logic [DEPTH-1:0][BANKS-1:0]                     entry_bank_valid_q;
  logic [DEPTH-1:0][BANKS-1:0][ROW_WIDTH-1:0]      entry_row_q;
  logic [DEPTH-1:0][BANKS-1:0][LANE_WIDTH-1:0]     entry_lane_q;

  logic [POINTER_WIDTH-1:0]  tail_q;
  logic [POINTER_WIDTH-1:0]  head_q;
  logic [POINTER_WIDTH-1:0]  beat_q;
  logic [COUNT_WIDTH-1:0]    count_q;
  logic [COUNT_WIDTH-1:0]    awaiting_q;
  logic                      release_q;
  logic                      beat_match;

  logic [DEPTH-1:0]          live;
  logic [DEPTH-1:0]          entry_gated_clk;

  assign accept     = opd_req_valid & opd_req_ready;

  // A beat belongs only to a set whose operands the lanes sampled at an
  // earlier edge, so the count of sets awaiting a beat follows opd_valid.
  assign beat_match = beat_accept & (awaiting_q != '0);

  // An entry that is written at this edge no longer blocks, because a read
  // accepted at the next edge reaches the macro two edges later.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      live[i] = entry_valid_q[i] & ~(release_q & (head_q == POINTER_WIDTH'(i)));
    end
  end

  // entry storage, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    opm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (tail_q == POINTER_WIDTH'(i))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk[i])
    );

    logic [BANKS-1:0]                  bank_valid_q;
    logic [BANKS-1:0][ROW_WIDTH-1:0]   row_q;
    logic [BANKS-1:0][LANE_WIDTH-1:0]  lane_q;

    always_ff @(posedge entry_gated_clk[i]) begin
      bank_valid_q <= next_bank_valid;
      row_q        <= next_row;
      lane_q       <= next_lane;
    end

    assign entry_bank_valid_q[i] = bank_valid_q;
    assign entry_row_q[i]        = row_q;
    assign entry_lane_q[i]       = lane_q;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
      tail_q        <= '0;
      head_q        <= '0;
      beat_q        <= '0;
      count_q       <= '0;
      awaiting_q    <= '0;
      release_q     <= 1'b0;
      write_valid   <= 1'b0;
      wb_error      <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid_q[tail_q] <= 1'b1;
        tail_q                <= (tail_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end

      if (release_q) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q                <= (head_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head_q + 1'b1;
      end

      if (beat_match) begin
        beat_q <= (beat_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : beat_q + 1'b1;
      end

      count_q     <= count_q + COUNT_WIDTH'(accept) - COUNT_WIDTH'(release_q);
      awaiting_q  <= awaiting_q + COUNT_WIDTH'(operand_sent) - COUNT_WIDTH'(beat_match);
      write_valid <= beat_match;
      release_q   <= write_valid;
      wb_error    <= beat_accept & (awaiting_q == '0);
    end
  end

  assign empty = (count_q == '0);

  // ==========================================================================
  // Write select
  // ==========================================================================

  logic write_gated_clk;

  opm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_match | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  logic [BANKS-1:0]                  beat_bank_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]   beat_row;
  logic [BANKS-1:0][LANE_WIDTH-1:0]  beat_lane;

  always_comb begin
    beat_bank_valid = '0;
    beat_row        = '0;
    beat_lane       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_q == POINTER_WIDTH'(i)) begin
        beat_bank_valid = beat_bank_valid | entry_bank_valid_q[i];
        beat_row        = beat_row | entry_row_q[i];
        beat_lane       = beat_lane | entry_lane_q[i];
      end
    end
  end

  always_ff @(posedge write_gated_clk) begin
    write_bank_valid <= beat_bank_valid;
    write_row        <= beat_row;
    for (int b = 0; b < BANKS; b++) begin
      write_select[b] <= LANES'(1) << beat_lane[b];
    end
  end

  // ==========================================================================
  // Row compare
  // ==========================================================================

  logic next_hit;
  logic after_hit;
  logic after_next_hit;
  logic next_load_hit;
  logic after_load_hit;
  logic access_hit;
  logic issue_hit;

  always_comb begin
    next_hit       = 1'b0;
    after_hit      = 1'b0;
    access_hit     = 1'b0;
    after_next_hit = 1'b0;
    next_load_hit  = 1'b0;
    after_load_hit = 1'b0;
    issue_hit      = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (live[i] && entry_bank_valid_q[i][b]) begin
          if (next_bank_valid[b] && entry_row_q[i][b] == next_row[b])
            next_hit = 1'b1;
          if (after_bank_valid[b] && entry_row_q[i][b] == after_row[b])
            after_hit = 1'b1;
          if (access_bank_mask[b] && entry_row_q[i][b] == access_row)
            access_hit = 1'b1;
        end
      end
      if (next_bank_valid[b] && after_bank_valid[b] && next_row[b] == after_row[b])
        after_next_hit = 1'b1;
      if (hold_bank_mask[b] && next_bank_valid[b] && next_row[b] == access_row)
        next_load_hit = 1'b1;
      if (hold_bank_mask[b] && after_bank_valid[b] && after_row[b] == access_row)
        after_load_hit = 1'b1;
      if (access_bank_mask[b] && read_valid[b] && read_row[b] == access_row)
        issue_hit = 1'b1;
    end
  end

  // The access compare is registered. A set accepted in the last cycle is
  // still in the issue register, which the unregistered issue compare covers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_clear <= 1'b0;
    end else begin
      access_clear <= ~access_hit;
    end
  end

  assign issue_clear = ~issue_hit;

  // ==========================================================================
  // Operand ready
  // ==========================================================================

  logic offer_after;
  logic full_after;
  logic next_block;
  logic after_block;
  logic ready_next;
  logic row_hit_next;
  logic row_hit_q;
  (* keep *) logic hazard_hold_q;

  // The set offered at the next edge is the set after next when this edge
  // accepts or the next register is empty.
  assign offer_after = accept | ~next_valid;
  assign full_after  = ~release_q & ((count_q == COUNT_WIDTH'(DEPTH)) |
                                     ((count_q == COUNT_WIDTH'(DEPTH - 1)) & accept));

  assign next_block  = next_hit | next_load_hit;
  assign after_block = after_hit | after_load_hit | (accept & after_next_hit);

  always_comb begin
    if (offer_after) begin
      ready_next   = after_valid & ~after_block;
      row_hit_next = after_valid & after_block;
    end else begin
      ready_next   = next_valid & ~next_block;
      row_hit_next = next_valid & next_block;
    end
    ready_next = ready_next & running & ~full_after;
  end

  always_ff @(posedge clk) begin
    opd_req_ready <= reset_early_n & reset_n & ready_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_hit_q     <= 1'b0;
      hazard_hold_q <= 1'b0;
    end else begin
      row_hit_q     <= row_hit_next;
      hazard_hold_q <= opd_req_valid & ~opd_req_ready & row_hit_q;
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic issue_gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
    end else if (accept) begin
      read_valid <= next_bank_valid;
    end else if (unload_issue) begin
      read_valid <= access_bank_mask;
    end else begin
      read_valid <= '0;
    end
  end

  opm_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept | unload_issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_gated_clk)
  );

  always_ff @(posedge issue_gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_row[b] <= accept ? next_row[b] : access_row;
    end
  end

endmodule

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
  input  logic [BANKS-1:0]                      coming_bank_valid,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]       coming_row,

  input  logic                                  request_take,
  input  logic [ROW_WIDTH-1:0]                  request_row,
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

  logic [POINTER_WIDTH-1:0]  head_next;
  logic [COUNT_WIDTH-1:0]    count_next;
  logic [DEPTH-1:0]          entry_write;
  logic [DEPTH-1:0]          entry_release;
  logic [DEPTH-1:0]          live;
  logic [DEPTH-1:0]          live_next;
  logic [DEPTH-1:0]          entry_gated_clk;

  assign accept     = opd_req_valid & opd_req_ready;

  // A beat belongs only to a set whose operands the lanes sampled at an
  // earlier edge, so the count of sets awaiting a beat follows opd_valid.
  assign beat_match = beat_accept & (awaiting_q != '0);

  // pointers and liveness after this edge
  assign head_next  = !release_q ? head_q :
                      (head_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head_q + 1'b1;
  assign count_next = count_q + COUNT_WIDTH'(accept) - COUNT_WIDTH'(release_q);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i]   = accept & (tail_q == POINTER_WIDTH'(i));
      entry_release[i] = release_q & (head_q == POINTER_WIDTH'(i));
      live_next[i]     = (entry_valid_q[i] | entry_write[i]) & ~entry_release[i] &
                         ~(write_valid & (head_next == POINTER_WIDTH'(i)));
    end
  end

  // An entry that is written at this edge no longer blocks, because a read
  // accepted at the next edge reaches the macro two edges later.
  assign live = entry_valid_q & ~entry_release;

  // entry storage, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    opm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] | ~reset_n),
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
      entry_valid_q <= (entry_valid_q | entry_write) & ~entry_release;

      if (accept) begin
        tail_q <= (tail_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end

      head_q <= head_next;

      if (beat_match) begin
        beat_q <= (beat_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : beat_q + 1'b1;
      end

      count_q     <= count_next;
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

  logic                         next_load;
  logic                         after_load;
  logic                         access_load;
  logic [ROW_WIDTH-1:0]         access_row_next;
  logic [DEPTH-1:0]             coming_match;
  logic [DEPTH-1:0]             next_match_q;
  logic [DEPTH-1:0]             after_match_q;
  logic                         coming_next_hit;
  logic                         coming_after_hit;
  logic                         after_next_q;
  logic [BANKS-1:0]             next_equal;
  logic [BANKS-1:0]             after_equal;
  logic [BANKS-1:0]             coming_equal;
  logic [BANKS-1:0]             next_equal_q;
  logic [BANKS-1:0]             after_equal_q;
  logic [BANKS-1:0]             bank_access_hit;
  logic                         next_hit;
  logic                         after_hit;
  (* keep *) logic              next_load_hit;
  (* keep *) logic              after_load_hit;
  logic                         access_hit;
  logic                         issue_hit;

  // Set and request register loads, as the address generator's and the
  // load/unload port's clock gates take them.
  assign next_load   = accept | ~next_valid | ~reset_n;
  assign after_load  = next_load | ~after_valid;
  assign access_load = request_take | ~reset_n;

  assign access_row_next = access_load ? request_row : access_row;

  // The sets and the request row are compared one edge ahead, against what
  // the registers will hold, so the ready flop sees only registered results.
  always_comb begin
    coming_match     = '0;
    bank_access_hit  = '0;
    coming_next_hit  = 1'b0;
    coming_after_hit = 1'b0;
    issue_hit        = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_bank_valid_q[i][b]) begin
          if (coming_bank_valid[b] && entry_row_q[i][b] == coming_row[b])
            coming_match[i] = 1'b1;
          if (live[i] && entry_row_q[i][b] == access_row)
            bank_access_hit[b] = 1'b1;
        end
      end
      if (next_bank_valid[b] && coming_bank_valid[b] && next_row[b] == coming_row[b])
        coming_next_hit = 1'b1;
      if (after_bank_valid[b] && coming_bank_valid[b] && after_row[b] == coming_row[b])
        coming_after_hit = 1'b1;
      if (access_bank_mask[b] && read_valid[b] && read_row[b] == access_row)
        issue_hit = 1'b1;
      next_equal[b]   = next_bank_valid[b] & (next_row[b] == access_row_next);
      after_equal[b]  = after_bank_valid[b] & (after_row[b] == access_row_next);
      coming_equal[b] = coming_bank_valid[b] & (coming_row[b] == access_row_next);
    end
  end

  assign access_hit = |(access_bank_mask & bank_access_hit);

  // live entries against both sets
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_match_q  <= '0;
      after_match_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_write[i]) begin
          next_match_q[i]  <= live_next[i] & after_next_q;
          after_match_q[i] <= live_next[i] & coming_next_hit;
        end else begin
          next_match_q[i]  <= live_next[i] & (next_load ? after_match_q[i] : next_match_q[i]);
          after_match_q[i] <= live_next[i] & (after_load ? coming_match[i] : after_match_q[i]);
        end
      end
    end
  end

  // set overlap and request row
  always_ff @(posedge clk) begin
    if (after_load) begin
      after_next_q <= next_load ? coming_after_hit : coming_next_hit;
    end
    next_equal_q  <= next_load ? after_equal : next_equal;
    after_equal_q <= after_load ? coming_equal : after_equal;
  end

  assign next_hit       = |next_match_q;
  assign after_hit      = |after_match_q;
  assign next_load_hit  = |(hold_bank_mask & next_equal_q);
  assign after_load_hit = |(hold_bank_mask & after_equal_q);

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

  logic full_idle_q;
  logic full_accept_q;
  logic idle_load_hit;
  logic ready_accept;
  logic ready_next;
  logic hit_idle;
  logic hit_accept;
  logic row_hit_next;
  logic row_hit_q;
  (* keep *) logic idle_clear;
  (* keep *) logic accept_clear;
  (* keep *) logic ready_idle;
  (* keep *) logic ready_valid;
  (* keep *) logic hazard_hold_q;

  // tracker full after the next edge, without and with an acceptance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_idle_q   <= 1'b0;
      full_accept_q <= 1'b0;
    end else begin
      full_idle_q   <= ~write_valid & (count_next == COUNT_WIDTH'(DEPTH));
      full_accept_q <= ~write_valid & ((count_next == COUNT_WIDTH'(DEPTH)) |
                                       (count_next == COUNT_WIDTH'(DEPTH - 1)));
    end
  end

  // The set offered at the next edge is the set after next when this edge
  // accepts or the next register is empty. The terms are kept apart in
  // synthesis, so that the request and the load hit, which arrive late, pass
  // only the last gates in front of the ready flop.
  assign idle_clear    = (next_valid ? ~next_hit : after_valid & ~after_hit) & running & ~full_idle_q;
  assign accept_clear  = after_valid & ~after_hit & ~after_next_q & running & ~full_accept_q;
  assign idle_load_hit = next_valid ? next_load_hit : after_load_hit;

  assign ready_idle   = idle_clear & ~idle_load_hit;
  assign ready_accept = accept_clear & ~after_load_hit;
  assign ready_valid  = opd_req_ready ? ready_accept : ready_idle;
  assign ready_next   = opd_req_valid ? ready_valid : ready_idle;

  // row hit for the hazard-hold flop
  assign hit_idle     = next_valid ? (next_hit | next_load_hit) : after_valid & (after_hit | after_load_hit);
  assign hit_accept   = after_valid & (after_hit | after_load_hit | after_next_q);
  assign row_hit_next = accept ? hit_accept : hit_idle;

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

// ============================================================================
// opm_ls_port.sv
// Load/unload request, beat map and response places
// ============================================================================

module opm_ls_port
  import opm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_early_n,
  input  logic                                    reset_n,
  input  logic                                    scan_en,

  input  logic [1:0]                              size,

  input  logic                                    ls_req_valid,
  input  logic                                    ls_req_write,
  input  logic [7:0]                              ls_req_addr,
  input  logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0]  ls_req_data,
  output logic                                    ls_req_ready,

  output logic                                    ls_rsp_valid,
  output logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0]  ls_rsp_data,
  input  logic                                    ls_rsp_ready,

  output logic                                    load_eligible,
  output logic                                    unload_eligible,
  output logic                                    place_free,
  input  logic                                    load_issue,
  input  logic                                    unload_issue,

  output logic [ROW_WIDTH-1:0]                    access_row,
  output logic [BANKS-1:0]                        access_bank_mask,
  output logic [BANKS-1:0]                        hold_bank_mask,
  output logic [BANKS-1:0][LANES-1:0]             load_select,
  output logic [BEAT_POINTS-1:0]                  point_valid,
  output logic [BEAT_POINTS-1:0][BANK_WIDTH-1:0]  point_bank,
  output logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0]  load_data,

  input  logic                                    unload_arrive,
  input  logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0]  unload_data
);

  localparam int PLACES = 5;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic       request_valid_q;
  logic       request_write_q;
  logic [7:0] request_addr_q;
  logic       mapped_q;
  logic       checked_q;
  logic       take;
  logic       issue;
  logic       request_gated_clk;

  assign take  = ls_req_valid & ls_req_ready;
  assign issue = load_issue | unload_issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      mapped_q        <= 1'b0;
      checked_q       <= 1'b0;
    end else begin
      if (take)
        request_valid_q <= 1'b1;
      else if (issue)
        request_valid_q <= 1'b0;
      mapped_q  <= request_valid_q & ~issue;
      checked_q <= mapped_q & ~issue;
    end
  end

  always_ff @(posedge clk) begin
    ls_req_ready <= reset_early_n & reset_n & ~take & ~(request_valid_q & ~issue);
  end

  opm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    request_write_q <= ls_req_write;
    request_addr_q  <= ls_req_addr;
    load_data       <= ls_req_data;
  end

  // The map is registered one cycle after the request is taken and checked
  // against the tracker in the next.
  assign load_eligible   = checked_q & request_write_q;
  assign unload_eligible = checked_q & ~request_write_q;
  assign access_row      = request_addr_q[7:1];

  // ==========================================================================
  // Beat map
  // ==========================================================================

  logic [BEAT_POINTS-1:0][BANK_WIDTH-1:0] bank;
  logic                                   in_range;
  logic [BANK_WIDTH-1:0]                  beat_field;
  logic                                   map_gated_clk;

  always_comb begin
    case (size)
      SIZE_2048: in_range = 1'b1;
      SIZE_1536: in_range = (request_addr_q < 8'd192);
      SIZE_1200: in_range = (request_addr_q < 8'd150);
      default:   in_range = 1'b0;
    endcase
    // The field of point 8a+e is the field of point 8a with e XORed in.
    case (size)
      SIZE_1536: beat_field = power_field({2'b00, request_addr_q[5:0], 3'b000}, 1'b1);
      SIZE_1200: beat_field = {request_addr_q[0], 3'b000} ^ odd_field_of(request_addr_q[7:1]);
      default:   beat_field = power_field({request_addr_q, 3'b000}, 1'b0);
    endcase
    for (int e = 0; e < BEAT_POINTS; e++) begin
      if (size == SIZE_1536)
        bank[e] = (beat_field ^ 4'(e)) + 4'(request_addr_q[7:6]);
      else
        bank[e] = beat_field ^ 4'(e);
    end
  end

  opm_clock_gate u_map_gate (
    .clk         (clk),
    .enable      ((request_valid_q & ~mapped_q) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (map_gated_clk)
  );

  // The bank mask and the load select are decoded ahead of the map register,
  // because the mask reaches the ready flop across the die.
  logic [BANKS-1:0]            bank_mask;
  logic [BANKS-1:0][LANES-1:0] bank_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_mask[b]   = 1'b0;
      bank_select[b] = '0;
      for (int e = 0; e < BEAT_POINTS; e++) begin
        if (in_range && bank[e] == BANK_WIDTH'(b)) begin
          bank_mask[b]      = 1'b1;
          bank_select[b][e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge map_gated_clk) begin
    point_valid      <= {BEAT_POINTS{in_range}};
    point_bank       <= bank;
    access_bank_mask <= bank_mask;
    load_select      <= bank_select;
  end

  // Until the map is registered a new load holds every bank of its row. The
  // hold mask has a register of its own, so that its path across the die to
  // the ready flop starts at a flop with no other load.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_bank_mask <= '0;
    end else if (take) begin
      hold_bank_mask <= {BANKS{ls_req_write}};
    end else if (issue) begin
      hold_bank_mask <= '0;
    end else if (request_valid_q & request_write_q) begin
      hold_bank_mask <= mapped_q ? access_bank_mask : bank_mask;
    end else begin
      hold_bank_mask <= '0;
    end
  end

  // ==========================================================================
  // Response places
  // ==========================================================================

  // Place 0 is the response register. The other four form a ring behind it,
  // so that ls_rsp_ready only enables gates and selects no data.
  localparam int RING = PLACES - 1;

  logic [2:0]                                           reserved_q;
  logic [2:0]                                           count_q;
  logic [1:0]                                           head_q;
  logic [1:0]                                           tail_q;
  logic                                                 pop;
  logic                                                 out_free;
  logic                                                 from_ring;
  logic                                                 direct;
  logic                                                 out_load;
  logic                                                 ring_write;
  logic                                                 out_gated_clk;
  logic [RING-1:0][BEAT_POINTS-1:0][DATA_WIDTH-1:0]     ring_q;
  logic [RING-1:0]                                      ring_gated_clk;

  assign pop        = ls_rsp_valid & ls_rsp_ready;
  assign place_free = (reserved_q != 3'(PLACES));
  assign out_free   = ~ls_rsp_valid | ls_rsp_ready;
  assign from_ring  = out_free & (count_q != '0);
  assign direct     = out_free & (count_q == '0) & unload_arrive;
  assign out_load   = from_ring | direct;
  assign ring_write = unload_arrive & ~direct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved_q   <= '0;
      count_q      <= '0;
      head_q       <= '0;
      tail_q       <= '0;
      ls_rsp_valid <= 1'b0;
    end else begin
      reserved_q   <= reserved_q + 3'(unload_issue) - 3'(pop);
      count_q      <= count_q + 3'(ring_write) - 3'(from_ring);
      head_q       <= head_q + 2'(from_ring);
      tail_q       <= tail_q + 2'(ring_write);
      ls_rsp_valid <= out_load | (ls_rsp_valid & ~ls_rsp_ready);
    end
  end

  // response register
  opm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    ls_rsp_data <= (count_q != '0) ? ring_q[head_q] : unload_data;
  end

  // ring places
  for (genvar i = 0; i < RING; i++) begin : g_place
    opm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ring_write & (tail_q == 2'(i))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (ring_gated_clk[i])
    );

    logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0] data_q;

    always_ff @(posedge ring_gated_clk[i]) begin
      data_q <= unload_data;
    end

    assign ring_q[i] = data_q;
  end

endmodule

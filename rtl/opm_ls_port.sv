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

  always_ff @(posedge map_gated_clk) begin
    point_valid <= {BEAT_POINTS{in_range}};
    point_bank  <= bank;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      access_bank_mask[b] = 1'b0;
      load_select[b]      = '0;
      for (int e = 0; e < BEAT_POINTS; e++) begin
        if (point_valid[e] && point_bank[e] == BANK_WIDTH'(b)) begin
          access_bank_mask[b] = 1'b1;
          load_select[b][e]   = 1'b1;
        end
      end
    end
  end

  // Until the map is registered a new load holds every bank of its row.
  assign hold_bank_mask = (request_valid_q & request_write_q) ? (mapped_q ? access_bank_mask : '1) : '0;

  // ==========================================================================
  // Response places
  // ==========================================================================

  logic [2:0]                                           reserved_q;
  logic [2:0]                                           filled_q;
  logic [2:0]                                           target;
  logic                                                 pop;
  logic [PLACES-1:0][BEAT_POINTS-1:0][DATA_WIDTH-1:0]   place_q;
  logic [PLACES-1:0]                                    place_load;
  logic [PLACES-1:0]                                    place_gated_clk;

  assign pop        = ls_rsp_valid & ls_rsp_ready;
  assign target     = filled_q - 3'(pop);
  assign place_free = (reserved_q != 3'(PLACES));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved_q   <= '0;
      filled_q     <= '0;
      ls_rsp_valid <= 1'b0;
    end else begin
      reserved_q   <= reserved_q + 3'(unload_issue) - 3'(pop);
      filled_q     <= target + 3'(unload_arrive);
      ls_rsp_valid <= (target + 3'(unload_arrive)) != 3'd0;
    end
  end

  // The places shift toward place 0, which drives the response port.
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    assign place_load[i] = (unload_arrive & (target == 3'(i))) | (pop & (filled_q > 3'(i + 1)));

    opm_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_load[i] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (place_gated_clk[i])
    );

    if (i == PLACES - 1) begin : g_last
      always_ff @(posedge place_gated_clk[i]) begin
        place_q[i] <= unload_data;
      end
    end else begin : g_inner
      always_ff @(posedge place_gated_clk[i]) begin
        if (unload_arrive && target == 3'(i))
          place_q[i] <= unload_data;
        else
          place_q[i] <= place_q[i + 1];
      end
    end
  end

  assign ls_rsp_data = place_q[0];

endmodule

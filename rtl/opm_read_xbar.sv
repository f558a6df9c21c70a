// ============================================================================
// opm_read_xbar.sv
// Read crossbar into lane order and its register
// ============================================================================

module opm_read_xbar
  import opm_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,

  input  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_data,
  input  logic [LANES-1:0][BANKS-1:0]      select,
  input  logic [LANES-1:0]                 lane_load,

  output logic [LANES-1:0][DATA_WIDTH-1:0] lane_data
);

  logic [LANES-1:0][DATA_WIDTH-1:0] lane_mux;
  logic [LANES-1:0]                 lane_clk;

  // one-hot AND-OR per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mux[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_mux[lane] = lane_mux[lane] | (bank_data[bank] & {DATA_WIDTH{select[lane][bank]}});
      end
    end
  end

  // A lane that loads with no select bit set takes 0, which is the operand
  // value of a lane without a point, so lanes load for every set.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DATA_WIDTH-1:0] data_q;

    opm_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[lane] | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      data_q <= lane_mux[lane];
    end

    assign lane_data[lane] = data_q;
  end

endmodule

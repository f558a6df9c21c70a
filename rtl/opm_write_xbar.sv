// ============================================================================
// opm_write_xbar.sv
// Write crossbar, lane order to bank order
// ============================================================================

module opm_write_xbar
  import opm_pkg::*;
(
  input  logic [LANES-1:0][DATA_WIDTH-1:0]       lane_data,
  input  logic                                   load_select,
  input  logic [BEAT_POINTS-1:0][DATA_WIDTH-1:0] load_data,
  input  logic [BANKS-1:0][LANES-1:0]            select,

  output logic [BANKS-1:0][DATA_WIDTH-1:0]       bank_data
);

  logic [LANES-1:0][DATA_WIDTH-1:0] source;

  // load data on low lanes
  always_comb begin
    source = lane_data;
    if (load_select) begin
      source[BEAT_POINTS-1:0] = load_data;
    end
  end

  // one-hot AND-OR per bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_data[bank] = bank_data[bank] | (source[lane] & {DATA_WIDTH{select[bank][lane]}});
      end
    end
  end

endmodule

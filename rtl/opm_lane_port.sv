// ============================================================================
// opm_lane_port.sv
// Operand output and write-back input registers
// ============================================================================

module opm_lane_port
  import opm_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_early_n,
  input  logic                             reset_n,
  input  logic                             test_enable,

  input  logic                             set_valid,
  input  logic [LANES-1:0]                 set_lanes,
  input  logic [STAGE_WIDTH-1:0]           set_stage,
  input  logic [RADIX_WIDTH-1:0]           set_radix,
  input  logic [SLOTS*INDEX_WIDTH-1:0]     set_bfly,
  input  logic [LANES-1:0][DATA_WIDTH-1:0] set_data,

  output logic                             opd_valid,
  output logic [LANES-1:0][DATA_WIDTH-1:0] opd_data,
  output logic [LANES-1:0]                 opd_lanes,
  output logic [STAGE_WIDTH-1:0]           opd_stage,
  output logic [RADIX_WIDTH-1:0]           opd_radix,
  output logic [SLOTS*INDEX_WIDTH-1:0]     opd_bfly,

  input  logic                             wb_valid,
  input  logic [LANES-1:0][DATA_WIDTH-1:0] wb_data,
  output logic                             wb_ready,

  output logic                             beat_valid,
  output logic [LANES-1:0][DATA_WIDTH-1:0] beat_data
);

  logic sideband_clk;
  logic beat_accept;

  // operand valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      opd_valid <= 1'b0;
    end else begin
      opd_valid <= set_valid;
    end
  end

  // operand sideband
  opm_clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (set_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    if (!reset_n) begin
      opd_lanes <= '0;
      opd_stage <= '0;
      opd_radix <= '0;
      opd_bfly  <= '0;
    end else begin
      opd_lanes <= set_lanes;
      opd_stage <= set_stage;
      opd_radix <= set_radix;
      opd_bfly  <= set_bfly;
    end
  end

  // write-back ready and beat valid
  assign beat_accept = wb_valid & wb_ready;

  always_ff @(posedge clk) begin
    wb_ready <= reset_early_n & reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  // lane data registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  operand_clk;
    logic                  beat_clk;
    logic [DATA_WIDTH-1:0] operand_q;
    logic [DATA_WIDTH-1:0] beat_q;

    opm_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (set_valid | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_q <= set_data[lane];
    end

    assign opd_data[lane] = operand_q;

    opm_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_accept | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= wb_data[lane];
    end

    assign beat_data[lane] = beat_q;
  end

endmodule

// ============================================================================
// opm_bank.sv
// One bank: row register, write-data register and macro
// ============================================================================

module opm_bank
  import opm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  read_valid,
  input  logic [ROW_WIDTH-1:0]  read_row,
  output logic [DATA_WIDTH-1:0] read_data,

  input  logic                  write_valid,
  input  logic [ROW_WIDTH-1:0]  write_row,
  input  logic [DATA_WIDTH-1:0] write_data
);

  logic                  read_clk;
  logic                  write_clk;
  logic                  read_enable_q;
  logic [ROW_WIDTH-1:0]  read_row_q;
  logic                  write_enable_q;
  logic [ROW_WIDTH-1:0]  write_row_q;
  logic [DATA_WIDTH-1:0] write_data_q;

  // row register
  opm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_row_q <= read_row;
  end

  // write-data register
  opm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_row_q  <= write_row;
    write_data_q <= write_data;
  end

  // macro
  fakeregfile_128x64 u_ram (
    .rdata_out (read_data),
    .raddr_in  (read_row_q),
    .ren_in    (read_enable_q),
    .rclk      (clk),
    .wdata_in  (write_data_q),
    .waddr_in  (write_row_q),
    .wen_in    (write_enable_q),
    .wclk      (clk),
    .wmask_in  ({DATA_WIDTH{1'b1}})
  );

endmodule

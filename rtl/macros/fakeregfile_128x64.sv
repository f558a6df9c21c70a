// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-port bank macro
// ============================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read of the row that is written at the same edge returns unknown data,
  // which assumes that rclk and wclk are the same clock.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule

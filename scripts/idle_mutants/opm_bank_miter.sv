// ============================================================================
// opm_bank_miter.sv
// Macro operations of a bank against its mutant
// ============================================================================

module opm_bank_miter
  import opm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic                  read_valid,
  input  logic [ROW_WIDTH-1:0]  read_row,
  input  logic                  write_valid,
  input  logic [ROW_WIDTH-1:0]  write_row,
  input  logic [DATA_WIDTH-1:0] write_data
);

  logic [DATA_WIDTH-1:0] original_read_data;
  logic [DATA_WIDTH-1:0] mutant_read_data;
  logic                  reset_seen;

  // banks under the same inputs
  opm_bank u_original (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_data   (original_read_data),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  opm_bank_mutant u_mutant (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_data   (mutant_read_data),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  // The enable flops start unknown, so operations are compared only from
  // the first clock edge in reset on.
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // macro operations
  always_comb begin
    if (reset_seen) begin
      write_enable_equal : assert (u_original.u_ram.wen_in == u_mutant.u_ram.wen_in);
      read_enable_equal  : assert (u_original.u_ram.ren_in == u_mutant.u_ram.ren_in);
      if (u_original.u_ram.wen_in) begin
        write_address_equal : assert (u_original.u_ram.waddr_in == u_mutant.u_ram.waddr_in);
        write_data_equal    : assert (u_original.u_ram.wdata_in == u_mutant.u_ram.wdata_in);
        write_mask_equal    : assert (u_original.u_ram.wmask_in == u_mutant.u_ram.wmask_in);
      end
      if (u_original.u_ram.ren_in) begin
        read_address_equal : assert (u_original.u_ram.raddr_in == u_mutant.u_ram.raddr_in);
      end
    end
  end

endmodule

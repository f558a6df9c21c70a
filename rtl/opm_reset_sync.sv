// ============================================================================
// opm_reset_sync.sv
// Three-stage reset synchronizer, sampled by the clock
// ============================================================================

module opm_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_early_n,
  output logic reset_n
);

  logic [2:0] stage_q;

  // The pin is sampled without an asynchronous clear, because no scan flip-flop
  // of the library has one. The second stage clears the ready flip-flops early.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], reset_in_n};
  end

  assign reset_early_n = stage_q[1];
  assign reset_n       = stage_q[2];

endmodule

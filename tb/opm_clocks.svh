// ============================================================================
// opm_clocks.svh
// Clocks and power-up resets of the benches
// ============================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  real  period_ns     = 1.0;
  real  reg_period_ns = 10.0;
  real  reg_phase_ns  = 0.3;

  int   clk_edges     = 0;
  int   reg_clk_edges = 0;

  // core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts reg_phase_ns late, so its edges never meet those
  // of clk. A bench may set reg_phase_ns at time 0.
  initial begin
    #0;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)     clk_edges++;
  always @(posedge reg_clk) reg_clk_edges++;

  // --------------------------------------------------------------------------
  // Power-up resets
  // --------------------------------------------------------------------------

  // Both resets are low from time 0, and each is released a short time after a
  // rising edge of its own clock. rst_n also spans 3 reg_clk edges, its
  // minimum length in that clock. Call at time 0.
  task automatic power_up_resets(int core_cycles, int register_cycles);
    fork
      begin
        repeat (register_cycles) @(posedge reg_clk);
        #(reg_period_ns * 0.2);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge clk);
        while (reg_clk_edges < 3)
          @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b1;
      end
    join
  endtask

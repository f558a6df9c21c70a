// ============================================================================
// opm_pkg.sv
// Sizes, widths and bank map functions
// ============================================================================

package opm_pkg;

  // sizes and widths
  localparam int BANKS      = 16;
  localparam int LANES      = 16;
  localparam int DATA_WIDTH = 64;
  localparam int ROW_WIDTH  = 7;
  localparam int DEPTH      = 18;
  localparam int LATENCY    = 5;

  localparam int BANK_WIDTH       = $clog2(BANKS);
  localparam int LANE_WIDTH       = $clog2(LANES);
  localparam int INDEX_WIDTH      = 11;
  localparam int SLOTS            = 8;
  localparam int BEAT_POINTS      = 8;
  localparam int STAGE_WIDTH      = 4;
  localparam int WALK_STAGE_WIDTH = 3;
  localparam int RADIX_WIDTH      = 3;

  // transform sizes (CONFIG.SIZE)
  localparam logic [1:0] SIZE_2048 = 2'd0;
  localparam logic [1:0] SIZE_1536 = 2'd1;
  localparam logic [1:0] SIZE_1200 = 2'd2;

  // GF(4) product, elements 0, 1, w = 2, w^2 = 3
  function automatic logic [1:0] gf4_mul(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] product;
    product = 2'd0;
    if (a[0])
      product = product ^ b;
    if (a[1])
      product = product ^ {b[1] ^ b[0], b[1]};
    return product;
  endfunction

  // power-of-two field P(p) of 2,048 and 1,536 points
  function automatic logic [3:0] power_field(input logic [10:0] p, input logic size_1536);
    logic [1:0] x;
    logic [1:0] y;
    x = p[1:0] ^ p[5:4] ^ p[7:6];
    y = p[3:2] ^ p[5:4] ^ gf4_mul(2'd2, p[7:6]);
    if (size_1536) begin
      x[0] = x[0] ^ p[8];
    end else begin
      x = x ^ p[9:8];
      y = y ^ gf4_mul(2'd3, p[9:8]);
      x[0] = x[0] ^ p[10];
    end
    return {y, x};
  endfunction

  // odd field F(m) of 1,200 points, (5*d2 + 3*d3 + 3*d4) mod 15
  function automatic logic [3:0] odd_field(input logic [1:0] d2, input logic [2:0] d3, input logic [2:0] d4);
    logic [5:0] sum;
    logic [4:0] folded;
    sum = 6'(d2) * 6'd5 + 6'(d3) * 6'd3 + 6'(d4) * 6'd3;
    folded = 5'(sum[5:4]) + 5'(sum[3:0]);
    if (folded >= 5'd15)
      folded = folded - 5'd15;
    return folded[3:0];
  endfunction

  // F(m) of 1,200 points from m = d2 + 3*d3 + 15*d4, as a table of the 75 rows
  function automatic logic [3:0] odd_field_of(input logic [6:0] m);
    logic [3:0] field;
    field = '0;
    for (int i = 0; i < 75; i++) begin
      field = field | ({4{m == 7'(i)}} & odd_field(2'(i % 3), 3'((i / 3) % 5), 3'(i / 15)));
    end
    return field;
  endfunction

endpackage

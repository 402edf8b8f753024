// ============================================================================
// vbf_seed_multiplier.sv
// Two-stage signed multiplier of the seed engine
// ============================================================================

module vbf_seed_multiplier #(
  parameter int A_BITS   = 29,
  parameter int B_BITS   = 27,
  parameter int LOW_BITS = 14
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int HIGH_BITS    = B_BITS - LOW_BITS;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;

  // Operand split
  logic signed [LOW_BITS:0]    b_low;
  logic signed [HIGH_BITS-1:0] b_high;

  assign b_low  = {1'b0, b[LOW_BITS-1:0]};
  assign b_high = b[B_BITS-1:LOW_BITS];

  // Stage 1: partial products
  logic signed [A_BITS+LOW_BITS:0]    low_q;
  logic signed [A_BITS+HIGH_BITS-1:0] high_q;

  always_ff @(posedge clk) begin
    low_q  <= a * b_low;
    high_q <= a * b_high;
  end

  // Stage 2: weighted sum
  logic signed [PRODUCT_BITS-1:0] low_wide;
  logic signed [PRODUCT_BITS-1:0] high_wide;

  assign low_wide  = PRODUCT_BITS'(low_q);
  assign high_wide = PRODUCT_BITS'(high_q);

  always_ff @(posedge clk) begin
    product <= (high_wide <<< LOW_BITS) + low_wide;
  end

endmodule

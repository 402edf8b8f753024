// ============================================================================
// vbf_weight.sv
// Pair weight product and range zeroing
// ============================================================================

module vbf_weight
  import vbf_pkg::*;
(
  input  logic                           clk,
  input  logic signed [INTERP_BITS-1:0]  value,
  input  logic                           in_range,
  input  logic signed [WEIGHT_BITS-1:0]  weight,
  output logic signed [CONTRIB_BITS-1:0] contribution
);

  localparam int HALF         = WEIGHT_BITS / 2;
  localparam int PARTIAL_BITS = INTERP_BITS + HALF + 1;
  localparam int PRODUCT_BITS = INTERP_BITS + WEIGHT_BITS;

  // ==========================================================================
  // Cycle 10, partial products by weight byte
  // ==========================================================================

  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PARTIAL_BITS-1:0] partial_high;
  logic                           in_range_q;

  always_ff @(posedge clk) begin
    partial_low  <= value * $signed({1'b0, weight[HALF-1:0]});
    partial_high <= value * $signed(weight[WEIGHT_BITS-1:HALF]);
    in_range_q   <= in_range;
  end

  // ==========================================================================
  // Cycle 11, product, scaling and range zeroing
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] product;

  assign product = (PRODUCT_BITS'(partial_high) <<< HALF) + PRODUCT_BITS'(partial_low);

  always_ff @(posedge clk) begin
    if (in_range_q)
      contribution <= product[PRODUCT_SHIFT +: CONTRIB_BITS];
    else
      contribution <= '0;
  end

endmodule

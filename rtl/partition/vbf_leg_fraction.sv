// ============================================================================
// vbf_leg_fraction.sv
// Six fraction bits of a leg distance
// ============================================================================

module vbf_leg_fraction
  import vbf_pkg::*;
(
  input  logic                               clk,
  input  logic [DIST_BITS-1:0]               distance,
  input  logic [RESIDUAL_BITS-1:0]           residual,
  output logic [DIST_BITS+DIST_FRACTION-1:0] distance_fine
);

  localparam int ROOT_BITS      = DIST_BITS + DIST_FRACTION;
  localparam int REMAINDER_BITS = ROOT_BITS + 2;
  localparam int DIGIT_BITS     = ROOT_BITS + REMAINDER_BITS;

  // One restoring root digit, returns {root, remainder}
  function automatic logic [DIGIT_BITS-1:0] root_digit(
    input logic [ROOT_BITS-1:0]      root,
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic [1:0]                bits
  );
    logic [REMAINDER_BITS-1:0] shifted;
    logic [REMAINDER_BITS:0]   trial;

    shifted = {remainder[REMAINDER_BITS-3:0], bits};
    trial   = {1'b0, shifted} - {1'b0, root, 2'b01};

    if (trial[REMAINDER_BITS])
      root_digit = {root[ROOT_BITS-2:0], 1'b0, shifted};
    else
      root_digit = {root[ROOT_BITS-2:0], 1'b1, trial[REMAINDER_BITS-1:0]};
  endfunction

  // ==========================================================================
  // Cycle 3, digits 1 and 2
  // ==========================================================================

  logic [DIGIT_BITS-1:0]     digit_1;
  logic [DIGIT_BITS-1:0]     digit_2;
  logic [ROOT_BITS-1:0]      root_a;
  logic [REMAINDER_BITS-1:0] remainder_a;
  logic [7:0]                bits_a;

  assign digit_1 = root_digit(ROOT_BITS'(distance),
                              REMAINDER_BITS'(residual[RESIDUAL_BITS-1:D2_FRACTION]),
                              residual[D2_FRACTION-1 -: 2]);
  assign digit_2 = root_digit(digit_1[DIGIT_BITS-1:REMAINDER_BITS],
                              digit_1[REMAINDER_BITS-1:0],
                              residual[D2_FRACTION-3 -: 2]);

  always_ff @(posedge clk) begin
    root_a      <= digit_2[DIGIT_BITS-1:REMAINDER_BITS];
    remainder_a <= digit_2[REMAINDER_BITS-1:0];
    bits_a      <= residual[D2_FRACTION-5 -: 8];
  end

  // ==========================================================================
  // Cycle 4, digits 3 and 4
  // ==========================================================================

  logic [DIGIT_BITS-1:0]     digit_3;
  logic [DIGIT_BITS-1:0]     digit_4;
  logic [ROOT_BITS-1:0]      root_b;
  logic [REMAINDER_BITS-1:0] remainder_b;
  logic [3:0]                bits_b;

  assign digit_3 = root_digit(root_a, remainder_a, bits_a[7:6]);
  assign digit_4 = root_digit(digit_3[DIGIT_BITS-1:REMAINDER_BITS],
                              digit_3[REMAINDER_BITS-1:0],
                              bits_a[5:4]);

  always_ff @(posedge clk) begin
    root_b      <= digit_4[DIGIT_BITS-1:REMAINDER_BITS];
    remainder_b <= digit_4[REMAINDER_BITS-1:0];
    bits_b      <= bits_a[3:0];
  end

  // ==========================================================================
  // Cycle 5, digits 5 and 6
  // ==========================================================================

  logic [DIGIT_BITS-1:0] digit_5;
  logic [DIGIT_BITS-1:0] digit_6;

  assign digit_5 = root_digit(root_b, remainder_b, bits_b[3:2]);
  assign digit_6 = root_digit(digit_5[DIGIT_BITS-1:REMAINDER_BITS],
                              digit_5[REMAINDER_BITS-1:0],
                              bits_b[1:0]);

  always_ff @(posedge clk) begin
    distance_fine <= digit_6[DIGIT_BITS-1:REMAINDER_BITS];
  end

endmodule

// ============================================================================
// vbf_leg_fraction_env.sv
// Legal leg state at the fraction unit's inputs
// ============================================================================

module vbf_leg_fraction_env (
  input logic [12:0] distance,
  input logic [41:0] residual
);

  // A leg holds d^2 = n^2 + e with 0 <= e < 2n + 1 (specification, section
  // 3.3), so the integer part of its residual is at most twice its distance
  always_comb
    assume ({1'b0, residual[41:24]} <= {6'd0, distance, 1'b0});

endmodule

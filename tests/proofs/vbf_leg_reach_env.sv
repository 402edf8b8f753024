// ============================================================================
// vbf_leg_reach_env.sv
// Leg distance bounds, and where a mutant leg may differ
// ============================================================================

module vbf_leg_reach_env #(
  parameter bit LEGAL = 1'b1
) (
  input logic        clk,
  input logic        shadow_load,
  input logic [12:0] seed_distance,
  input logic        ray_start,
  input logic        step,
  input logic [12:0] shadow_distance,
  input logic [12:0] distance,
  input logic [41:0] residual,
  input logic [40:0] difference,
  input logic        fraction_carry,
  input logic [63:0] term_upper,
  input logic [12:0] distance_mutant,
  input logic [41:0] residual_mutant,
  input logic [40:0] difference_mutant,
  input logic        fraction_carry_mutant,
  input logic [63:0] term_upper_mutant
);

  // A voxel lies less than 2,048 units from the axis in x and in y, and
  // less than 1,024 units deep, and an element less than 2,048 units, so
  // every distance is below 5,883 units
  localparam int SEED_LIMIT = 5882;
  localparam int RAY_STEPS  = 255;

  // A transmit distance of 1,535 units puts the pair's delay index at
  // 1,023 or more for any receive distance and offset, so the channel
  // contributes zero
  localparam int FAR        = 1535;

  // Steps since the last ray start
  logic [7:0] steps;

  always_ff @(posedge clk)
    steps <= ray_start ? 8'd0 : step ? steps + 1'b1 : steps;

  // Legal inputs
  always_comb begin
    if (LEGAL) begin
      if (step && !ray_start)
        assume (steps < 8'(RAY_STEPS));
      if (shadow_load)
        assume (seed_distance <= 13'(SEED_LIMIT));
    end
  end

  // T1 = 2n + 1, so its upper bits hold n as long as no distance passes
  // 8,191 and wraps, which the bounds of legal inputs rule out
  always_comb begin
    assert (term_upper[15:0] == 16'(distance));
    if (LEGAL) begin
      assert (shadow_distance <= 13'(SEED_LIMIT));
      assert (16'(distance) <= 16'(SEED_LIMIT) + 16'(4 * steps));
      assert (16'(distance_mutant) <= 16'(SEED_LIMIT) + 16'(4 * steps));
    end
  end

  // Where the mutant differs
  logic same;

  assign same = (distance_mutant == distance) && (residual_mutant == residual)
             && (difference_mutant == difference) && (fraction_carry_mutant == fraction_carry)
             && (term_upper_mutant == term_upper);

  always_comb
    assert (same || ((distance >= 13'(FAR)) && (distance_mutant >= 13'(FAR))));

endmodule

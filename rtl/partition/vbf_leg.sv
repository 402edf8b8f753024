// ============================================================================
// vbf_leg.sv
// Leg distance recursion with seed shadow
// ============================================================================

module vbf_leg
  import vbf_pkg::*;
(
  input  logic                     clk,

  input  logic                     shadow_load,
  input  logic [DIST_BITS-1:0]     seed_distance,
  input  logic [RESIDUAL_BITS-1:0] seed_residual,
  input  logic [DIFF_BITS-1:0]     seed_difference,

  input  logic                     ray_start,
  input  logic                     step,
  input  logic [SECOND_BITS-1:0]   second_difference,

  output logic [DIST_BITS-1:0]     distance,
  output logic [RESIDUAL_BITS-1:0] residual
);

  localparam int RESIDUAL_INT = RESIDUAL_BITS - D2_FRACTION;
  localparam int CANDIDATE    = RESIDUAL_INT + 1;

  // ==========================================================================
  // Seed shadow
  // ==========================================================================

  logic [DIST_BITS-1:0]     shadow_distance;
  logic [RESIDUAL_BITS-1:0] shadow_residual;
  logic [DIFF_BITS-1:0]     shadow_difference;

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      shadow_distance   <= seed_distance;
      shadow_residual   <= seed_residual;
      shadow_difference <= seed_difference;
    end
  end

  // Terms of the seed distance
  logic [TERM_BITS-1:0] seed_base;
  logic [TERM_BITS-1:0] shadow_term [1:4];

  assign seed_base      = TERM_BITS'(shadow_distance);
  assign shadow_term[1] = (seed_base << 1) + TERM_BITS'(1);
  assign shadow_term[2] = (seed_base << 2) + TERM_BITS'(4);
  assign shadow_term[3] = (seed_base << 2) + (seed_base << 1) + TERM_BITS'(9);
  assign shadow_term[4] = (seed_base << 3) + TERM_BITS'(16);

  // ==========================================================================
  // Step
  // ==========================================================================

  logic [DIFF_BITS-1:0] difference;
  // Term k is 2kd + k^2, so its lowest bit is the parity of k from the load
  // on, and the updates, which add multiples of 2k, never change it. Only the
  // bits above it are registered: a register that holds 1 for good is swept
  // by synthesis, and the comparison with the RTL then finds no partner for
  // it. The registers are a packed array, so that they keep one name in every
  // tool: an unpacked array is read as a memory, whose words some tools
  // number from 0 and others from the declared bound.
  logic [4:1][TERM_BITS-1:1] term_upper;
  logic [TERM_BITS-1:0]      term [1:4];

  for (genvar k = 1; k <= 4; k++) begin : g_term_value
    assign term[k] = {term_upper[k], 1'(k % 2)};
  end

  logic                 fraction_carry;

  // The fraction carry into e' is found one step ahead and registered, so
  // the compare path starts at a flop instead of behind a 24-bit add
  logic [D2_FRACTION-1:0] fraction_sum;
  logic [DIFF_BITS-1:0]   difference_next;
  logic                   carry_ahead;
  logic                   shadow_carry;

  assign fraction_sum    = residual[D2_FRACTION-1:0] + difference[D2_FRACTION-1:0];
  assign difference_next = difference + DIFF_BITS'(second_difference);
  assign carry_ahead     = 1'((D2_FRACTION+1)'(fraction_sum)
                            + (D2_FRACTION+1)'(difference_next[D2_FRACTION-1:0]) >> D2_FRACTION);
  assign shadow_carry    = 1'((D2_FRACTION+1)'(shadow_residual[D2_FRACTION-1:0])
                            + (D2_FRACTION+1)'(shadow_difference[D2_FRACTION-1:0]) >> D2_FRACTION);

  // Integer part of e' less each term, all in parallel
  logic [CANDIDATE-1:0] residual_int;
  logic [CANDIDATE-1:0] difference_int;
  logic [CANDIDATE-1:0] candidate [0:4];
  logic [4:1]           fits;

  assign residual_int   = CANDIDATE'(residual[RESIDUAL_BITS-1:D2_FRACTION]);
  assign difference_int = CANDIDATE'(difference[DIFF_BITS-1:D2_FRACTION]);
  assign candidate[0]   = residual_int + difference_int + CANDIDATE'(fraction_carry);

  for (genvar k = 1; k <= 4; k++) begin : g_candidate
    assign candidate[k] = residual_int + difference_int + CANDIDATE'(fraction_carry) - CANDIDATE'(term[k]);
    assign fits[k]      = !candidate[k][CANDIDATE-1];
  end

  // Largest fitting m
  logic [2:0]              advance;
  logic [RESIDUAL_INT-1:0] residual_int_next;

  assign advance = fits[4] ? 3'd4
                 : fits[3] ? 3'd3
                 : fits[2] ? 3'd2
                 : fits[1] ? 3'd1
                 : 3'd0;

  assign residual_int_next = fits[4] ? candidate[4][RESIDUAL_INT-1:0]
                           : fits[3] ? candidate[3][RESIDUAL_INT-1:0]
                           : fits[2] ? candidate[2][RESIDUAL_INT-1:0]
                           : fits[1] ? candidate[1][RESIDUAL_INT-1:0]
                           : candidate[0][RESIDUAL_INT-1:0];

  // Distance and term updates add m only into the low bits, and the
  // incremented high bits are ready before m
  logic [DIST_BITS-1:0] distance_next;
  logic [3:0]           distance_low;
  logic [DIST_BITS-4:0] distance_high_up;

  assign distance_low     = {1'b0, distance[2:0]} + {1'b0, advance};
  assign distance_high_up = distance[DIST_BITS-1:3] + 1'b1;
  assign distance_next    = {distance_low[3] ? distance_high_up : distance[DIST_BITS-1:3], distance_low[2:0]};

  logic [TERM_BITS-1:0] term_next [1:4];

  for (genvar k = 1; k <= 4; k++) begin : g_term_next
    logic [5:0]           increment;
    logic [6:0]           term_low;
    logic [TERM_BITS-7:0] term_high_up;

    assign increment    = 6'(2 * k) * 6'(advance);
    assign term_low     = {1'b0, term[k][5:0]} + {1'b0, increment};
    assign term_high_up = term[k][TERM_BITS-1:6] + 1'b1;
    assign term_next[k] = {term_low[6] ? term_high_up : term[k][TERM_BITS-1:6], term_low[5:0]};
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (ray_start) begin
      distance       <= shadow_distance;
      residual       <= shadow_residual;
      difference     <= shadow_difference;
      fraction_carry <= shadow_carry;
    end
    else if (step) begin
      distance       <= distance_next;
      residual       <= {residual_int_next, fraction_sum};
      difference     <= difference_next;
      fraction_carry <= carry_ahead;
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_term
    always_ff @(posedge clk) begin
      if (ray_start)
        term_upper[k] <= shadow_term[k][TERM_BITS-1:1];
      else if (step)
        term_upper[k] <= term_next[k][TERM_BITS-1:1];
    end
  end

endmodule

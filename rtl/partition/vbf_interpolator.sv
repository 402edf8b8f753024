// ============================================================================
// vbf_interpolator.sv
// Linear interpolation between adjacent samples
// ============================================================================

module vbf_interpolator
  import vbf_pkg::*;
(
  input  logic                          clk,
  input  logic [2*SAMPLE_BITS-1:0]      word,
  input  logic [3:0]                    fraction,
  input  logic                          in_range,
  output logic signed [INTERP_BITS-1:0] value,
  output logic                          value_in_range
);

  // ==========================================================================
  // Cycle 8, sample step
  // ==========================================================================

  logic signed [SAMPLE_BITS-1:0] sample;
  logic signed [SAMPLE_BITS-1:0] sample_next;
  logic signed [SAMPLE_BITS-1:0] base;
  logic signed [SAMPLE_BITS:0]   slope;
  logic [3:0]                    fraction_q;
  logic                          in_range_q;

  assign sample      = word[SAMPLE_BITS-1:0];
  assign sample_next = word[2*SAMPLE_BITS-1:SAMPLE_BITS];

  always_ff @(posedge clk) begin
    base       <= sample;
    slope      <= (SAMPLE_BITS+1)'(sample_next) - (SAMPLE_BITS+1)'(sample);
    fraction_q <= fraction;
    in_range_q <= in_range;
  end

  // ==========================================================================
  // Cycle 9, weighted sum
  // ==========================================================================

  logic signed [INTERP_BITS-1:0] ramp;

  assign ramp = $signed({1'b0, fraction_q}) * slope;

  always_ff @(posedge clk) begin
    value          <= INTERP_BITS'($signed({base, 4'b0000})) + ramp;
    value_in_range <= in_range_q;
  end

endmodule

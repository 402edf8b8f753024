// ============================================================================
// vbf_channel.sv
// Pair channel with legs, delay, bank and weight
// ============================================================================

module vbf_channel
  import vbf_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           scan_en,
  input  logic                           run,

  // Pair settings and leg seeds
  input  logic                           pair_load,
  input  logic [1:0]                     shadow_load,
  input  logic [SEED_DATA_BITS-1:0]      seed_word,
  input  logic [SECOND_BITS-1:0]         second_difference,

  // Voxel control
  input  logic                           ray_start,
  input  logic                           step,
  input  logic                           read_valid,

  // Bank write port
  input  logic                           clk_ingest,
  input  logic                           bank_write,
  input  logic [TRACE_ADDR_BITS-1:0]     bank_address,
  input  logic [2*SAMPLE_BITS-1:0]       bank_data,

  output logic                           active,
  output logic signed [CONTRIB_BITS-1:0] contribution
);

  localparam int FINE_BITS  = DIST_BITS + DIST_FRACTION;
  localparam int DELAY_BITS = FINE_BITS + 3;

  // ==========================================================================
  // Pair settings, ungated
  // ==========================================================================

  logic signed [WEIGHT_BITS-1:0] weight;
  logic signed [OFFSET_BITS:0]   offset_rounded;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      active <= 1'b0;
    else if (pair_load)
      active <= seed_word[32];
  end

  // The rounding constant of tau4 is folded into the stored offset to keep
  // one adder out of the path to the bank address
  always_ff @(posedge clk_core) begin
    if (pair_load) begin
      weight         <= seed_word[15:0];
      offset_rounded <= $signed(seed_word[31:16]) + 17'sd2;
    end
  end

  // ==========================================================================
  // Channel clock gate
  // ==========================================================================

  logic clk_channel;

  vbf_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (run && active),
    .test_enable (scan_en),
    .gated_clk   (clk_channel)
  );

  // ==========================================================================
  // Legs and distance fractions
  // ==========================================================================

  logic [FINE_BITS-1:0] distance_fine [0:1];

  for (genvar leg = 0; leg < 2; leg++) begin : g_leg
    logic [DIST_BITS-1:0]     distance;
    logic [RESIDUAL_BITS-1:0] residual;

    vbf_leg u_leg (
      .clk               (clk_channel),
      .shadow_load       (shadow_load[leg]),
      .seed_distance     (seed_word[12:0]),
      .seed_residual     (seed_word[54:13]),
      .seed_difference   (seed_word[95:55]),
      .ray_start         (ray_start),
      .step              (step),
      .second_difference (second_difference),
      .distance          (distance),
      .residual          (residual)
    );

    vbf_leg_fraction u_fraction (
      .clk           (clk_channel),
      .distance      (distance),
      .residual      (residual),
      .distance_fine (distance_fine[leg])
    );
  end

  // ==========================================================================
  // Cycle 6, delay and range check
  // ==========================================================================

  logic signed [DELAY_BITS-1:0]  delay_rounded;
  logic [TRACE_ADDR_BITS-1:0]    read_index;
  logic [3:0]                    read_fraction;
  logic                          in_range;

  assign delay_rounded = $signed({3'b000, distance_fine[0]}) + $signed({3'b000, distance_fine[1]})
                       + DELAY_BITS'(offset_rounded);

  assign read_index    = delay_rounded[DIST_FRACTION +: TRACE_ADDR_BITS];
  assign read_fraction = delay_rounded[2 +: 4];
  assign in_range      = !delay_rounded[DELAY_BITS-1]
                      && (delay_rounded[DELAY_BITS-1:DIST_FRACTION] <= (DELAY_BITS-DIST_FRACTION)'(LAST_INDEX));

  // The index goes to the bank address without a register, and the macro
  // samples it at the end of this cycle
  logic [2*SAMPLE_BITS-1:0] bank_word;

  vbf_trace_bank u_bank (
    .wr_clk    (clk_ingest),
    .wr_enable (bank_write),
    .wr_addr   (bank_address),
    .wr_data   (bank_data),
    .rd_clk    (clk_channel),
    .rd_enable (read_valid && in_range),
    .rd_addr   (read_index),
    .rd_data   (bank_word)
  );

  // ==========================================================================
  // Cycle 7, capture at the bank outputs
  // ==========================================================================

  logic [3:0]               fraction_read;
  logic                     in_range_read;
  logic [2*SAMPLE_BITS-1:0] word_captured;
  logic [3:0]               fraction_captured;
  logic                     in_range_captured;

  always_ff @(posedge clk_channel) begin
    fraction_read     <= read_fraction;
    in_range_read     <= in_range;
    word_captured     <= bank_word;
    fraction_captured <= fraction_read;
    in_range_captured <= in_range_read;
  end

  // ==========================================================================
  // Cycles 8 to 11, interpolation and weight
  // ==========================================================================

  logic signed [INTERP_BITS-1:0] value;
  logic                          value_in_range;

  vbf_interpolator u_interpolator (
    .clk            (clk_channel),
    .word           (word_captured),
    .fraction       (fraction_captured),
    .in_range       (in_range_captured),
    .value          (value),
    .value_in_range (value_in_range)
  );

  vbf_weight u_weight (
    .clk          (clk_channel),
    .value        (value),
    .in_range     (value_in_range),
    .weight       (weight),
    .contribution (contribution)
  );

endmodule

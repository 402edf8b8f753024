// ============================================================================
// vbf_seed_receiver.sv
// Seed bus edge registers, decode and ray constant
// ============================================================================

module vbf_seed_receiver
  import vbf_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,

  input  logic                                seed_valid,
  input  logic [1:0]                          seed_kind,
  input  logic [1:0]                          seed_channel,
  input  logic                                seed_leg,
  input  logic [SEED_DATA_BITS-1:0]           seed_data,

  input  logic                                ray_start,

  output logic [PAIR_CHANNELS-1:0][1:0]       shadow_load,
  output logic [PAIR_CHANNELS-1:0]            pair_load,
  output logic [SEED_DATA_BITS-1:0]           seed_word,
  output logic [SECOND_BITS-1:0]              second_difference
);

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic       valid_q;
  logic [1:0] kind_q;
  logic [1:0] channel_q;
  logic       leg_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      valid_q <= 1'b0;
    else
      valid_q <= seed_valid;
  end

  always_ff @(posedge clk_core) begin
    kind_q    <= seed_kind;
    channel_q <= seed_channel;
    leg_q     <= seed_leg;
    seed_word <= seed_data;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  for (genvar c = 0; c < PAIR_CHANNELS; c++) begin : g_decode
    assign shadow_load[c][0] = valid_q && (kind_q == SEED_LEG) && (channel_q == 2'(c)) && !leg_q;
    assign shadow_load[c][1] = valid_q && (kind_q == SEED_LEG) && (channel_q == 2'(c)) && leg_q;
    assign pair_load[c]      = valid_q && (kind_q == SEED_PAIR) && (channel_q == 2'(c));
  end

  // ==========================================================================
  // Ray constant G, shadow and current
  // ==========================================================================

  logic [SECOND_BITS-1:0] second_shadow;

  always_ff @(posedge clk_core) begin
    if (valid_q && (kind_q == SEED_RAY))
      second_shadow <= seed_word[SECOND_BITS-1:0];
  end

  always_ff @(posedge clk_core) begin
    if (ray_start)
      second_difference <= second_shadow;
  end

endmodule

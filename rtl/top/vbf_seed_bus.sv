// ============================================================================
// vbf_seed_bus.sv
// Seed words routed to partitions and channels
// ============================================================================

module vbf_seed_bus
  import vbf_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,

  // Seed engine words
  input  logic                                word_valid,
  input  logic [1:0]                          word_kind,
  input  logic [5:0]                          word_leg,
  input  logic [SEED_DATA_BITS-1:0]           word_data,

  // Pair settings words
  input  logic                                pair_valid,
  input  logic [$clog2(PAIRS_PER_PASS)-1:0]   pair_index,
  input  logic [WEIGHT_BITS-1:0]              pair_weight,
  input  logic [OFFSET_BITS-1:0]              pair_offset,
  input  logic                                pair_active,

  // Partition buses
  output logic [PARTITIONS-1:0]               seed_valid,
  output logic [1:0]                          seed_kind,
  output logic [1:0]                          seed_channel,
  output logic                                seed_leg,
  output logic [SEED_DATA_BITS-1:0]           seed_data
);

  localparam int PAIR_BITS = $clog2(PAIRS_PER_PASS);

  logic [PAIR_BITS-1:0]      pair;
  logic [1:0]                kind;
  logic                      leg;
  logic [SEED_DATA_BITS-1:0] data;
  logic [PARTITIONS-1:0]     target;

  // Word select
  always_comb begin
    if (pair_valid) begin
      pair = pair_index;
      kind = SEED_PAIR;
      leg  = 1'b0;
      data = '0;
      data[WEIGHT_BITS-1:0]                       = pair_weight;
      data[WEIGHT_BITS +: OFFSET_BITS]            = pair_offset;
      data[WEIGHT_BITS + OFFSET_BITS]             = pair_active;
    end else begin
      pair = word_leg[PAIR_BITS:1];
      kind = word_kind;
      leg  = word_leg[0];
      data = word_data;
    end
  end

  // Partition of the pair, or all of them for a ray constant
  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      if (pair_valid)
        target[part] = (32'(pair) / PAIR_CHANNELS == part);
      else
        target[part] = word_valid && (word_kind == SEED_RAY || 32'(pair) / PAIR_CHANNELS == part);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid   <= '0;
      seed_kind    <= '0;
      seed_channel <= '0;
      seed_leg     <= 1'b0;
    end else begin
      seed_valid   <= target;
      seed_kind    <= kind;
      seed_channel <= 2'(32'(pair) % PAIR_CHANNELS);
      seed_leg     <= leg;
    end
  end

  always_ff @(posedge clk_core) begin
    seed_data <= data;
  end

endmodule

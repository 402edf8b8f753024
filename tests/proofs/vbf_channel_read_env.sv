// ============================================================================
// vbf_channel_read_env.sv
// Voxel control of one pair channel, and its read data
// ============================================================================

module vbf_channel_read_env (
  input logic         clk_core,
  input logic [13:2]  stage_valid,
  input logic         run,
  input logic         pair_load,
  input logic         active,

  // Read data registers, by the stage that holds their voxel, and the range
  // bits that mark a read
  input logic         range_7,
  input logic         range_8,
  input logic         range_9,
  input logic         range_10,
  input logic         range_11,
  input logic [31:0]  gold_stage_7_word,
  input logic [31:0]  gate_stage_7_word,
  input logic [31:0]  gold_stage_8_word,
  input logic [31:0]  gate_stage_8_word,
  input logic [32:0]  gold_stage_9_terms,
  input logic [32:0]  gate_stage_9_terms,
  input logic [20:0]  gold_stage_10_value,
  input logic [20:0]  gate_stage_10_value,
  input logic [59:0]  gold_stage_11_partials,
  input logic [59:0]  gate_stage_11_partials,
  input logic [23:0]  gold_stage_12,
  input logic [23:0]  gate_stage_12,

  // Bank read port
  input logic         gold_enable,
  input logic         gate_enable,
  input logic         gold_read,
  input logic         gate_read,
  input logic [9:0]   gold_address,
  input logic [9:0]   gate_address
);

  // ==========================================================================
  // Legal voxel control
  // ==========================================================================

  // The terms below read the partition's decoded control, which follows its
  // ports by one cycle. ctl_run falls 16 cycles after the last issue
  // (specification, section 7), so it is high while a voxel is between its
  // step and its sum.
  always_comb
    if (stage_valid[12:2] != '0)
      assume (run);

  // Pair settings are loaded when a pass begins (specification, section
  // 2.1), after the previous pass has ended with its last voxel
  always_comb
    if (pair_load)
      assume (stage_valid[12:2] == '0);

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A voxel of an active channel passes every stage with the gate open, and
  // a voxel in range reads its word in both copies. Data that the range
  // check discards may differ.
  always_comb begin
    if (active) begin
      if (stage_valid[7] && range_7)
        assert (gold_stage_7_word == gate_stage_7_word);
      if (stage_valid[8] && range_8)
        assert (gold_stage_8_word == gate_stage_8_word);
      if (stage_valid[9] && range_9)
        assert (gold_stage_9_terms == gate_stage_9_terms);
      if (stage_valid[10] && range_10)
        assert (gold_stage_10_value == gate_stage_10_value);
      if (stage_valid[11] && range_11)
        assert (gold_stage_11_partials == gate_stage_11_partials);
      if (stage_valid[12])
        assert (gold_stage_12 == gate_stage_12);
    end
  end

  // Both copies read one shared word, which is sound only while they read
  // the same address whenever both read
  always_comb
    if (gold_enable && gold_read && gate_enable && gate_read)
      assert (gold_address == gate_address);

endmodule

// ============================================================================
// vbf_channel_gate_env.sv
// Voxel control of one pair channel, and its gated state
// ============================================================================

module vbf_channel_gate_env (
  input logic         clk_core,
  input logic         scan_en,
  input logic [13:2]  stage_valid,
  input logic         run,
  input logic         pair_load,
  input logic [1:0]   shadow_load,
  input logic         ray_start,
  input logic         step,
  input logic         active,
  input logic         gold_enable,
  input logic         gate_enable,

  // Ungated pair settings: active, weight, offset
  input logic [33:0]  gold_settings,
  input logic [33:0]  gate_settings,

  // Leg shadows and states, transmit then receive
  input logic [95:0]  gold_transmit_shadow,
  input logic [95:0]  gate_transmit_shadow,
  input logic [95:0]  gold_receive_shadow,
  input logic [95:0]  gate_receive_shadow,
  input logic [321:0] gold_legs,
  input logic [321:0] gate_legs,

  // Pipeline registers, by the stage that holds their voxel
  input logic [95:0]  gold_stage_4,
  input logic [95:0]  gate_stage_4,
  input logic [87:0]  gold_stage_5,
  input logic [87:0]  gate_stage_5,
  input logic [37:0]  gold_stage_6,
  input logic [37:0]  gate_stage_6,
  input logic [4:0]   gold_stage_7,
  input logic [4:0]   gate_stage_7,
  input logic [31:0]  gold_stage_7_word,
  input logic [31:0]  gate_stage_7_word,
  input logic [4:0]   gold_stage_8,
  input logic [4:0]   gate_stage_8,
  input logic [31:0]  gold_stage_8_word,
  input logic [31:0]  gate_stage_8_word,
  input logic [4:0]   gold_stage_9,
  input logic [4:0]   gate_stage_9,
  input logic [32:0]  gold_stage_9_terms,
  input logic [32:0]  gate_stage_9_terms,
  input logic         gold_stage_10,
  input logic         gate_stage_10,
  input logic [20:0]  gold_stage_10_value,
  input logic [20:0]  gate_stage_10_value,
  input logic         gold_stage_11,
  input logic         gate_stage_11,
  input logic [59:0]  gold_stage_11_partials,
  input logic [59:0]  gate_stage_11_partials,
  input logic [23:0]  gold_stage_12,
  input logic [23:0]  gate_stage_12,

  // Bank read port
  input logic         gold_read,
  input logic         gate_read,
  input logic [9:0]   gold_address,
  input logic [9:0]   gate_address
);

  // ==========================================================================
  // Legal voxel control
  // ==========================================================================

  // The terms below read the partition's decoded control, which follows its
  // ports by one cycle. scan_en is held low in the functional mode
  // (specification, section 7).
  always_comb
    assume (!scan_en);

  // ctl_run rises before the first leg seed of a pass and falls 16 cycles
  // after the last issue (specification, section 7), so it is high with
  // every leg seed and while a voxel is between its step and its sum
  always_comb begin
    if (stage_valid[12:2] != '0)
      assume (run);
    if (shadow_load != 2'b00)
      assume (run);
  end

  // Pair settings are loaded when a pass begins (specification, section
  // 2.1), after the previous pass has ended with its last voxel, and every
  // leg is seeded before the first ray starts (sections 3.3 and 4.3)
  logic       fresh;
  logic [1:0] seeded;

  always_ff @(posedge clk_core) begin
    if (pair_load) begin
      fresh  <= 1'b1;
      seeded <= 2'b00;
    end
    else begin
      if (ray_start || step)
        fresh <= 1'b0;
      seeded <= seeded | shadow_load;
    end
  end

  always_comb begin
    if (pair_load)
      assume (stage_valid[12:2] == '0);
    if (fresh && (ray_start || step))
      assume (ray_start && (seeded == 2'b11));
  end

  // ==========================================================================
  // Gated state
  // ==========================================================================

  // A shadow or leg of the two copies agrees once both took the same load,
  // and keeps agreeing while each load reaches both or neither
  logic [1:0] shadow_equal;
  logic       legs_equal;
  logic       both;
  logic       neither;

  assign both    = gold_enable && gate_enable;
  assign neither = !gold_enable && !gate_enable;

  always_ff @(posedge clk_core) begin
    for (int leg = 0; leg < 2; leg++)
      if (shadow_load[leg])
        shadow_equal[leg] <= both || (neither && shadow_equal[leg]);
    if (ray_start)
      legs_equal <= (both && (shadow_equal == 2'b11)) || (neither && legs_equal);
    else if (step)
      legs_equal <= (both || neither) && legs_equal;
  end

  always_comb begin
    assert (gold_settings == gate_settings);
    if (shadow_equal[0])
      assert (gold_transmit_shadow == gate_transmit_shadow);
    if (shadow_equal[1])
      assert (gold_receive_shadow == gate_receive_shadow);
    if (legs_equal)
      assert (gold_legs == gate_legs);
  end

  // An active channel holds its seeds from the pass's pair settings on, and
  // its legs from the first ray start on
  always_comb begin
    if (active) begin
      if (seeded[0])
        assert (shadow_equal[0]);
      if (seeded[1])
        assert (shadow_equal[1]);
      if (fresh)
        assert (stage_valid[12:3] == '0);
      else
        assert (legs_equal && (seeded == 2'b11));
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // A voxel of an active channel passes every stage with the gate open. Data
  // that the range check discards may differ.
  always_comb begin
    if (active) begin
      if (stage_valid[4])
        assert (gold_stage_4 == gate_stage_4);
      if (stage_valid[5])
        assert (gold_stage_5 == gate_stage_5);
      if (stage_valid[6])
        assert (gold_stage_6 == gate_stage_6);
      if (stage_valid[7]) begin
        assert (gold_stage_7 == gate_stage_7);
        if (gold_stage_7[0])
          assert (gold_stage_7_word == gate_stage_7_word);
      end
      if (stage_valid[8]) begin
        assert (gold_stage_8 == gate_stage_8);
        if (gold_stage_8[0])
          assert (gold_stage_8_word == gate_stage_8_word);
      end
      if (stage_valid[9]) begin
        assert (gold_stage_9 == gate_stage_9);
        if (gold_stage_9[0])
          assert (gold_stage_9_terms == gate_stage_9_terms);
      end
      if (stage_valid[10]) begin
        assert (gold_stage_10 == gate_stage_10);
        if (gold_stage_10)
          assert (gold_stage_10_value == gate_stage_10_value);
      end
      if (stage_valid[11]) begin
        assert (gold_stage_11 == gate_stage_11);
        if (gold_stage_11)
          assert (gold_stage_11_partials == gate_stage_11_partials);
      end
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

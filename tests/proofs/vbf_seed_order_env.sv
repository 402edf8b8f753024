// ============================================================================
// vbf_seed_order_env.sv
// Seed order and ray starts for one receive shadow
// ============================================================================

module vbf_seed_order_env (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       test_mode,

  // Resets
  input logic [1:0] seed_reset,
  input logic [1:0] core_reset,
  input logic [1:0] partition_reset,

  // Sequencer
  input logic [2:0] state,
  input logic       seeds_ready,
  input logic       seed_start,
  input logic       check_start,
  input logic       last_issued,
  input logic [4:0] drain_count,
  input logic [7:0] voxel_k,
  input logic       ray_last,
  input logic       ctl_valid,
  input logic       ctl_ray_start,

  // Seed engine
  input logic [1:0] mode,
  input logic [7:0] lead_time,
  input logic [5:0] word_leg,
  input logic       last_word,
  input logic       seed_done,
  input logic [3:0] tag_issue,
  input logic [3:0] tag_operand,
  input logic [3:0] tag_partial,
  input logic [3:0] tag_product,
  input logic       c0_fresh,
  input logic       root_0,
  input logic       root_1,
  input logic       root_2,
  input logic       root_3,
  input logic       root_4,
  input logic       root_5,
  input logic       word_valid,
  input logic [1:0] word_kind,
  input logic [5:0] word_leg_out,

  // Seed bus and the receiver of u_part_nw
  input logic [3:0] bus_valid,
  input logic [1:0] bus_kind,
  input logic [1:0] bus_channel,
  input logic       bus_leg,
  input logic       receiver_valid,
  input logic [1:0] receiver_kind,
  input logic [1:0] receiver_channel,
  input logic       receiver_leg,
  input logic [5:0] shadow_load,
  input logic [5:0] shadow_load_mutant,
  input logic       ray_start,

  // Clock gate of the channel
  input logic       ctl_run,
  input logic       run
);

  // State and word codes of the RTL
  localparam logic [2:0] PAIRS      = 3'd2;
  localparam logic [2:0] RUN        = 3'd3;
  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_SEED  = 2'd2;
  localparam logic [3:0] MUL_Z0_L12 = 4'd10;
  localparam logic [1:0] SEED_LEG   = 2'd0;
  localparam logic [1:0] SEED_PAIR  = 2'd2;

  // Legal inputs
  always_comb
    assume (!test_mode);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core is out of reset, and the seed engine left its own reset with it
  logic running;

  assign running = rst_core_n && (seed_reset == 2'b11);

  always_comb begin
    assert (core_reset == {seed_reset[1] && seed_reset[0] && rst_core_n, seed_reset[0] && rst_core_n});
    assert (partition_reset == core_reset);
  end

  // ==========================================================================
  // Seed schedule
  // ==========================================================================

  // Leg f-1 is issued to the square root in frame f at lead time 4f + 2,
  // and its root leaves eleven cycles later
  logic signed [8:0] lead;
  logic              seeding;

  assign lead    = 9'($signed(lead_time));
  assign seeding = (mode == MODE_SEED);

  logic [11:1] due;

  always_comb
    for (int delay = 1; delay <= 11; delay++)
      due[delay] = seeding && (lead - delay >= 6) && (lead - delay <= 98) && ((lead - delay) % 4 == 2);

  always_comb begin
    assert ((tag_issue   == MUL_Z0_L12) == due[1]);
    assert ((tag_operand == MUL_Z0_L12) == due[2]);
    assert ((tag_partial == MUL_Z0_L12) == due[3]);
    assert ((tag_product == MUL_Z0_L12) == due[4]);
    assert (c0_fresh == due[5]);
    assert (root_0 == due[6]);
    assert (root_1 == due[7]);
    assert (root_2 == due[8]);
    assert (root_3 == due[9]);
    assert (root_4 == due[10]);
    assert (root_5 == due[11]);

    if (seeding) begin
      assert ((lead >= -9'sd5) && (lead <= 9'sd110));
      assert (word_leg == ((lead < 9'sd14) ? 6'd0 : 6'((lead - 9'sd14) >>> 2)));
    end
    else
      assert ((word_leg == 6'd0) || (word_leg == 6'd24));

    assert (last_word == (seeding && (lead == 9'sd110)));
    if (seed_done)
      assert ((mode == MODE_IDLE) && (word_leg == 6'd24));

    assert (!word_kind[1]);
    if (word_valid && (word_kind == SEED_LEG))
      assert (seeding && (lead >= 9'sd18) && (2'(lead) == 2'd2) && (word_leg == word_leg_out + 6'd1));
  end

  // ==========================================================================
  // Sequencer against the seed engine
  // ==========================================================================

  // Pass state
  always_comb begin
    assert (state <= 3'd4);
    if (!last_issued)
      assert (drain_count == 5'd0);
    else if (running && (state != RUN))
      assert (drain_count == 5'd16);
    else
      assert (drain_count <= 5'd16);

    // A ray start reaches the legs in the first cycle of the next ray's
    // seeding, and no later one before its seeds are done
    if (running && seeding)
      assert ((state == RUN) && !last_issued && !seeds_ready && !(ctl_valid && ctl_ray_start)
              && ((lead == -9'sd5) || !ray_start) && ((voxel_k == 8'd0) || !ray_last));

    if (running && seed_start)
      assert ((state == RUN) && !last_issued && !seeds_ready && !check_start && ((voxel_k == 8'd0) || !ray_last));

    if (running && seeds_ready)
      assert ((state == RUN) && !last_issued && ((voxel_k == 8'd0) || !ray_last)
              && (mode == MODE_IDLE) && (word_leg == 6'd24) && !seed_done && !seed_start && !check_start);

    if (running && seed_done)
      assert ((state == RUN) && !last_issued && ((voxel_k == 8'd0) || !ray_last) && !seed_start && !check_start);
  end

  // The channel clock gate takes run and the active bit of the pair
  // settings, and both hold while legs are seeded
  always_comb begin
    if (running && ((state == PAIRS) || ((state == RUN) && !last_issued)))
      assert (ctl_run);

    if (running && seeding) begin
      assert (run && !(bus_valid[0] && (bus_kind == SEED_PAIR)));
      if (lead != -9'sd5)
        assert (!(receiver_valid && (receiver_kind == SEED_PAIR)));
    end
  end

  // ==========================================================================
  // Words for u_part_nw
  // ==========================================================================

  // Leg words on the bus and at the edge registers
  always_comb begin
    if (running && bus_valid[0] && (bus_kind == SEED_LEG))
      assert (seeding && (lead >= 9'sd19) && (2'(lead) == 2'd3) && (word_leg == {3'd0, bus_channel, bus_leg} + 6'd1));

    if (running && receiver_valid && (receiver_kind == SEED_LEG))
      assert (seeding && (lead >= 9'sd20) && (2'(lead) == 2'd0)
              && (word_leg == {3'd0, receiver_channel, receiver_leg} + 6'd1));
  end

  // ==========================================================================
  // Receive shadow of channel 1
  // ==========================================================================

  // The mutant also loads the shadow with the transmit word, and the
  // receive word loads both copies again
  logic stale;

  always_ff @(posedge clk_core)
    stale <= (stale || shadow_load_mutant[3]) && !shadow_load[3];

  logic receive_engine;
  logic receive_bus;
  logic receive_receiver;

  assign receive_engine   = word_valid && (word_kind == SEED_LEG) && (word_leg_out == 6'd3);
  assign receive_bus      = bus_valid[0] && (bus_kind == SEED_LEG) && (bus_channel == 2'd1) && bus_leg;
  assign receive_receiver = shadow_load[3];

  // No ray start finds the shadow stale
  always_comb begin
    assert ({shadow_load_mutant[5:4], shadow_load_mutant[2:0]} == {shadow_load[5:4], shadow_load[2:0]});
    assert (shadow_load_mutant[3] == (shadow_load[3] || shadow_load[2]));

    if (running && receive_engine)
      assert (state != PAIRS);

    if (stale) begin
      assert (!ray_start && !(ctl_valid && ctl_ray_start) && !seeds_ready);
      if (running)
        assert (!seed_done && !last_word
                && ((word_leg <= 6'd3) || receive_engine || receive_bus || receive_receiver));
    end
  end

endmodule

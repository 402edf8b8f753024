// ============================================================================
// vbf_bank_ownership_env.sv
// Trace loads, passes and one bank word of each copy
// ============================================================================

module vbf_bank_ownership_env #(
  parameter int CHANNEL   = 0,
  parameter bit OWNERSHIP = 1'b1
) (
  input logic        clk_ingest,
  input logic        clk_core,
  input logic        rst_ingest_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [2:0]  wr_enable,
  input logic [9:0]  wr_index,
  input logic        ctl_valid,
  input logic [9:0]  watch,
  input logic        pass,
  input logic [11:0] stage_valid,
  input logic [1:0]  sync_stage,
  input logic [1:0]  sync_stage_mutant,
  input logic [9:0]  index_q,
  input logic [9:0]  address,
  input logic [2:0]  gold_enable,
  input logic [2:0]  gate_enable,
  input logic [2:0]  gold_write,
  input logic [2:0]  gate_write,
  input logic [47:0] gold_previous,
  input logic [47:0] gate_previous,
  input logic [95:0] gold_data,
  input logic [95:0] gate_data,
  input logic        gold_clk,
  input logic        gold_men,
  input logic        gold_wen,
  input logic [9:0]  gold_addr,
  input logic [31:0] gold_din,
  input logic        gold_read,
  input logic        gate_clk,
  input logic        gate_men,
  input logic        gate_wen,
  input logic [9:0]  gate_addr,
  input logic [31:0] gate_din
);

  // ==========================================================================
  // Watched address
  // ==========================================================================

  // Any one address, held for the whole run. Every address is covered
  // because the proof holds for each choice.
  logic [9:0] watch_q;
  logic       started;

  always @($global_clock) begin
    watch_q <= watch;
    started <= 1'b1;
  end

  always_comb
    if (started)
      assume (watch == watch_q);

  // ==========================================================================
  // Functional mode
  // ==========================================================================

  always_comb
    assume (!test_mode && !scan_en);

  // ==========================================================================
  // Ingest reset and load start
  // ==========================================================================

  // Ingest's own synchronizer, which clears the write buses on assertion
  logic [1:0] ingest_sync;
  logic       open;

  always_ff @(posedge clk_ingest or negedge rst_ingest_n)
    if (!rst_ingest_n)
      ingest_sync <= 2'b00;
    else
      ingest_sync <= {ingest_sync[0], 1'b1};

  assign open = (ingest_sync == 2'b11);

  // After an ingest reset the load starts again, so the channel's first
  // beat carries sample 0. Covered marks the beat whose write ends at the
  // watched word, and landed that write's end two edges later.
  logic       beaten;
  logic       covered;
  logic [1:0] age;
  logic       landed;
  logic [1:0] quiet;
  logic       beat;

  assign beat = wr_enable[CHANNEL];

  always_ff @(posedge clk_ingest or negedge rst_ingest_n) begin
    if (!rst_ingest_n) begin
      beaten  <= 1'b0;
      covered <= 1'b0;
      age     <= 2'd0;
      landed  <= 1'b0;
      quiet   <= 2'd0;
    end else begin
      if (beat)
        beaten <= 1'b1;
      if (beat && wr_index == watch + 1'b1) begin
        covered <= 1'b1;
        age     <= 2'd0;
      end else if (age != 2'd2)
        age <= age + 1'b1;
      if (covered && age == 2'd1)
        landed <= 1'b1;
      quiet <= (wr_enable != '0) ? 2'd0 : (quiet == 2'd3) ? quiet : quiet + 1'b1;
    end
  end

  always_comb begin
    if (!open)
      assume (wr_enable == '0);
    if (beat && !beaten)
      assume (wr_index == 10'd0);
  end

  // ==========================================================================
  // Passes
  // ==========================================================================

  // A load is ready once the watched word's beat has been taken since the
  // last ingest reset and three clk_ingest edges without a beat have
  // written the last word. A complete load takes every beat. An ingest
  // reset after that leaves the load ready, because the core may already
  // have seen loaded and begun a pass on it.
  logic ready;

  always_ff @(posedge clk_ingest)
    if (wr_enable != '0)
      ready <= 1'b0;
    else if (covered && quiet == 2'd3)
      ready <= 1'b1;

  // Busy covers a voxel's bank read, six clk_core edges after its issue
  logic [2:0] tail;

  always_ff @(posedge clk_core)
    tail <= ctl_valid ? 3'd7 : (tail != 3'd0) ? tail - 1'b1 : 3'd0;

  always_comb begin
    if (ctl_valid || tail != 3'd0)
      assume (pass);
    if (pass)
      assume (wr_enable == '0);
    if (pass && OWNERSHIP)
      assume (ready);
  end

  // ==========================================================================
  // Bank words at the watched address
  // ==========================================================================

  logic [31:0] gold_word;
  logic [31:0] gate_word;

  always_ff @(posedge gold_clk)
    if (gold_men && gold_wen && gold_addr == watch)
      gold_word <= gold_din;

  always_ff @(posedge gate_clk)
    if (gate_men && gate_wen && gate_addr == watch)
      gate_word <= gate_din;

  // Witness that a pass can meet a written word, so that the proof is not vacuous
  (* keep *) logic read_seen;

  always @($global_clock)
    read_seen <= read_seen || (pass && gold_word != '0);

  // Reads fall in passes, and a pass reads equal words
  always_comb begin
    if (gold_read)
      assert (pass);
    if (pass)
      assert (gold_word == gate_word);
  end

  // ==========================================================================
  // Invariants of the write side
  // ==========================================================================

  // Channel slices of the word builder in each copy
  logic        enable;
  logic        enable_mutant;
  logic        write;
  logic        write_mutant;
  logic [15:0] previous;
  logic [15:0] previous_mutant;
  logic [31:0] data;
  logic [31:0] data_mutant;

  assign enable          = gold_enable[CHANNEL];
  assign enable_mutant   = gate_enable[CHANNEL];
  assign write           = gold_write[CHANNEL];
  assign write_mutant    = gate_write[CHANNEL];
  assign previous        = gold_previous[16*CHANNEL +: 16];
  assign previous_mutant = gate_previous[16*CHANNEL +: 16];
  assign data            = gold_data[32*CHANNEL +: 32];
  assign data_mutant     = gate_data[32*CHANNEL +: 32];

  // Synchronizer state sampled at the last two clk_ingest edges, and
  // whether the channel's previous sample has been taken since the reset
  logic was_open;
  logic was_open_before;
  logic primed;

  always_ff @(posedge clk_ingest) begin
    was_open        <= open;
    was_open_before <= was_open;
  end

  always_ff @(posedge clk_ingest or negedge rst_ingest_n)
    if (!rst_ingest_n)
      primed <= 1'b0;
    else if (enable)
      primed <= 1'b1;

  always_comb begin
    assert (ingest_sync == sync_stage && ingest_sync != 2'b10 && sync_stage_mutant != 2'b10);
    if (ingest_sync[0])
      assert (sync_stage_mutant[0]);
    if (ingest_sync[1])
      assert (sync_stage_mutant[1]);

    // Enable and write flops agree once the reset has drained
    if (open)
      assert (enable_mutant == enable && write_mutant == write);
    if (ingest_sync == 2'b01)
      assert (!was_open);
    if (!was_open)
      assert (!enable && !enable_mutant);
    if (!was_open && !was_open_before)
      assert (!write && !write_mutant);

    // The first beat after a reset writes nothing and primes the previous sample
    if (primed)
      assert (open && previous_mutant == previous);
    if (beaten && !primed)
      assert (enable && index_q == 10'd0);
    if (!beaten)
      assert (!primed && !enable);
    if (enable && index_q != 10'd0)
      assert (primed);
    if (write)
      assert (primed && data_mutant == data);

    // Beats in flight
    if (quiet != 2'd0)
      assert (!enable && !enable_mutant);
    if (quiet[1])
      assert (!write && !write_mutant);

    // The watched word's write, where word 1,023 is never written
    if (write || write_mutant)
      assert (address != 10'd1023);
    if (watch == 10'd1023)
      assert (gate_word == gold_word);
    if (covered && age == 2'd0 && watch != 10'd1023)
      assert (enable && index_q == watch + 1'b1);
    if (covered && age == 2'd1 && watch != 10'd1023)
      assert (write && address == watch);
    if (covered && age == 2'd2)
      assert (landed);
    if (covered && quiet != 2'd0)
      assert (age != 2'd0);
    if (covered && quiet[1])
      assert (age == 2'd2);
    if (covered)
      assert (open && beaten && age != 2'd3);
    if (landed)
      assert (covered);
    // A bank clocked on the falling edge takes the word half a cycle before
    // the original, so the two differ until the next rising edge
    if (!clk_ingest && gate_clk && write && address == watch)
      assert (gate_word == data);
    if (landed)
      assert (gate_word == gold_word || (!clk_ingest && gate_clk && write && address == watch));
    if (ready)
      assert (gate_word == gold_word && !enable && !enable_mutant && !write && !write_mutant);

    // Voxels in flight towards the bank read
    for (int k = 2; k <= 6; k++)
      if (stage_valid[k-2])
        assert (tail >= 3'(9 - k));
  end

endmodule

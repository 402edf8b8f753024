// ============================================================================
// vbf_sequencer_env.sv
// Bank handshake at the sequencer's inputs, and its load invariants
// ============================================================================

module vbf_sequencer_env (
  input logic       clk_core,
  input logic       loaded,
  input logic       busy,
  input logic       last_issued,
  input logic [4:0] drain_count,
  input logic [3:0] settle_count,
  input logic       load_used
);

  // Cycles before this one in which busy has been high without a break
  logic [3:0] busy_cycles;

  always_ff @(posedge clk_core)
    busy_cycles <= !busy ? 4'd0 : (busy_cycles == 4'd15) ? busy_cycles : busy_cycles + 1'b1;

  // Ingest drops loaded once it sees busy high (specification, section
  // 2.3). It sees busy through two clk_ingest flops and drops loaded at the
  // next edge, 40 ns at most, which five clk_core cycles cover.
  always_comb
    if (busy && (busy_cycles >= 4'd4))
      assume (!loaded);

  // A load is marked used from its pass's begin until loaded is seen low,
  // which is within eight cycles of busy rising, and busy then stays high
  // until the pass has issued its last voxel and drained for eight cycles
  always_comb begin
    if (load_used) begin
      assert (busy);
      assert (busy_cycles <= 4'd7);
      assert (settle_count == 4'd0);
      assert (last_issued ? (busy_cycles >= 4'(drain_count)) : (drain_count == 5'd0));
    end
  end

endmodule

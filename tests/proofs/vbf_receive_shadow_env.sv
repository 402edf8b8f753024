// ============================================================================
// vbf_receive_shadow_env.sv
// Ray starts against a stale receive shadow
// ============================================================================

module vbf_receive_shadow_env (
  input logic       clk_core,
  input logic       test_mode,
  input logic [5:0] shadow_load,
  input logic [5:0] shadow_load_mutant,
  input logic       ray_start
);

  // Legal inputs
  always_comb
    assume (!test_mode);

  // The mutant also loads the shadow of channel 1's receive leg with the
  // transmit word, and the receive word loads both copies again
  logic stale;

  always_ff @(posedge clk_core)
    stale <= (stale || shadow_load_mutant[3]) && !shadow_load[3];

  always_comb
    if (stale)
      assert (!ray_start);

endmodule

// ============================================================================
// vbf_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module vbf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // In test mode the raw port drives the domain, so that shifted data in
  // these flops cannot reset it
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule

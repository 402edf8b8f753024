// ============================================================================
// vbf_sync.sv
// Two-flop synchronizer for one level
// ============================================================================

module vbf_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= {2{RESET_VALUE}};
    else
      stage <= {stage[0], d};
  end

  assign q = stage[1];

endmodule

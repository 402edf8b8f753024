// ============================================================================
// vbf_channel_sum.sv
// Sum of the active channel contributions
// ============================================================================

module vbf_channel_sum
  import vbf_pkg::*;
(
  input  logic                                         clk_core,
  input  logic                                         rst_core_n,
  input  logic                                         valid,
  input  logic [PAIR_CHANNELS-1:0]                     active,
  input  logic [PAIR_CHANNELS-1:0][CONTRIB_BITS-1:0]   contribution,
  output logic signed [PART_SUM_BITS-1:0]              sum_data
);

  // The gated channel registers keep stale values while their gate is shut,
  // so an inactive channel is cleared here with its ungated active bit
  logic signed [PART_SUM_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int c = 0; c < PAIR_CHANNELS; c++) begin
      if (active[c])
        total = total + PART_SUM_BITS'($signed(contribution[c]));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      sum_data <= '0;
    else if (valid)
      sum_data <= total;
  end

endmodule

// ============================================================================
// vbf_partition_valid_env.sv
// Valid pipelines of two partitions under one voxel control
// ============================================================================

module vbf_partition_valid_env (
  input logic [1:0]  nw_reset,
  input logic [1:0]  se_reset,
  input logic [11:0] nw_valid,
  input logic [11:0] se_valid,
  input logic [11:0] se_valid_mutant
);

  // Every partition takes the same voxel control and core reset, so the
  // original's reset synchronizers and valid pipelines agree. A valid bit
  // held at 1 in the mutant only adds valid cycles behind it.
  always_comb begin
    assert (se_reset == nw_reset);
    assert (se_valid == nw_valid);
    assert ((se_valid & ~se_valid_mutant) == 12'd0);
  end

endmodule

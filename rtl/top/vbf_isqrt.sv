// ============================================================================
// vbf_isqrt.sv
// Pipelined integer square root with remainder
// ============================================================================

module vbf_isqrt #(
  parameter int RADICAND_BITS = 24,
  parameter int STAGES        = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [RADICAND_BITS-1:0]   radicand,
  output logic                       out_valid,
  output logic [RADICAND_BITS/2-1:0] root,
  output logic [RADICAND_BITS/2:0]   remainder
);

  localparam int ROOT_BITS = RADICAND_BITS / 2;
  localparam int REM_BITS  = ROOT_BITS + 1;
  localparam int WORK_BITS = REM_BITS + 2;
  localparam int STEPS     = ROOT_BITS / STAGES;

  // ==========================================================================
  // Stage chain
  // ==========================================================================

  logic                     valid_chain   [STAGES+1];
  logic [ROOT_BITS-1:0]     root_chain    [STAGES+1];
  logic [REM_BITS-1:0]      rem_chain     [STAGES+1];
  logic [RADICAND_BITS-1:0] pending_chain [STAGES+1];

  assign valid_chain[0]   = in_valid;
  assign root_chain[0]    = '0;
  assign rem_chain[0]     = '0;
  assign pending_chain[0] = radicand;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    logic                     valid_q;
    logic [ROOT_BITS-1:0]     root_q;
    logic [REM_BITS-1:0]      rem_q;
    logic [RADICAND_BITS-1:0] pending_q;

    logic [ROOT_BITS-1:0]     root_next;
    logic [REM_BITS-1:0]      rem_next;
    logic [RADICAND_BITS-1:0] pending_next;

    // Restoring digits, two radicand bits each
    always_comb begin
      logic [WORK_BITS-1:0] work;
      logic [WORK_BITS-1:0] trial;

      root_next    = root_chain[s];
      rem_next     = rem_chain[s];
      pending_next = pending_chain[s];

      for (int k = 0; k < STEPS; k++) begin
        work         = {rem_next, pending_next[RADICAND_BITS-1 -: 2]};
        trial        = WORK_BITS'({root_next, 2'b01});
        pending_next = pending_next << 2;

        if (work >= trial) begin
          rem_next  = REM_BITS'(work - trial);
          root_next = {root_next[ROOT_BITS-2:0], 1'b1};
        end else begin
          rem_next  = REM_BITS'(work);
          root_next = {root_next[ROOT_BITS-2:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= valid_chain[s];
    end

    always_ff @(posedge clk) begin
      root_q    <= root_next;
      rem_q     <= rem_next;
      pending_q <= pending_next;
    end

    assign valid_chain[s+1]   = valid_q;
    assign root_chain[s+1]    = root_q;
    assign rem_chain[s+1]     = rem_q;
    assign pending_chain[s+1] = pending_q;

  end

  assign out_valid = valid_chain[STAGES];
  assign root      = root_chain[STAGES];
  assign remainder = rem_chain[STAGES];

endmodule

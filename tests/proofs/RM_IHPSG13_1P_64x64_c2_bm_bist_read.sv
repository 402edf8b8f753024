// ============================================================================
// RM_IHPSG13_1P_64x64_c2_bm_bist_read.sv
// Table macro read port over a cut array, for proofs
// ============================================================================

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] word;
  logic [63:0] data_out;

  // Array contents, the word at A_ADDR before the edge
  vbf_table_array u_array (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .addr   (A_ADDR),
    .mask   (A_BM),
    .wdata  (A_DIN),
    .word   (word)
  );

  // A write with A_REN high passes the written word to A_DOUT, as the kit's
  // behavioural model does. The wrapper ties the BIST pins off, so they are
  // not modelled.
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        data_out <= (word & ~A_BM) | (A_DIN & A_BM);
    end
    else if (A_MEN && A_REN)
      data_out <= word;
  end

  assign A_DOUT = data_out;

endmodule

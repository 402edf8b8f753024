// ============================================================================
// vbf_trace_bank.sv
// Trace bank, one IHP SG13G2 two-port SRAM
// ============================================================================

module vbf_trace_bank (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_enable,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    // Port A, write
    .A_CLK       (wr_clk),
    .A_MEN       (wr_enable),
    .A_WEN       (wr_enable),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),

    // Port B, read
    .B_CLK       (rd_clk),
    .B_MEN       (rd_enable),
    .B_WEN       (1'b0),
    .B_REN       (rd_enable),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({32{1'b1}}),

    // BIST, inactive
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({10{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({10{1'b0}}),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

endmodule

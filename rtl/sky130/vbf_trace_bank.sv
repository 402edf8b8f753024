// ============================================================================
// vbf_trace_bank.sv
// Trace bank, two sky130 SRAMs stacked by depth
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

  logic [1:0][31:0] macro_data;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (wr_clk),
      .csb0   (!(wr_enable && (wr_addr[9] == 1'(half)))),
      .web0   (1'b0),
      .wmask0 (4'b1111),
      .addr0  (wr_addr[8:0]),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (rd_clk),
      .csb1   (!(rd_enable && (rd_addr[9] == 1'(half)))),
      .addr1  (rd_addr[8:0]),
      .dout1  (macro_data[half])
    );
  end

  // The macros drive their outputs after the falling edge, and the select
  // is held with the last read so the output matches the last address
  logic upper_selected;

  always_ff @(posedge rd_clk) begin
    if (rd_enable)
      upper_selected <= rd_addr[9];
  end

  assign rd_data = upper_selected ? macro_data[1] : macro_data[0];

endmodule

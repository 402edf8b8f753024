// ============================================================================
// vbf_geometry_table.sv
// Geometry table, two sky130 1 kbyte macros by width
// ============================================================================

module vbf_geometry_table (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] mask,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro reads on the falling edge, so its data are valid well before
  // the next rising edge and the one-cycle latency of the IHP table holds.
  for (genvar h = 0; h < 2; h++) begin : g_half

    logic [3:0] byte_mask;

    for (genvar k = 0; k < 4; k++) begin : g_byte
      assign byte_mask[k] = mask[32*h + 8*k];
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (~enable),
      .web0   (~write),
      .wmask0 (byte_mask),
      .addr0  ({2'b00, addr}),
      .din0   (wdata[32*h +: 32]),
      .dout0  (rdata[32*h +: 32]),
      .clk1   (clk),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  ()
    );

  end

endmodule

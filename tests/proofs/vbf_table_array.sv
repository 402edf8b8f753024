// ============================================================================
// vbf_table_array.sv
// Table macro array, a black box for proofs
// ============================================================================

(* blackbox *)
module vbf_table_array (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] mask,
  input  logic [63:0] wdata,
  output logic [63:0] word
);
endmodule

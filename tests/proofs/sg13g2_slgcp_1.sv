// ============================================================================
// sg13g2_slgcp_1.sv
// Clock gate cell ports, a black box for proofs
// ============================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule

// ============================================================================
// vbf_trace_array.sv
// Trace bank array word, a black box for proofs
// ============================================================================

(* blackbox *)
module vbf_trace_array (
  output logic [31:0] word
);
endmodule

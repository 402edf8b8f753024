// ============================================================================
// vbf_raw_pipe.sv
// One flop stage of the raw-capture bus
// ============================================================================

module vbf_raw_pipe #(
  parameter int WIDTH = 128
) (
  input  logic             clk_ingest,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  always_ff @(posedge clk_ingest) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk_ingest or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

endmodule

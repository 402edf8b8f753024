// ============================================================================
// vbf_table_access_env.sv
// Held table access words at the seed engine's inputs
// ============================================================================

module vbf_table_access_env (
  input logic        clk,
  input logic        table_req,
  input logic [5:0]  table_addr,
  input logic        table_high,
  input logic        table_write,
  input logic [31:0] table_wdata
);

  logic [3:0]  request_q;
  logic [39:0] words_q;

  always_ff @(posedge clk) begin
    request_q <= {request_q[2:0], table_req};
    words_q   <= {table_addr, table_high, table_write, table_wdata};
  end

  // The address, data and direction may change with a rising request and
  // are held until the acknowledge falls (interface specification, section
  // 4), four cycles or more after the request falls. A request that a
  // reset withdraws keeps them for the reset's 200 ns.
  always_comb
    if (request_q != '0)
      assume ({table_addr, table_high, table_write, table_wdata} == words_q);

endmodule

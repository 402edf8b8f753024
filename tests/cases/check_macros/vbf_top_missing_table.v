// ============================================================================
// vbf_top_missing_table.v
// Top netlist with the geometry table macro removed
// ============================================================================

module vbf_table_port (clk_core, rdata);
  input clk_core;
  output [63:0] rdata;
  sg13g2_dfrbpq_1 \table_rdata[0]$_DFFE_PP_  (
    .CLK(clk_core),
    .D(rdata[0]),
    .Q(table_rdata),
    .RESET_B(1'b1)
  );
endmodule

module vbf_top (clk_core, clk_ingest, clk_apb);
  input clk_core;
  input clk_ingest;
  input clk_apb;
  vbf_table_port u_table_port (.clk_core(clk_core));
  vbf_partition u_part_nw (.clk_core(clk_core), .clk_ingest(clk_ingest));
  vbf_partition u_part_ne (.clk_core(clk_core), .clk_ingest(clk_ingest));
  vbf_partition u_part_sw (.clk_core(clk_core), .clk_ingest(clk_ingest));
  vbf_partition u_part_se (.clk_core(clk_core), .clk_ingest(clk_ingest));
  sg13g2_tielo u_tie (.L_LO(unused));
endmodule

// ============================================================================
// vbf_table_port.sv
// Geometry table with seed reads and APB handshake
// ============================================================================

module vbf_table_port (
  input  logic        clk,
  input  logic        rst_n,

  // Seed reads
  input  logic        seed_read,
  input  logic [5:0]  seed_addr,
  output logic [63:0] seed_rdata,

  // APB access from clk_apb
  input  logic        table_req,
  input  logic [5:0]  table_addr,
  input  logic        table_high,
  input  logic        table_write,
  input  logic [31:0] table_wdata,
  output logic        table_ack,
  output logic [31:0] table_rdata
);

  // ==========================================================================
  // Request synchronizer and arbitration
  // ==========================================================================

  logic request_seen;
  logic access_issued;
  logic access_go;

  vbf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_req),
    .q     (request_seen)
  );

  assign access_go = request_seen & ~table_ack & ~access_issued & ~seed_read;

  // ==========================================================================
  // Macro drive flops
  // ==========================================================================

  logic        mem_enable;
  logic        mem_write;
  logic [5:0]  mem_addr;
  logic [63:0] mem_mask;
  logic [63:0] mem_wdata;

  // Only the enable sees the reset, and only as a synchronous term, so that
  // a reset never moves the macro pins inside their hold window.
  always_ff @(posedge clk) begin
    mem_enable <= rst_n & (seed_read | access_go);
  end

  always_ff @(posedge clk) begin
    if (seed_read) begin
      mem_write <= 1'b0;
      mem_addr  <= seed_addr;
    end else if (access_go) begin
      mem_write <= table_write;
      mem_addr  <= table_addr;
      mem_mask  <= table_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      mem_wdata <= {table_wdata, table_wdata};
    end
  end

  vbf_geometry_table u_table (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .mask  (mem_mask),
    .wdata (mem_wdata),
    .rdata (seed_rdata)
  );

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  logic access_at_macro;
  logic access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_issued   <= 1'b0;
      access_at_macro <= 1'b0;
      access_data     <= 1'b0;
      table_ack       <= 1'b0;
    end else begin
      access_at_macro <= access_go;
      access_data     <= access_at_macro;

      if (access_go)
        access_issued <= 1'b1;
      else if (table_ack & ~request_seen)
        access_issued <= 1'b0;

      if (access_data)
        table_ack <= 1'b1;
      else if (~request_seen)
        table_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_data & ~table_write)
      table_rdata <= table_high ? seed_rdata[63:32] : seed_rdata[31:0];
  end

endmodule

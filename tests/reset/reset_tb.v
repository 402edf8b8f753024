// ============================================================================
// reset_tb.v
// Four-state reset bench of vbf_top
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  reg clk_core   = 1'b0;
  reg clk_ingest = 1'b0;
  reg clk_apb    = 1'b0;

  always #4.883 clk_core   = ~clk_core;
  always #5.0   clk_ingest = ~clk_ingest;
  always #10.0  clk_apb    = ~clk_apb;

  reg rst_core_n   = 1'b0;
  reg rst_ingest_n = 1'b0;
  reg rst_apb_n    = 1'b0;

  reg        apb_psel     = 1'b0;
  reg        apb_penable  = 1'b0;
  reg        apb_pwrite   = 1'b0;
  reg [11:0] apb_paddr    = 12'd0;
  reg [31:0] apb_pwdata   = 32'd0;
  reg        raw_in_valid = 1'b0;

  // ==========================================================================
  // Top with idle inputs
  // ==========================================================================

  wire         ingest_tready;
  wire [127:0] raw_out_data;
  wire         raw_out_valid;
  wire         partial_tready;
  wire [31:0]  voxel_tdata;
  wire         voxel_tvalid;
  wire         voxel_tlast;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [19:0]  scan_out;

  vbf_top dut (
    .clk_core       (clk_core),
    .clk_ingest     (clk_ingest),
    .clk_apb        (clk_apb),
    .rst_core_n     (rst_core_n),
    .rst_ingest_n   (rst_ingest_n),
    .rst_apb_n      (rst_apb_n),
    .ingest_tdata   (64'd0),
    .ingest_tvalid  (1'b0),
    .ingest_tlast   (1'b0),
    .ingest_tready  (ingest_tready),
    .raw_in_data    (128'd0),
    .raw_in_valid   (raw_in_valid),
    .raw_out_data   (raw_out_data),
    .raw_out_valid  (raw_out_valid),
    .partial_tdata  (32'd0),
    .partial_tvalid (1'b0),
    .partial_tlast  (1'b0),
    .partial_tready (partial_tready),
    .voxel_tdata    (voxel_tdata),
    .voxel_tvalid   (voxel_tvalid),
    .voxel_tlast    (voxel_tlast),
    .voxel_tready   (1'b1),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  localparam PORTS = 12;

  reg  [8*16-1:0] name      [0:PORTS-1];
  integer         unknown   [0:PORTS-1];
  integer         qualified [0:PORTS-1];
  real            first     [0:PORTS-1];
  reg             checking = 1'b0;
  integer         samples  = 0;
  integer         port;
  wire [PORTS-1:0] known;
  wire [PORTS-1:0] sampled;

  // Control outputs are known at every sample. A data bus is checked only
  // while its qualifier is high.
  assign known[0]  = ^ingest_tready  !== 1'bx;
  assign known[1]  = ^raw_out_valid  !== 1'bx;
  assign known[2]  = ^partial_tready !== 1'bx;
  assign known[3]  = ^voxel_tvalid   !== 1'bx;
  assign known[4]  = ^voxel_tlast    !== 1'bx;
  assign known[5]  = ^apb_pready     !== 1'bx;
  assign known[6]  = ^apb_pslverr    !== 1'bx;
  assign known[7]  = ^irq            !== 1'bx;
  assign known[8]  = ^scan_out       !== 1'bx;
  assign known[9]  = voxel_tvalid  !== 1'b1 || ^voxel_tdata  !== 1'bx;
  assign known[10] = raw_out_valid !== 1'b1 || ^raw_out_data !== 1'bx;
  assign known[11] = apb_pready    !== 1'b1 || ^apb_prdata   !== 1'bx;

  assign sampled = {apb_pready === 1'b1, raw_out_valid === 1'b1, voxel_tvalid === 1'b1, {9{1'b1}}};

  initial begin
    name[0]  = "ingest_tready";
    name[1]  = "raw_out_valid";
    name[2]  = "partial_tready";
    name[3]  = "voxel_tvalid";
    name[4]  = "voxel_tlast";
    name[5]  = "apb_pready";
    name[6]  = "apb_pslverr";
    name[7]  = "irq";
    name[8]  = "scan_out";
    name[9]  = "voxel_tdata";
    name[10] = "raw_out_data";
    name[11] = "apb_prdata";
    for (port = 0; port < PORTS; port = port + 1) begin
      unknown[port]   = 0;
      qualified[port] = 0;
      first[port]     = -1.0;
    end
  end

  // Flops change 0.1 ns after an edge in the cell copy, so every edge sees
  // settled outputs.
  always @(posedge clk_core or posedge clk_ingest or posedge clk_apb) begin
    if (checking) begin
      samples = samples + 1;
      for (port = 0; port < PORTS; port = port + 1) begin
        if (sampled[port])
          qualified[port] = qualified[port] + 1;
        if (!known[port]) begin
          if (unknown[port] == 0)
            first[port] = $realtime;
          unknown[port] = unknown[port] + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // An access that has not ended after APB_WAIT cycles is dropped, since a
  // pready that stays unknown would otherwise hold the bench to its watchdog
  localparam APB_WAIT = 64;

  integer waited;

  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge clk_apb);
      apb_psel   = 1'b1;
      apb_pwrite = write;
      apb_paddr  = address;
      apb_pwdata = data;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      @(posedge clk_apb);
      waited = 0;
      while (apb_pready !== 1'b1 && waited < APB_WAIT) begin
        @(posedge clk_apb);
        waited = waited + 1;
      end
      if (apb_pready !== 1'b1)
        $display("reset_tb: %0.1f ns APB access to %h dropped, pready %b", $realtime, address, apb_pready);
      @(negedge clk_apb);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  task apb_read(input [11:0] address);
    apb_access(1'b0, address, 32'd0);
  endtask

  initial begin
    #(5 * `RESET_NS + 20000);
    $display("reset_tb: watchdog expired");
    $finish;
  end

  // Power-up with every reset asserted together, then each reset alone.
  // Checking starts once the first reset has lasted its minimum length and
  // runs on through the later ones.
  initial begin
    #(`RESET_NS);
    checking     = 1'b1;
    rst_core_n   = 1'b1;
    rst_ingest_n = 1'b1;
    rst_apb_n    = 1'b1;
    $display("reset_tb: %0.1f ns all resets released", $realtime);
    #2000;

    rst_core_n = 1'b0;
    #(`RESET_NS);
    rst_core_n = 1'b1;
    $display("reset_tb: %0.1f ns rst_core_n released", $realtime);
    #1000;

    rst_ingest_n = 1'b0;
    #(`RESET_NS);
    rst_ingest_n = 1'b1;
    $display("reset_tb: %0.1f ns rst_ingest_n released", $realtime);
    #1000;

    rst_apb_n = 1'b0;
    #(`RESET_NS);
    rst_apb_n = 1'b1;
    $display("reset_tb: %0.1f ns rst_apb_n released", $realtime);
    #1000;

    // One raw-capture beat and two APB reads give the qualified buses
    // samples of their own. A table word written and read back crosses into
    // clk_core, where the table port and the seed engine take their reset
    // from a copy of rst_core_n that is synchronized on assertion, so a core
    // reset that spans no clk_core edge leaves them unknown.
    @(negedge clk_ingest) raw_in_valid = 1'b1;
    @(negedge clk_ingest) raw_in_valid = 1'b0;
    apb_read(12'h000);
    apb_read(12'h008);
    apb_access(1'b1, 12'h400, 32'h0123_4567);
    apb_read(12'h400);
    #200;

    for (port = 0; port < PORTS; port = port + 1)
      $display("reset_tb: port %0s unknown %0d qualified %0d first %0.2f",
               name[port], unknown[port], qualified[port], first[port]);
    $display("reset_tb: done after %0d samples", samples);
    $finish;
  end

endmodule

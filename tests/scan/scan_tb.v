// ============================================================================
// scan_tb.v
// Scan shift bench for the partition and the top
// ============================================================================

`timescale 1ns/10ps

module scan_tb;

`ifdef LEVEL_TOP
  localparam CHAINS = 20;
`else
  localparam CHAINS = 4;
`endif

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg               clk_core   = 1'b0;
  reg               clk_ingest = 1'b0;
  reg               clk_apb    = 1'b0;
  reg  [CHAINS-1:0] scan_in    = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  vbf_top dut (
    .clk_core       (clk_core),
    .clk_ingest     (clk_ingest),
    .clk_apb        (clk_apb),
    .rst_core_n     (1'b1),
    .rst_ingest_n   (1'b1),
    .rst_apb_n      (1'b1),
    .ingest_tdata   (64'd0),
    .ingest_tvalid  (1'b0),
    .ingest_tlast   (1'b0),
    .ingest_tready  (),
    .raw_in_data    (128'd0),
    .raw_in_valid   (1'b0),
    .raw_out_data   (),
    .raw_out_valid  (),
    .partial_tdata  (32'd0),
    .partial_tvalid (1'b0),
    .partial_tlast  (1'b0),
    .partial_tready (),
    .voxel_tdata    (),
    .voxel_tvalid   (),
    .voxel_tlast    (),
    .voxel_tready   (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  vbf_partition dut (
    .clk_core       (clk_core),
    .clk_ingest     (clk_ingest),
    .rst_core_n     (1'b1),
    .rst_ingest_n   (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr_index       (10'd0),
    .wr_sample      (48'd0),
    .wr_enable      (3'd0),
    .seed_valid     (1'b0),
    .seed_kind      (2'd0),
    .seed_channel   (2'd0),
    .seed_leg       (1'b0),
    .seed_data      (96'd0),
    .ctl_valid      (1'b0),
    .ctl_ray_start  (1'b0),
    .ctl_run        (1'b0),
    .sum_data       (),
    .sum_valid      ()
  );
`endif

  // ==========================================================================
  // Chain lengths and history
  // ==========================================================================

  integer          length      [0:CHAINS-1];
  integer          compared    [0:CHAINS-1];
  integer          transitions [0:CHAINS-1];
  integer          mismatches  [0:CHAINS-1];
  integer          first_bad   [0:CHAINS-1];
  reg [CHAINS-1:0] sent        [0:`CYCLES-1];

  integer          cycle;
  integer          chain;
  integer          seed;
  reg              expected;
  reg [CHAINS-1:0] head_invert;

  // ==========================================================================
  // Flop edges
  // ==========================================================================

  // The monitor file of the run folder fills chain_of and watches the Q pin
  // of every flop of every chain. An edge counts only between known levels,
  // so the first bit shifted into a flop is no edge.
  integer          rises [0:`FLOPS-1];
  integer          falls [0:`FLOPS-1];
  reg              settled [0:`FLOPS-1];
  integer          chain_of [0:`FLOPS-1];
  integer          flop;
  integer          fewest_rises   [0:CHAINS-1];
  integer          fewest_falls   [0:CHAINS-1];
  integer          fewest_rise_at [0:CHAINS-1];
  integer          fewest_fall_at [0:CHAINS-1];

  task edge_seen;
    input integer index;
    input         value;
    begin
      if (settled[index] === 1'b0 && value === 1'b1)
        rises[index] = rises[index] + 1;
      else if (settled[index] === 1'b1 && value === 1'b0)
        falls[index] = falls[index] + 1;
      settled[index] = value;
    end
  endtask

`include `MONITORS

  // ==========================================================================
  // Clock pulses
  // ==========================================================================

  // Each clock is pulsed in a slot of its own, and the slot order is reversed
  // every other cycle, so that a chain that crosses from one clock to another
  // loses bits in one of the two orders.
  task pulse_core;
    begin
      #3 clk_core = 1'b1;
      #5 clk_core = 1'b0;
    end
  endtask

  task pulse_ingest;
    begin
      #3 clk_ingest = 1'b1;
      #5 clk_ingest = 1'b0;
    end
  endtask

  task pulse_apb;
    begin
      #3 clk_apb = 1'b1;
      #5 clk_apb = 1'b0;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    $readmemh(`LENGTHS, length);
    seed = `SEED;
    head_invert = $random(seed);
    for (flop = 0; flop < `FLOPS; flop = flop + 1) begin
      rises[flop] = 0;
      falls[flop] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain]    = 0;
      transitions[chain] = 0;
      mismatches[chain]  = 0;
      first_bad[chain]   = -1;
      if (length[chain] === 32'bx || length[chain] < 1 || length[chain] >= `CYCLES) begin
        $display("scan_tb: chain %0d has no usable length", chain);
        $finish;
      end
    end

    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin

      // Outputs after this many shifts
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain];
          compared[chain] = compared[chain] + 1;
          if (cycle > length[chain] && expected != sent[cycle - length[chain] - 1][chain])
            transitions[chain] = transitions[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end

      // Next input bit of every chain. The head alternates runs of 0101 and
      // 0011, shifted by the chain number and inverted on some chains, and
      // passes every flop of the longest chain. After it each input flips
      // with probability 1/16 a cycle, since the toggle rate sets the run time
      // of the top.
      #1;
      if (cycle < `HEAD_BITS) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          scan_in[chain] = head_invert[chain] ^
                           (((cycle / 32) % 2 == 0) ? (cycle + chain) % 2 : ((cycle + chain) / 2) % 2);
      end else begin
        scan_in = scan_in ^ ($random(seed) & $random(seed) & $random(seed) & $random(seed));
      end
      sent[cycle] = scan_in;

      if (cycle % 2 == 0) begin
        pulse_core;
        pulse_ingest;
        pulse_apb;
      end else begin
        pulse_apb;
        pulse_ingest;
        pulse_core;
      end
      #14;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan_tb: chain %0d length %0d compared %0d transitions %0d mismatches %0d first %0d",
               chain, length[chain], compared[chain], transitions[chain], mismatches[chain], first_bad[chain]);

    // Fewest edges of any flop, for each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fewest_rises[chain]   = -1;
      fewest_falls[chain]   = -1;
      fewest_rise_at[chain] = -1;
      fewest_fall_at[chain] = -1;
    end
    for (flop = 0; flop < `FLOPS; flop = flop + 1) begin
      chain = chain_of[flop];
      if (fewest_rises[chain] < 0 || rises[flop] < fewest_rises[chain]) begin
        fewest_rises[chain]   = rises[flop];
        fewest_rise_at[chain] = flop;
      end
      if (fewest_falls[chain] < 0 || falls[flop] < fewest_falls[chain]) begin
        fewest_falls[chain]   = falls[flop];
        fewest_fall_at[chain] = flop;
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan_tb: chain %0d fewest rises %0d at %0d fewest falls %0d at %0d",
               chain, fewest_rises[chain], fewest_rise_at[chain], fewest_falls[chain], fewest_fall_at[chain]);
    $display("scan_tb: done after %0d cycles", `CYCLES);
    $finish;
  end

endmodule

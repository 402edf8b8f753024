// ============================================================================
// vbf_partition.sv
// Hardened partition of pair channels and trace banks
// ============================================================================

module vbf_partition
  import vbf_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 clk_ingest,
  input  logic                                 rst_core_n,
  input  logic                                 rst_ingest_n,

  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]          scan_in,
  output logic [PART_SCAN_CHAINS-1:0]          scan_out,

  input  logic [TRACE_ADDR_BITS-1:0]           wr_index,
  input  logic [SAMPLE_BITS*PAIR_CHANNELS-1:0] wr_sample,
  input  logic [PAIR_CHANNELS-1:0]             wr_enable,

  input  logic                                 seed_valid,
  input  logic [1:0]                           seed_kind,
  input  logic [1:0]                           seed_channel,
  input  logic                                 seed_leg,
  input  logic [SEED_DATA_BITS-1:0]            seed_data,

  input  logic                                 ctl_valid,
  input  logic                                 ctl_ray_start,
  input  logic                                 ctl_run,

  output logic [PART_SUM_BITS-1:0]             sum_data,
  output logic                                 sum_valid
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_n;
  logic ingest_rst_n;

  vbf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vbf_reset_sync u_ingest_reset (
    .clk       (clk_ingest),
    .rst_in_n  (rst_ingest_n),
    .test_mode (test_mode),
    .rst_out_n (ingest_rst_n)
  );

  // ==========================================================================
  // Voxel control edge and valid pipeline
  // ==========================================================================

  logic        ray_start_q;
  logic        run_q;
  logic [13:2] stage_valid;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ray_start_q <= 1'b0;
      run_q       <= 1'b0;
      stage_valid <= '0;
    end
    else begin
      ray_start_q <= ctl_ray_start;
      run_q       <= ctl_run;
      stage_valid <= {stage_valid[12:2], ctl_valid};
    end
  end

  logic ray_start;
  logic step;

  assign ray_start = stage_valid[2] && ray_start_q;
  assign step      = stage_valid[2] && !ray_start_q;
  assign sum_valid = stage_valid[13];

  // ==========================================================================
  // Seed receiver
  // ==========================================================================

  logic [PAIR_CHANNELS-1:0][1:0] shadow_load;
  logic [PAIR_CHANNELS-1:0]      pair_load;
  logic [SEED_DATA_BITS-1:0]     seed_word;
  logic [SECOND_BITS-1:0]        second_difference;

  vbf_seed_receiver u_seed_receiver (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .seed_valid        (seed_valid),
    .seed_kind         (seed_kind),
    .seed_channel      (seed_channel),
    .seed_leg          (seed_leg),
    .seed_data         (seed_data),
    .ray_start         (ray_start),
    .shadow_load       (shadow_load),
    .pair_load         (pair_load),
    .seed_word         (seed_word),
    .second_difference (second_difference)
  );

  // ==========================================================================
  // Ingest word builder
  // ==========================================================================

  logic [PAIR_CHANNELS-1:0]                        bank_write;
  logic [TRACE_ADDR_BITS-1:0]                      bank_address;
  logic [PAIR_CHANNELS-1:0][2*SAMPLE_BITS-1:0]     bank_data;

  vbf_word_builder u_word_builder (
    .clk_ingest   (clk_ingest),
    .rst_ingest_n (ingest_rst_n),
    .wr_index     (wr_index),
    .wr_sample    (wr_sample),
    .wr_enable    (wr_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .bank_data    (bank_data)
  );

  // ==========================================================================
  // Pair channels
  // ==========================================================================

  logic [PAIR_CHANNELS-1:0]                   active;
  logic [PAIR_CHANNELS-1:0][CONTRIB_BITS-1:0] contribution;

  for (genvar c = 0; c < PAIR_CHANNELS; c++) begin : g_channel
    vbf_channel u_channel (
      .clk_core          (clk_core),
      .rst_core_n        (core_rst_n),
      .scan_en           (scan_en),
      .run               (run_q),
      .pair_load         (pair_load[c]),
      .shadow_load       (shadow_load[c]),
      .seed_word         (seed_word),
      .second_difference (second_difference),
      .ray_start         (ray_start),
      .step              (step),
      .read_valid        (stage_valid[6]),
      .clk_ingest        (clk_ingest),
      .bank_write        (bank_write[c]),
      .bank_address      (bank_address),
      .bank_data         (bank_data[c]),
      .active            (active[c]),
      .contribution      (contribution[c])
    );
  end

  // ==========================================================================
  // Channel sum
  // ==========================================================================

  vbf_channel_sum u_channel_sum (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .valid        (stage_valid[12]),
    .active       (active),
    .contribution (contribution),
    .sum_data     (sum_data)
  );

endmodule

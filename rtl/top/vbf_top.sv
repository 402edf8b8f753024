// ============================================================================
// vbf_top.sv
// Beamformer top: spine logic and four partitions
// ============================================================================

module vbf_top
  import vbf_pkg::*;
(
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_ingest,
  input  logic                   clk_apb,
  input  logic                   rst_core_n,
  input  logic                   rst_ingest_n,
  input  logic                   rst_apb_n,

  // Ingest
  input  logic [63:0]            ingest_tdata,
  input  logic                   ingest_tvalid,
  input  logic                   ingest_tlast,
  output logic                   ingest_tready,

  // Raw-capture bus
  input  logic [127:0]           raw_in_data,
  input  logic                   raw_in_valid,
  output logic [127:0]           raw_out_data,
  output logic                   raw_out_valid,

  // Partial voxels
  input  logic [31:0]            partial_tdata,
  input  logic                   partial_tvalid,
  input  logic                   partial_tlast,
  output logic                   partial_tready,

  // Voxels
  output logic [31:0]            voxel_tdata,
  output logic                   voxel_tvalid,
  output logic                   voxel_tlast,
  input  logic                   voxel_tready,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ingest_rst_n;
  logic apb_rst_n;
  logic seed_reset_q;
  logic seed_rst_n;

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

  vbf_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // The seed engine and geometry table take a reset that is synchronous on
  // assertion as well, so that the table pins never change inside the macro
  // hold window
  vbf_sync u_seed_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (seed_reset_q)
  );

  assign seed_rst_n = test_mode ? rst_core_n : seed_reset_q;

  // ==========================================================================
  // Raw-capture bus
  // ==========================================================================

  logic [127:0] raw_mid_data;
  logic         raw_mid_valid;

  vbf_raw_pipe u_raw_west (
    .clk_ingest (clk_ingest),
    .rst_n      (ingest_rst_n),
    .in_data    (raw_in_data),
    .in_valid   (raw_in_valid),
    .out_data   (raw_mid_data),
    .out_valid  (raw_mid_valid)
  );

  vbf_raw_pipe u_raw_east (
    .clk_ingest (clk_ingest),
    .rst_n      (ingest_rst_n),
    .in_data    (raw_mid_data),
    .in_valid   (raw_mid_valid),
    .out_data   (raw_out_data),
    .out_valid  (raw_out_valid)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic                                                loaded;
  logic                                                busy;
  logic [PARTITIONS-1:0][TRACE_ADDR_BITS-1:0]          wr_index;
  logic [PARTITIONS-1:0][SAMPLE_BITS*PAIR_CHANNELS-1:0] wr_sample;
  logic [PARTITIONS-1:0][PAIR_CHANNELS-1:0]            wr_enable;

  vbf_ingest u_ingest (
    .clk_ingest    (clk_ingest),
    .rst_n         (ingest_rst_n),
    .ingest_tdata  (ingest_tdata),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .core_busy     (busy),
    .loaded        (loaded),
    .wr_index      (wr_index),
    .wr_sample     (wr_sample),
    .wr_enable     (wr_enable)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  logic                                   snap_first;
  logic [5:0]                             snap_cols_m1;
  logic [5:0]                             snap_rows_m1;
  logic [7:0]                             snap_depths_m1;
  logic [15:0]                            snap_tx0;
  logic [15:0]                            snap_dtx;
  logic [15:0]                            snap_ty0;
  logic [15:0]                            snap_dty;
  logic [15:0]                            snap_z0;
  logic [15:0]                            snap_dz;
  logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] snap_tx_element;
  logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] snap_rx_element;
  logic [PAIRS_PER_PASS-1:0]              snap_active;
  logic [PAIRS_PER_PASS*WEIGHT_BITS-1:0]  snap_weight;
  logic [PAIRS_PER_PASS*OFFSET_BITS-1:0]  snap_offset;
  logic                                   start_request;
  logic                                   pass_ack;
  logic                                   pass_rejected;
  logic                                   table_req;
  logic [ELEMENT_BITS-1:0]                table_addr;
  logic                                   table_high;
  logic                                   table_write;
  logic [31:0]                            table_wdata;
  logic                                   table_ack;
  logic [31:0]                            table_rdata;

  vbf_apb_regs u_apb_regs (
    .clk_apb         (clk_apb),
    .rst_n           (apb_rst_n),
    .rst_core_n      (rst_core_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .snap_first      (snap_first),
    .snap_cols_m1    (snap_cols_m1),
    .snap_rows_m1    (snap_rows_m1),
    .snap_depths_m1  (snap_depths_m1),
    .snap_tx0        (snap_tx0),
    .snap_dtx        (snap_dtx),
    .snap_ty0        (snap_ty0),
    .snap_dty        (snap_dty),
    .snap_z0         (snap_z0),
    .snap_dz         (snap_dz),
    .snap_tx_element (snap_tx_element),
    .snap_rx_element (snap_rx_element),
    .snap_active     (snap_active),
    .snap_weight     (snap_weight),
    .snap_offset     (snap_offset),
    .start_request   (start_request),
    .pass_ack        (pass_ack),
    .pass_rejected   (pass_rejected),
    .core_busy       (busy),
    .table_req       (table_req),
    .table_addr      (table_addr),
    .table_high      (table_high),
    .table_write     (table_write),
    .table_wdata     (table_wdata),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata)
  );

  // ==========================================================================
  // Sequencer and seed engine
  // ==========================================================================

  logic                                   first;
  logic [5:0]                             cols_m1;
  logic [5:0]                             rows_m1;
  logic [7:0]                             depths_m1;
  logic signed [15:0]                     tx0;
  logic signed [15:0]                     dtx;
  logic signed [15:0]                     ty0;
  logic signed [15:0]                     dty;
  logic [15:0]                            z0;
  logic [15:0]                            dz;
  logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] tx_element;
  logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] rx_element;
  logic [PAIRS_PER_PASS-1:0]              active;
  logic                                   check_start;
  logic                                   check_done;
  logic                                   check_ok;
  logic                                   seed_start;
  logic [5:0]                             seed_col;
  logic [5:0]                             seed_row;
  logic                                   seed_done;
  logic                                   seed_word_valid;
  logic [1:0]                             seed_word_kind;
  logic [5:0]                             seed_word_leg;
  logic [SEED_DATA_BITS-1:0]              seed_word_data;
  logic                                   pair_valid;
  logic [$clog2(PAIRS_PER_PASS)-1:0]      pair_index;
  logic [WEIGHT_BITS-1:0]                 pair_weight;
  logic [OFFSET_BITS-1:0]                 pair_offset;
  logic                                   pair_active;
  logic                                   ctl_valid;
  logic                                   ctl_ray_start;
  logic                                   ctl_run;
  logic                                   last_issued;
  logic [5:0]                             partial_count;
  logic                                   partial_pop;
  logic                                   voxel_pop;
  logic                                   voxel_last_pop;

  vbf_sequencer u_sequencer (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .start_request   (start_request),
    .pass_ack        (pass_ack),
    .pass_rejected   (pass_rejected),
    .loaded          (loaded),
    .busy            (busy),
    .snap_first      (snap_first),
    .snap_cols_m1    (snap_cols_m1),
    .snap_rows_m1    (snap_rows_m1),
    .snap_depths_m1  (snap_depths_m1),
    .snap_tx0        (snap_tx0),
    .snap_dtx        (snap_dtx),
    .snap_ty0        (snap_ty0),
    .snap_dty        (snap_dty),
    .snap_z0         (snap_z0),
    .snap_dz         (snap_dz),
    .snap_tx_element (snap_tx_element),
    .snap_rx_element (snap_rx_element),
    .snap_active     (snap_active),
    .snap_weight     (snap_weight),
    .snap_offset     (snap_offset),
    .first           (first),
    .cols_m1         (cols_m1),
    .rows_m1         (rows_m1),
    .depths_m1       (depths_m1),
    .tx0             (tx0),
    .dtx             (dtx),
    .ty0             (ty0),
    .dty             (dty),
    .z0              (z0),
    .dz              (dz),
    .tx_element      (tx_element),
    .rx_element      (rx_element),
    .active          (active),
    .check_start     (check_start),
    .check_done      (check_done),
    .check_ok        (check_ok),
    .seed_start      (seed_start),
    .seed_col        (seed_col),
    .seed_row        (seed_row),
    .seed_done       (seed_done),
    .pair_valid      (pair_valid),
    .pair_index      (pair_index),
    .pair_weight     (pair_weight),
    .pair_offset     (pair_offset),
    .pair_active     (pair_active),
    .ctl_valid       (ctl_valid),
    .ctl_ray_start   (ctl_ray_start),
    .ctl_run         (ctl_run),
    .last_issued     (last_issued),
    .partial_tvalid  (partial_tvalid),
    .partial_tready  (partial_tready),
    .partial_count   (partial_count),
    .partial_pop     (partial_pop),
    .voxel_pop       (voxel_pop),
    .voxel_last_pop  (voxel_last_pop)
  );

  vbf_seed_engine u_seed_engine (
    .clk             (clk_core),
    .rst_n           (seed_rst_n),
    .tx0             (tx0),
    .dtx             (dtx),
    .ty0             (ty0),
    .dty             (dty),
    .z0              (z0),
    .dz              (dz),
    .cols_m1         (cols_m1),
    .rows_m1         (rows_m1),
    .depths_m1       (depths_m1),
    .tx_element      (tx_element),
    .rx_element      (rx_element),
    .active          (active),
    .check_start     (check_start),
    .check_done      (check_done),
    .check_ok        (check_ok),
    .seed_start      (seed_start),
    .seed_col        (seed_col),
    .seed_row        (seed_row),
    .seed_done       (seed_done),
    .seed_word_valid (seed_word_valid),
    .seed_word_kind  (seed_word_kind),
    .seed_word_leg   (seed_word_leg),
    .seed_word_data  (seed_word_data),
    .table_req       (table_req),
    .table_addr      (table_addr),
    .table_high      (table_high),
    .table_write     (table_write),
    .table_wdata     (table_wdata),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata)
  );

  // ==========================================================================
  // Seed bus
  // ==========================================================================

  logic [PARTITIONS-1:0]     seed_valid;
  logic [1:0]                seed_kind;
  logic [1:0]                seed_channel;
  logic                      seed_leg;
  logic [SEED_DATA_BITS-1:0] seed_data;

  vbf_seed_bus u_seed_bus (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .word_valid   (seed_word_valid),
    .word_kind    (seed_word_kind),
    .word_leg     (seed_word_leg),
    .word_data    (seed_word_data),
    .pair_valid   (pair_valid),
    .pair_index   (pair_index),
    .pair_weight  (pair_weight),
    .pair_offset  (pair_offset),
    .pair_active  (pair_active),
    .seed_valid   (seed_valid),
    .seed_kind    (seed_kind),
    .seed_channel (seed_channel),
    .seed_leg     (seed_leg),
    .seed_data    (seed_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [PARTITIONS-1:0][PART_SUM_BITS-1:0] sum_data;
  logic [PARTITIONS-1:0]                    sum_valid;

  vbf_partition u_part_nw (
    .clk_core      (clk_core),
    .clk_ingest    (clk_ingest),
    .rst_core_n    (rst_core_n),
    .rst_ingest_n  (rst_ingest_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .wr_index      (wr_index[0]),
    .wr_sample     (wr_sample[0]),
    .wr_enable     (wr_enable[0]),
    .seed_valid    (seed_valid[0]),
    .seed_kind     (seed_kind),
    .seed_channel  (seed_channel),
    .seed_leg      (seed_leg),
    .seed_data     (seed_data),
    .ctl_valid     (ctl_valid),
    .ctl_ray_start (ctl_ray_start),
    .ctl_run       (ctl_run),
    .sum_data      (sum_data[0]),
    .sum_valid     (sum_valid[0])
  );

  vbf_partition u_part_ne (
    .clk_core      (clk_core),
    .clk_ingest    (clk_ingest),
    .rst_core_n    (rst_core_n),
    .rst_ingest_n  (rst_ingest_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .wr_index      (wr_index[1]),
    .wr_sample     (wr_sample[1]),
    .wr_enable     (wr_enable[1]),
    .seed_valid    (seed_valid[1]),
    .seed_kind     (seed_kind),
    .seed_channel  (seed_channel),
    .seed_leg      (seed_leg),
    .seed_data     (seed_data),
    .ctl_valid     (ctl_valid),
    .ctl_ray_start (ctl_ray_start),
    .ctl_run       (ctl_run),
    .sum_data      (sum_data[1]),
    .sum_valid     (sum_valid[1])
  );

  vbf_partition u_part_sw (
    .clk_core      (clk_core),
    .clk_ingest    (clk_ingest),
    .rst_core_n    (rst_core_n),
    .rst_ingest_n  (rst_ingest_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .wr_index      (wr_index[2]),
    .wr_sample     (wr_sample[2]),
    .wr_enable     (wr_enable[2]),
    .seed_valid    (seed_valid[2]),
    .seed_kind     (seed_kind),
    .seed_channel  (seed_channel),
    .seed_leg      (seed_leg),
    .seed_data     (seed_data),
    .ctl_valid     (ctl_valid),
    .ctl_ray_start (ctl_ray_start),
    .ctl_run       (ctl_run),
    .sum_data      (sum_data[2]),
    .sum_valid     (sum_valid[2])
  );

  vbf_partition u_part_se (
    .clk_core      (clk_core),
    .clk_ingest    (clk_ingest),
    .rst_core_n    (rst_core_n),
    .rst_ingest_n  (rst_ingest_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .wr_index      (wr_index[3]),
    .wr_sample     (wr_sample[3]),
    .wr_enable     (wr_enable[3]),
    .seed_valid    (seed_valid[3]),
    .seed_kind     (seed_kind),
    .seed_channel  (seed_channel),
    .seed_leg      (seed_leg),
    .seed_data     (seed_data),
    .ctl_valid     (ctl_valid),
    .ctl_ray_start (ctl_ray_start),
    .ctl_run       (ctl_run),
    .sum_data      (sum_data[3]),
    .sum_valid     (sum_valid[3])
  );

  // Top chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Sums and FIFOs
  // ==========================================================================

  logic                  partial_push;
  logic                  partial_head_valid;
  logic [VOXEL_BITS-1:0] partial_head;
  logic                  sum_out_valid;
  logic [VOXEL_BITS-1:0] sum_out_data;
  logic                  sum_out_last;
  logic                  head_last;

  assign partial_push = partial_tvalid && partial_tready;

  vbf_fifo #(.WIDTH(VOXEL_BITS), .DEPTH(32)) u_partial_fifo (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .push       (partial_push),
    .push_data  (partial_tdata),
    .pop        (partial_pop),
    .head_valid (partial_head_valid),
    .head_data  (partial_head),
    .count      (partial_count)
  );

  vbf_cross_sum u_cross_sum (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .sum_data     (sum_data),
    .sum_valid    (sum_valid[0]),
    .issued       (ctl_valid),
    .last_issued  (last_issued),
    .first        (first),
    .partial_data (partial_head),
    .partial_pop  (partial_pop),
    .voxel_valid  (sum_out_valid),
    .voxel_data   (sum_out_data),
    .voxel_last   (sum_out_last)
  );

  vbf_fifo #(.WIDTH(VOXEL_BITS + 1), .DEPTH(32)) u_voxel_fifo (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .push       (sum_out_valid),
    .push_data  ({sum_out_last, sum_out_data}),
    .pop        (voxel_pop),
    .head_valid (voxel_tvalid),
    .head_data  ({head_last, voxel_tdata}),
    .count      ()
  );

  // The head register has no reset, so tlast is qualified to be known after reset
  assign voxel_tlast    = voxel_tvalid && head_last;
  assign voxel_pop      = voxel_tvalid && voxel_tready;
  assign voxel_last_pop = voxel_pop && voxel_tlast;

endmodule

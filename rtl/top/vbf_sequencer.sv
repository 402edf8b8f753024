// ============================================================================
// vbf_sequencer.sv
// Pass control, voxel issue and stream credits
// ============================================================================

module vbf_sequencer
  import vbf_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,

  // Pass handshake
  input  logic                                   start_request,
  output logic                                   pass_ack,
  output logic                                   pass_rejected,
  input  logic                                   loaded,
  output logic                                   busy,

  // Settings snapshot (clk_apb flops, stable while the request is high)
  input  logic                                   snap_first,
  input  logic [5:0]                             snap_cols_m1,
  input  logic [5:0]                             snap_rows_m1,
  input  logic [7:0]                             snap_depths_m1,
  input  logic [15:0]                            snap_tx0,
  input  logic [15:0]                            snap_dtx,
  input  logic [15:0]                            snap_ty0,
  input  logic [15:0]                            snap_dty,
  input  logic [15:0]                            snap_z0,
  input  logic [15:0]                            snap_dz,
  input  logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] snap_tx_element,
  input  logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] snap_rx_element,
  input  logic [PAIRS_PER_PASS-1:0]              snap_active,
  input  logic [PAIRS_PER_PASS*WEIGHT_BITS-1:0]  snap_weight,
  input  logic [PAIRS_PER_PASS*OFFSET_BITS-1:0]  snap_offset,

  // Pass shadows
  output logic                                   first,
  output logic [5:0]                             cols_m1,
  output logic [5:0]                             rows_m1,
  output logic [7:0]                             depths_m1,
  output logic signed [15:0]                     tx0,
  output logic signed [15:0]                     dtx,
  output logic signed [15:0]                     ty0,
  output logic signed [15:0]                     dty,
  output logic [15:0]                            z0,
  output logic [15:0]                            dz,
  output logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] tx_element,
  output logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] rx_element,
  output logic [PAIRS_PER_PASS-1:0]              active,

  // Seed engine control
  output logic                                   check_start,
  input  logic                                   check_done,
  input  logic                                   check_ok,
  output logic                                   seed_start,
  output logic [5:0]                             seed_col,
  output logic [5:0]                             seed_row,
  input  logic                                   seed_done,

  // Pair settings words
  output logic                                   pair_valid,
  output logic [$clog2(PAIRS_PER_PASS)-1:0]      pair_index,
  output logic [WEIGHT_BITS-1:0]                 pair_weight,
  output logic [OFFSET_BITS-1:0]                 pair_offset,
  output logic                                   pair_active,

  // Issue register
  output logic                                   ctl_valid,
  output logic                                   ctl_ray_start,
  output logic                                   ctl_run,
  output logic                                   last_issued,

  // Streams
  input  logic                                   partial_tvalid,
  output logic                                   partial_tready,
  input  logic [5:0]                             partial_count,
  input  logic                                   partial_pop,
  input  logic                                   voxel_pop,
  input  logic                                   voxel_last_pop
);

  localparam int PAIR_BITS    = $clog2(PAIRS_PER_PASS);
  localparam int FIFO_DEPTH   = 32;
  localparam int BUSY_TAIL    = 8;
  localparam int RUN_TAIL     = 16;
  localparam int SETTLE       = 8;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    CHECK = 3'd1,
    PAIRS = 3'd2,
    RUN   = 3'd3,
    ENDED = 3'd4
  } pass_state_t;

  pass_state_t state;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic request_seen;
  logic loaded_seen;

  vbf_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_seen)
  );

  vbf_sync u_loaded_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (loaded),
    .q     (loaded_seen)
  );

  // ==========================================================================
  // Pass state
  // ==========================================================================

  logic                 load_used;
  logic                 withdrawn;
  logic [PAIR_BITS-1:0] pair_count;
  logic                 can_begin;
  logic                 still_wanted;
  logic                 last_pair;
  logic                 pass_begin;
  logic                 voxels_done;
  logic [4:0]           drain_count;
  logic                 drain_done;
  logic [3:0]           settle_count;

  assign can_begin    = request_seen && loaded_seen && !busy && !load_used && !pass_ack;
  assign still_wanted = request_seen && loaded_seen && !withdrawn;
  assign last_pair    = (pair_count == PAIR_BITS'(PAIRS_PER_PASS - 1));
  assign pass_begin   = (state == PAIRS) && last_pair && still_wanted;
  assign drain_done   = (drain_count == 5'(RUN_TAIL));

  // pass_rejected has no reset, so that a core reset cannot change it while
  // clk_apb reads it at the end of a pass (specification, section 6.2)
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      pass_ack      <= 1'b0;
      check_start   <= 1'b0;
      withdrawn     <= 1'b0;
      pair_count    <= '0;
    end else begin
      check_start <= 1'b0;

      if ((state == CHECK || state == PAIRS) && !request_seen)
        withdrawn <= 1'b1;

      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (can_begin) begin
            state       <= CHECK;
            check_start <= 1'b1;
          end
        end

        CHECK: begin
          pair_count <= '0;
          if (check_done) begin
            if (!still_wanted)
              state <= IDLE;
            else if (!check_ok) begin
              state         <= ENDED;
              pass_ack      <= 1'b1;
              pass_rejected <= 1'b1;
            end else
              state <= PAIRS;
          end
        end

        PAIRS: begin
          pair_count <= pair_count + 1'b1;
          if (last_pair) begin
            if (still_wanted) begin
              state         <= RUN;
              pass_ack      <= 1'b1;
              pass_rejected <= 1'b0;
            end else
              state <= IDLE;
          end
        end

        RUN: begin
          if (drain_done && (voxels_done || voxel_last_pop))
            state <= ENDED;
        end

        ENDED: begin
          if (!request_seen) begin
            state    <= IDLE;
            pass_ack <= 1'b0;
          end
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // A load is used once and must be seen low before the next pass
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      load_used <= 1'b0;
    else if (pass_begin)
      load_used <= 1'b1;
    else if (!loaded_seen)
      load_used <= 1'b0;
  end

  // Shadows, held from the check to the end of the pass
  always_ff @(posedge clk_core) begin
    if (state == IDLE && can_begin) begin
      first      <= snap_first;
      cols_m1    <= snap_cols_m1;
      rows_m1    <= snap_rows_m1;
      depths_m1  <= snap_depths_m1;
      tx0        <= snap_tx0;
      dtx        <= snap_dtx;
      ty0        <= snap_ty0;
      dty        <= snap_dty;
      z0         <= snap_z0;
      dz         <= snap_dz;
      tx_element <= snap_tx_element;
      rx_element <= snap_rx_element;
      active     <= snap_active;
    end
  end

  // Pair settings, read straight from the snapshot
  assign pair_valid  = (state == PAIRS);
  assign pair_index  = pair_count;
  assign pair_weight = snap_weight[WEIGHT_BITS*pair_count +: WEIGHT_BITS];
  assign pair_offset = snap_offset[OFFSET_BITS*pair_count +: OFFSET_BITS];
  assign pair_active = snap_active[pair_count];

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [7:0] voxel_k;
  logic [5:0] voxel_i;
  logic [5:0] voxel_j;
  logic       seeds_ready;
  logic       seeds_loaded;
  logic [5:0] voxel_credits;
  logic [5:0] partial_available;
  logic       ray_first;
  logic       ray_last;
  logic       voxel_last;
  logic       issue;

  assign ray_first  = (voxel_k == 8'd0);
  assign ray_last   = (voxel_i == cols_m1) && (voxel_j == rows_m1);
  assign voxel_last = ray_last && (voxel_k == depths_m1);
  assign issue      = (state == RUN) && !last_issued && (voxel_credits != 6'd0) &&
                      (first || partial_available != 6'd0) && (!ray_first || seeds_ready);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      voxel_k       <= '0;
      voxel_i       <= '0;
      voxel_j       <= '0;
      ctl_valid     <= 1'b0;
      ctl_ray_start <= 1'b0;
      last_issued   <= 1'b0;
    end else begin
      ctl_valid     <= issue;
      ctl_ray_start <= issue && ray_first;

      if (pass_begin) begin
        voxel_k     <= '0;
        voxel_i     <= '0;
        voxel_j     <= '0;
        last_issued <= 1'b0;
      end else if (issue) begin
        if (voxel_last)
          last_issued <= 1'b1;
        if (voxel_k != depths_m1)
          voxel_k <= voxel_k + 1'b1;
        else begin
          voxel_k <= '0;
          if (voxel_i != cols_m1)
            voxel_i <= voxel_i + 1'b1;
          else begin
            voxel_i <= '0;
            voxel_j <= voxel_j + 1'b1;
          end
        end
      end
    end
  end

  // Seeds of the next ray start once this ray's first voxel is issued
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      seed_start   <= 1'b0;
      seed_col     <= '0;
      seed_row     <= '0;
      seeds_ready  <= 1'b0;
      seeds_loaded <= 1'b0;
    end else begin
      seed_start <= 1'b0;
      if (pass_begin) begin
        seed_start   <= 1'b1;
        seed_col     <= '0;
        seed_row     <= '0;
        seeds_ready  <= 1'b0;
        seeds_loaded <= 1'b0;
      end else if (issue && ray_first) begin
        seeds_ready <= 1'b0;
        if (!ray_last) begin
          seed_start <= 1'b1;
          seed_col   <= (voxel_i == cols_m1) ? 6'd0 : voxel_i + 1'b1;
          seed_row   <= (voxel_i == cols_m1) ? voxel_j + 1'b1 : voxel_j;
        end
      end else if (seed_done && state == RUN) begin
        seeds_ready  <= 1'b1;
        seeds_loaded <= 1'b1;
      end
    end
  end

  // Voxel FIFO credits: one for every free entry not claimed by a voxel in flight
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      voxel_credits <= 6'(FIFO_DEPTH);
    else
      voxel_credits <= voxel_credits - 6'(issue) + 6'(voxel_pop);
  end

  // ==========================================================================
  // Pass tail, busy and run
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      voxels_done <= 1'b0;
    end else if (pass_begin) begin
      drain_count <= '0;
      voxels_done <= 1'b0;
    end else begin
      if (last_issued && !drain_done)
        drain_count <= drain_count + 1'b1;
      if (voxel_last_pop)
        voxels_done <= 1'b1;
    end
  end

  // Busy is set by reset and held for SETTLE cycles after it, so that ingest
  // always sees a core reset and drops a complete load
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      settle_count <= 4'(SETTLE);
    else if (settle_count != 4'd0)
      settle_count <= settle_count - 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b1;
    else if (pass_begin)
      busy <= 1'b1;
    else if (settle_count == 4'd1)
      busy <= 1'b0;
    else if (last_issued && drain_count == 5'(BUSY_TAIL - 1))
      busy <= 1'b0;
  end

  // The channel clocks open with the pair settings, well ahead of the first leg seed
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      ctl_run <= 1'b0;
    else if (state == CHECK && check_done && check_ok && still_wanted)
      ctl_run <= 1'b1;
    else if (state == PAIRS && last_pair && !still_wanted)
      ctl_run <= 1'b0;
    else if (last_issued && drain_count == 5'(RUN_TAIL - 1))
      ctl_run <= 1'b0;
  end

  // ==========================================================================
  // Partial voxels
  // ==========================================================================

  logic [7:0] partial_k;
  logic [5:0] partial_i;
  logic [5:0] partial_j;
  logic       partials_taken;
  logic       partial_push;
  logic       partial_last;
  logic       taken_next;
  logic [6:0] held_next;

  assign partial_push = partial_tvalid && partial_tready;
  assign partial_last = (partial_k == depths_m1) && (partial_i == cols_m1) && (partial_j == rows_m1);
  assign taken_next   = partials_taken || (partial_push && partial_last);
  assign held_next    = 7'(partial_count) + 7'(partial_push) - 7'(partial_pop);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      partial_k         <= '0;
      partial_i         <= '0;
      partial_j         <= '0;
      partials_taken    <= 1'b0;
      partial_available <= '0;
      partial_tready    <= 1'b0;
    end else begin
      partial_tready <= (state == RUN) && seeds_loaded && !first && !taken_next &&
                        (held_next < 7'(FIFO_DEPTH));

      partial_available <= partial_available + 6'(partial_push) - 6'(issue && !first);

      if (pass_begin) begin
        partial_k      <= '0;
        partial_i      <= '0;
        partial_j      <= '0;
        partials_taken <= 1'b0;
      end else if (partial_push) begin
        if (partial_last)
          partials_taken <= 1'b1;
        if (partial_k != depths_m1)
          partial_k <= partial_k + 1'b1;
        else begin
          partial_k <= '0;
          if (partial_i != cols_m1)
            partial_i <= partial_i + 1'b1;
          else begin
            partial_i <= '0;
            partial_j <= partial_j + 1'b1;
          end
        end
      end
    end
  end

endmodule

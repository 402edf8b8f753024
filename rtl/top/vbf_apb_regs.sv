// ============================================================================
// vbf_apb_regs.sv
// APB registers, pass start and table requests
// ============================================================================

module vbf_apb_regs
  import vbf_pkg::*;
(
  input  logic                                   clk_apb,
  input  logic                                   rst_n,
  input  logic                                   rst_core_n,

  // APB
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [11:0]                            apb_paddr,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,
  output logic                                   irq,

  // Settings snapshot
  output logic                                   snap_first,
  output logic [5:0]                             snap_cols_m1,
  output logic [5:0]                             snap_rows_m1,
  output logic [7:0]                             snap_depths_m1,
  output logic [15:0]                            snap_tx0,
  output logic [15:0]                            snap_dtx,
  output logic [15:0]                            snap_ty0,
  output logic [15:0]                            snap_dty,
  output logic [15:0]                            snap_z0,
  output logic [15:0]                            snap_dz,
  output logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] snap_tx_element,
  output logic [PAIRS_PER_PASS*ELEMENT_BITS-1:0] snap_rx_element,
  output logic [PAIRS_PER_PASS-1:0]              snap_active,
  output logic [PAIRS_PER_PASS*WEIGHT_BITS-1:0]  snap_weight,
  output logic [PAIRS_PER_PASS*OFFSET_BITS-1:0]  snap_offset,

  // Pass handshake
  output logic                                   start_request,
  input  logic                                   pass_ack,
  input  logic                                   pass_rejected,
  input  logic                                   core_busy,

  // Geometry table handshake
  output logic                                   table_req,
  output logic [ELEMENT_BITS-1:0]                table_addr,
  output logic                                   table_high,
  output logic                                   table_write,
  output logic [31:0]                            table_wdata,
  input  logic                                   table_ack,
  input  logic [31:0]                            table_rdata
);

  localparam int PAIR_BITS = $clog2(PAIRS_PER_PASS);

  // ==========================================================================
  // Crossings from the core
  // ==========================================================================

  logic pass_ack_seen;
  logic table_ack_seen;
  logic busy_seen;
  logic core_reset_flag;
  logic core_reset_seen;

  // Both acknowledges read as high until the synchronizer has filled, so
  // that no request is raised against a stale acknowledge after an APB reset
  vbf_sync #(.RESET_VALUE(1'b1)) u_pass_ack_sync (
    .clk   (clk_apb),
    .rst_n (rst_n),
    .d     (pass_ack),
    .q     (pass_ack_seen)
  );

  vbf_sync #(.RESET_VALUE(1'b1)) u_table_ack_sync (
    .clk   (clk_apb),
    .rst_n (rst_n),
    .d     (table_ack),
    .q     (table_ack_seen)
  );

  vbf_sync u_busy_sync (
    .clk   (clk_apb),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  // Set asynchronously by the raw core reset, used only after two more flops
  always_ff @(posedge clk_apb or negedge rst_core_n) begin
    if (!rst_core_n)
      core_reset_flag <= 1'b1;
    else
      core_reset_flag <= 1'b0;
  end

  vbf_sync u_core_reset_sync (
    .clk   (clk_apb),
    .rst_n (rst_n),
    .d     (core_reset_flag),
    .q     (core_reset_seen)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic                 access_start;
  logic                 table_pending;
  logic                 access_end;
  logic                 aligned;
  logic [PAIR_BITS-1:0] pair;
  logic                 pair_listed;
  logic                 is_id;
  logic                 is_control;
  logic                 is_status;
  logic                 is_irq_enable;
  logic                 is_shape;
  logic                 is_tangent_x;
  logic                 is_tangent_y;
  logic                 is_depth;
  logic                 is_pair_select;
  logic                 is_pair_gain;
  logic                 is_table;
  logic                 is_register;

  // An access starts on any selected cycle with no response under way, so
  // that one whose setup phase fell in the reset release is still answered
  assign access_start = apb_psel && !apb_pready && !table_pending;
  assign access_end   = apb_psel && apb_penable && apb_pready;

  assign aligned        = (apb_paddr[1:0] == 2'b00);
  assign pair           = apb_paddr[2 +: PAIR_BITS];
  assign pair_listed    = ({1'b0, apb_paddr[5:2]} < 5'(PAIRS_PER_PASS));
  assign is_id          = aligned && (apb_paddr[11:2] == 10'h000);
  assign is_control     = aligned && (apb_paddr[11:2] == 10'h001);
  assign is_status      = aligned && (apb_paddr[11:2] == 10'h002);
  assign is_irq_enable  = aligned && (apb_paddr[11:2] == 10'h003);
  assign is_shape       = aligned && (apb_paddr[11:2] == 10'h004);
  assign is_tangent_x   = aligned && (apb_paddr[11:2] == 10'h005);
  assign is_tangent_y   = aligned && (apb_paddr[11:2] == 10'h006);
  assign is_depth       = aligned && (apb_paddr[11:2] == 10'h007);
  assign is_pair_select = aligned && (apb_paddr[11:6] == 6'h01) && pair_listed;
  assign is_pair_gain   = aligned && (apb_paddr[11:6] == 6'h02) && pair_listed;
  assign is_table       = aligned && (apb_paddr[11:9] == 3'b010);
  assign is_register    = is_id || is_control || is_status || is_irq_enable || is_shape ||
                          is_tangent_x || is_tangent_y || is_depth || is_pair_select || is_pair_gain;

  // ==========================================================================
  // Settings registers
  // ==========================================================================

  logic                                   first;
  logic [5:0]                             cols_m1;
  logic [5:0]                             rows_m1;
  logic [7:0]                             depths_m1;
  logic [15:0]                            tx0;
  logic [15:0]                            dtx;
  logic [15:0]                            ty0;
  logic [15:0]                            dty;
  logic [15:0]                            z0;
  logic [15:0]                            dz;
  logic [PAIRS_PER_PASS-1:0][5:0]         tx_element;
  logic [PAIRS_PER_PASS-1:0][5:0]         rx_element;
  logic [PAIRS_PER_PASS-1:0]              active;
  logic [PAIRS_PER_PASS-1:0][15:0]        weight;
  logic [PAIRS_PER_PASS-1:0][15:0]        offset;
  logic [2:0]                             irq_enable;
  logic [2:0]                             sticky;

  logic write_commit;
  assign write_commit = access_end && apb_pwrite && !apb_pslverr;

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      first      <= 1'b0;
      cols_m1    <= '0;
      rows_m1    <= '0;
      depths_m1  <= '0;
      tx0        <= '0;
      dtx        <= '0;
      ty0        <= '0;
      dty        <= '0;
      z0         <= '0;
      dz         <= '0;
      tx_element <= '0;
      rx_element <= '0;
      active     <= '0;
      weight     <= '0;
      offset     <= '0;
      irq_enable <= '0;
    end else if (write_commit) begin
      if (is_irq_enable)
        irq_enable <= apb_pwdata[2:0];
      if (is_shape) begin
        first     <= apb_pwdata[0];
        cols_m1   <= apb_pwdata[13:8];
        rows_m1   <= apb_pwdata[21:16];
        depths_m1 <= apb_pwdata[31:24];
      end
      if (is_tangent_x) begin
        tx0 <= apb_pwdata[15:0];
        dtx <= apb_pwdata[31:16];
      end
      if (is_tangent_y) begin
        ty0 <= apb_pwdata[15:0];
        dty <= apb_pwdata[31:16];
      end
      if (is_depth) begin
        z0 <= apb_pwdata[15:0];
        dz <= apb_pwdata[31:16];
      end
      if (is_pair_select) begin
        tx_element[pair] <= apb_pwdata[5:0];
        rx_element[pair] <= apb_pwdata[13:8];
        active[pair]     <= apb_pwdata[31];
      end
      if (is_pair_gain) begin
        weight[pair] <= apb_pwdata[15:0];
        offset[pair] <= apb_pwdata[31:16];
      end
    end
  end

  // ==========================================================================
  // Pass start
  // ==========================================================================

  logic       queued;
  logic       running;
  logic [1:0] fall_wait;
  logic       start_write;
  logic       start_allowed;
  logic       start_commit;
  logic       pending;
  logic       pass_end;
  logic       set_done;
  logic       set_aborted;
  logic       set_rejected;

  assign pending       = start_request || queued;
  assign start_write   = is_control && apb_pwrite && apb_pwdata[0];
  assign start_allowed = !core_reset_seen && !pending;
  assign start_commit  = write_commit && start_write;

  // A falling acknowledge is acted on two cycles after it is seen, so that a
  // core reset, which also drops the acknowledge, is seen first
  assign pass_end     = running && !pass_ack_seen && (fall_wait == 2'd2) && !core_reset_seen;
  assign set_done     = pass_end && !pass_rejected;
  assign set_rejected = pass_end && pass_rejected;
  assign set_aborted  = core_reset_seen && (pending || running || start_commit);

  // Snapshot, held while the core may read it
  always_ff @(posedge clk_apb) begin
    if (start_commit) begin
      snap_first      <= first;
      snap_cols_m1    <= cols_m1;
      snap_rows_m1    <= rows_m1;
      snap_depths_m1  <= depths_m1;
      snap_tx0        <= tx0;
      snap_dtx        <= dtx;
      snap_ty0        <= ty0;
      snap_dty        <= dty;
      snap_z0         <= z0;
      snap_dz         <= dz;
      snap_tx_element <= tx_element;
      snap_rx_element <= rx_element;
      snap_active     <= active;
      snap_weight     <= weight;
      snap_offset     <= offset;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      queued        <= 1'b0;
      running       <= 1'b0;
      fall_wait     <= '0;
    end else if (core_reset_seen) begin
      start_request <= 1'b0;
      queued        <= 1'b0;
      running       <= 1'b0;
      fall_wait     <= '0;
    end else begin
      if (start_commit)
        queued <= 1'b1;
      else if (queued && !running && !start_request && !pass_ack_seen) begin
        queued        <= 1'b0;
        start_request <= 1'b1;
      end

      if (start_request && pass_ack_seen) begin
        start_request <= 1'b0;
        running       <= 1'b1;
      end

      if (running && pass_ack_seen)
        fall_wait <= '0;
      else if (running && fall_wait == 2'd2) begin
        running   <= 1'b0;
        fall_wait <= '0;
      end else if (running)
        fall_wait <= fall_wait + 1'b1;
    end
  end

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================

  logic [2:0] clear;
  assign clear = (write_commit && is_status) ? apb_pwdata[2:0] : 3'b000;

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      irq    <= 1'b0;
    end else begin
      sticky <= (sticky & ~clear) | {set_rejected, set_aborted, set_done};
      irq    <= |(sticky & irq_enable);
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  logic table_start;
  logic table_finish;
  logic table_fail;

  assign table_start  = table_pending && !table_req && !table_ack_seen && !core_reset_seen;
  assign table_finish = table_pending && table_req && table_ack_seen && !core_reset_seen;
  assign table_fail   = table_pending && core_reset_seen;

  // Address, data and direction have no reset, so an APB reset cannot change
  // them while the core still samples a request
  always_ff @(posedge clk_apb) begin
    if (table_start) begin
      table_addr  <= apb_paddr[8:3];
      table_high  <= apb_paddr[2];
      table_write <= apb_pwrite;
      table_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_req     <= 1'b0;
    end else begin
      if (access_start && is_table && !core_reset_seen)
        table_pending <= 1'b1;
      else if (table_finish || table_fail)
        table_pending <= 1'b0;

      if (table_start)
        table_req <= 1'b1;
      else if (table_finish || core_reset_seen)
        table_req <= 1'b0;
    end
  end

  // ==========================================================================
  // APB response
  // ==========================================================================

  logic [31:0] read_value;
  logic        refused;

  always_comb begin
    read_value = '0;
    if (!apb_pwrite) begin
      if (is_id)
        read_value = {16'h5642, 8'(PAIRS_PER_PASS), 8'(PAIR_CHANNELS)};
      if (is_status)
        read_value = {20'd0, core_reset_seen, busy_seen, running, pending, 5'd0, sticky};
      if (is_irq_enable)
        read_value = {29'd0, irq_enable};
      if (is_shape)
        read_value = {depths_m1, 2'd0, rows_m1, 2'd0, cols_m1, 7'd0, first};
      if (is_tangent_x)
        read_value = {dtx, tx0};
      if (is_tangent_y)
        read_value = {dty, ty0};
      if (is_depth)
        read_value = {dz, z0};
      if (is_pair_select)
        read_value = {active[pair], 17'd0, rx_element[pair], 2'd0, tx_element[pair]};
      if (is_pair_gain)
        read_value = {offset[pair], weight[pair]};
    end
  end

  assign refused = !is_register || (start_write && !start_allowed);

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (access_start && !is_table) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= refused;
      apb_prdata  <= refused ? 32'd0 : read_value;
    end else if (access_start && core_reset_seen) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (table_finish) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= table_write ? 32'd0 : table_rdata;
    end else if (table_fail) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (access_end) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
  end

endmodule

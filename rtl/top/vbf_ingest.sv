// ============================================================================
// vbf_ingest.sv
// Trace ingest, bank write buses and load level
// ============================================================================

module vbf_ingest
  import vbf_pkg::*;
(
  input  logic                                             clk_ingest,
  input  logic                                             rst_n,

  input  logic [63:0]                                      ingest_tdata,
  input  logic                                             ingest_tvalid,
  output logic                                             ingest_tready,

  input  logic                                             core_busy,
  output logic                                             loaded,

  output logic [PARTITIONS-1:0][TRACE_ADDR_BITS-1:0]       wr_index,
  output logic [PARTITIONS-1:0][SAMPLE_BITS*PAIR_CHANNELS-1:0] wr_sample,
  output logic [PARTITIONS-1:0][PAIR_CHANNELS-1:0]         wr_enable
);

  localparam int GROUP_BITS = (INGEST_GROUPS > 1) ? $clog2(INGEST_GROUPS) : 1;

  typedef enum logic [1:0] {
    ACCEPT   = 2'd0,
    FULL     = 2'd1,
    CONSUMED = 2'd2
  } load_state_t;

  load_state_t                state;
  logic                       busy_seen;
  logic [TRACE_ADDR_BITS-1:0] beat_index;
  logic [GROUP_BITS-1:0]      group;
  logic                       beat;
  logic                       last_beat_of_group;
  logic                       last_beat_of_load;

  // Busy from the core, seen as busy while this domain is in reset
  vbf_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (clk_ingest),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  assign ingest_tready      = rst_n && (state == ACCEPT) && !busy_seen;
  assign beat               = ingest_tvalid && ingest_tready;
  assign last_beat_of_group = (beat_index == TRACE_ADDR_BITS'(TRACE_WORDS - 1));
  assign last_beat_of_load  = last_beat_of_group && (group == GROUP_BITS'(INGEST_GROUPS - 1));

  // Beat framing
  always_ff @(posedge clk_ingest or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      group      <= '0;
    end else if (beat) begin
      beat_index <= beat_index + 1'b1;
      if (last_beat_of_load)
        group <= '0;
      else if (last_beat_of_group)
        group <= group + 1'b1;
    end
  end

  // Load ownership
  always_ff @(posedge clk_ingest or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCEPT;
    end else begin
      case (state)
        ACCEPT:
          if (beat && last_beat_of_load)
            state <= FULL;
        FULL:
          if (busy_seen)
            state <= CONSUMED;
        CONSUMED:
          if (!busy_seen)
            state <= ACCEPT;
        default:
          state <= ACCEPT;
      endcase
    end
  end

  always_ff @(posedge clk_ingest or negedge rst_n) begin
    if (!rst_n)
      loaded <= 1'b0;
    else
      loaded <= (state == FULL) && !busy_seen;
  end

  // Bank write buses
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_partition
    for (genvar channel = 0; channel < PAIR_CHANNELS; channel++) begin : g_channel
      localparam int PAIR  = part * PAIR_CHANNELS + channel;
      localparam int LANE  = PAIR % INGEST_LANES;
      localparam int GROUP = PAIR / INGEST_LANES;

      always_ff @(posedge clk_ingest or negedge rst_n) begin
        if (!rst_n)
          wr_enable[part][channel] <= 1'b0;
        else
          wr_enable[part][channel] <= beat && (group == GROUP_BITS'(GROUP));
      end

      always_ff @(posedge clk_ingest) begin
        wr_sample[part][SAMPLE_BITS*channel +: SAMPLE_BITS] <= ingest_tdata[SAMPLE_BITS*LANE +: SAMPLE_BITS];
      end
    end

    always_ff @(posedge clk_ingest) begin
      wr_index[part] <= beat_index;
    end
  end

endmodule

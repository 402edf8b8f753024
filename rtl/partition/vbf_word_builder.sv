// ============================================================================
// vbf_word_builder.sv
// Ingest edge registers and bank word assembly
// ============================================================================

module vbf_word_builder
  import vbf_pkg::*;
(
  input  logic                                             clk_ingest,
  input  logic                                             rst_ingest_n,

  input  logic [TRACE_ADDR_BITS-1:0]                       wr_index,
  input  logic [PAIR_CHANNELS-1:0][SAMPLE_BITS-1:0]        wr_sample,
  input  logic [PAIR_CHANNELS-1:0]                         wr_enable,

  output logic [PAIR_CHANNELS-1:0]                         bank_write,
  output logic [TRACE_ADDR_BITS-1:0]                       bank_address,
  output logic [PAIR_CHANNELS-1:0][2*SAMPLE_BITS-1:0]      bank_data
);

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic [TRACE_ADDR_BITS-1:0]                index_q;
  logic [PAIR_CHANNELS-1:0][SAMPLE_BITS-1:0] sample_q;
  logic [PAIR_CHANNELS-1:0]                  enable_q;

  always_ff @(posedge clk_ingest or negedge rst_ingest_n) begin
    if (!rst_ingest_n)
      enable_q <= '0;
    else
      enable_q <= wr_enable;
  end

  always_ff @(posedge clk_ingest) begin
    index_q  <= wr_index;
    sample_q <= wr_sample;
  end

  // ==========================================================================
  // Previous sample and bank write flops
  // ==========================================================================

  logic [PAIR_CHANNELS-1:0][SAMPLE_BITS-1:0] previous;

  always_ff @(posedge clk_ingest or negedge rst_ingest_n) begin
    if (!rst_ingest_n)
      bank_write <= '0;
    else
      bank_write <= enable_q & {PAIR_CHANNELS{index_q != '0}};
  end

  always_ff @(posedge clk_ingest) begin
    bank_address <= index_q - 1'b1;
  end

  for (genvar c = 0; c < PAIR_CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk_ingest) begin
      if (enable_q[c]) begin
        previous[c]  <= sample_q[c];
        bank_data[c] <= {sample_q[c], previous[c]};
      end
    end
  end

endmodule

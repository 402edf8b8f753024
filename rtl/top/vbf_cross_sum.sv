// ============================================================================
// vbf_cross_sum.sv
// Cross-partition sum plus partial voxel
// ============================================================================

module vbf_cross_sum
  import vbf_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,

  input  logic [PARTITIONS-1:0][PART_SUM_BITS-1:0] sum_data,
  input  logic                                 sum_valid,
  input  logic                                 issued,
  input  logic                                 last_issued,
  input  logic                                 first,

  input  logic [VOXEL_BITS-1:0]                partial_data,
  output logic                                 partial_pop,

  output logic                                 voxel_valid,
  output logic [VOXEL_BITS-1:0]                voxel_data,
  output logic                                 voxel_last
);

  localparam int PAIR_SUM_BITS = PART_SUM_BITS + 1;

  logic signed [PAIR_SUM_BITS-1:0] west;
  logic signed [PAIR_SUM_BITS-1:0] east;
  logic                            pair_valid;
  logic                            pair_last;
  logic [5:0]                      in_flight;
  logic                            arriving_last;

  // The last voxel is the one that empties the pipeline after the last issue
  assign arriving_last = last_issued && sum_valid && !issued && (in_flight == 6'd1);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + 6'(issued) - 6'(sum_valid);
  end

  // West pair (nw + sw) and east pair (ne + se)
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= sum_valid;
      pair_last  <= arriving_last;
    end
  end

  always_ff @(posedge clk_core) begin
    west <= PAIR_SUM_BITS'($signed(sum_data[0])) + PAIR_SUM_BITS'($signed(sum_data[2]));
    east <= PAIR_SUM_BITS'($signed(sum_data[1])) + PAIR_SUM_BITS'($signed(sum_data[3]));
  end

  // Cross sum and partial voxel, modulo 2^32
  assign partial_pop = pair_valid && !first;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      voxel_valid <= 1'b0;
      voxel_last  <= 1'b0;
    end else begin
      voxel_valid <= pair_valid;
      voxel_last  <= pair_last;
    end
  end

  always_ff @(posedge clk_core) begin
    voxel_data <= VOXEL_BITS'(west) + VOXEL_BITS'(east) + (first ? VOXEL_BITS'(0) : partial_data);
  end

endmodule

// ============================================================================
// vbf_fifo.sv
// Flop FIFO with a registered head
// ============================================================================

module vbf_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  // The head register is one of the DEPTH entries, so the store holds one less
  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   stored;

  logic head_free;
  logic from_store;
  logic bypass;
  logic to_store;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORE_DEPTH - 1))
      return '0;
    else
      return pointer + 1'b1;
  endfunction

  // Head refill
  assign head_free  = !head_valid || pop;
  assign from_store = head_free && (stored != '0);
  assign bypass     = head_free && (stored == '0) && push;
  assign to_store   = push && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= from_store || bypass || (head_valid && !pop);
  end

  always_ff @(posedge clk) begin
    if (from_store)
      head_data <= store[read_pointer];
    else if (bypass)
      head_data <= push_data;
  end

  // Store
  always_ff @(posedge clk) begin
    if (to_store)
      store[write_pointer] <= push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (from_store)
        read_pointer <= advance(read_pointer);
      if (to_store)
        write_pointer <= advance(write_pointer);
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

  assign count = stored + COUNT_BITS'(head_valid);

endmodule

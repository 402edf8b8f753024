// ============================================================================
// vbf_seed_engine.sv
// Settings check and exact leg seeds for each ray
// ============================================================================

module vbf_seed_engine
  import vbf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic signed [15:0]                 tx0,
  input  logic signed [15:0]                 dtx,
  input  logic signed [15:0]                 ty0,
  input  logic signed [15:0]                 dty,
  input  logic        [15:0]                 z0,
  input  logic        [15:0]                 dz,
  input  logic        [5:0]                  cols_m1,
  input  logic        [5:0]                  rows_m1,
  input  logic        [7:0]                  depths_m1,
  input  logic        [PAIRS_PER_PASS*6-1:0] tx_element,
  input  logic        [PAIRS_PER_PASS*6-1:0] rx_element,
  input  logic        [PAIRS_PER_PASS-1:0]   active,

  input  logic                               check_start,
  output logic                               check_done,
  output logic                               check_ok,

  input  logic                               seed_start,
  input  logic        [5:0]                  seed_col,
  input  logic        [5:0]                  seed_row,
  output logic                               seed_done,

  output logic                               seed_word_valid,
  output logic        [1:0]                  seed_word_kind,
  output logic        [5:0]                  seed_word_leg,
  output logic        [SEED_DATA_BITS-1:0]   seed_word_data,

  input  logic                               table_req,
  input  logic        [5:0]                  table_addr,
  input  logic                               table_high,
  input  logic                               table_write,
  input  logic        [31:0]                 table_wdata,
  output logic                               table_ack,
  output logic        [31:0]                 table_rdata
);

  // ==========================================================================
  // Local constants
  // ==========================================================================

  localparam int TIME_BITS     = 8;
  localparam int LEG_BITS      = 6;
  localparam int TANGENT_BITS  = 23;
  localparam int MAG_BITS      = 10;
  localparam int SQUARE_BITS   = 20;
  localparam int S16_BITS      = 21;
  localparam int MUL_A_BITS    = 17;
  localparam int MUL_B_BITS    = 27;
  localparam int MUL_P_BITS    = MUL_A_BITS + MUL_B_BITS;
  localparam int L12_BITS      = 27;
  localparam int C0_BITS       = 48;

  localparam int TANGENT_LIMIT = 512;
  localparam int DEPTH_LIMIT   = 16384;
  localparam int DZ_LIMIT      = 64;
  localparam int SLOPE_LIMIT   = 1 << 28;

  // Leg frames start once DZ S16 and the low half of Z0^2 S16 are issued,
  // which need S16 five cycles after seed_start.
  localparam int FIRST_FRAME   = 7;
  localparam int READ_LEAD     = FIRST_FRAME - 3;

  // ==========================================================================
  // Mode and time
  // ==========================================================================

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_CHECK,
    MODE_SEED
  } mode_t;

  mode_t                mode_q;
  logic [TIME_BITS-1:0] time_q;
  logic [TIME_BITS-1:0] now;
  logic                 check_go;
  logic                 seed_go;
  logic                 checking;
  logic                 seeding;
  logic                 check_finish;
  logic                 seed_finish;

  assign check_go = check_start & (mode_q == MODE_IDLE);
  assign seed_go  = seed_start & ~check_start & (mode_q == MODE_IDLE);
  assign checking = check_go | (mode_q == MODE_CHECK);
  assign seeding  = seed_go | (mode_q == MODE_SEED);
  assign now      = (mode_q == MODE_IDLE) ? '0 : time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      time_q <= '0;
    end else begin
      time_q <= now + 1'b1;

      if (check_go)
        mode_q <= MODE_CHECK;
      else if (seed_go)
        mode_q <= MODE_SEED;
      else if (check_finish | seed_finish)
        mode_q <= MODE_IDLE;
    end
  end

  // Seed frames of four cycles, one leg each. The schedule is decoded from
  // lead_time_q, which holds the frame time of the next cycle, so every
  // select and strobe below is a flop one cycle ahead of its use.
  logic [TIME_BITS-1:0] lead_time_q;
  logic [5:0]           lead_frame;
  logic [1:0]           lead_slot;
  logic                 lead_in_frames;
  logic                 check_next;
  logic                 seed_next;
  logic                 frame_end;
  logic                 leg_hold;

  assign lead_frame     = lead_time_q[TIME_BITS-1:2];
  assign lead_slot      = lead_time_q[1:0];
  assign lead_in_frames = ~lead_time_q[TIME_BITS-1] & (lead_frame <= 6'(LEGS_PER_PASS));
  assign check_next     = (mode_q == MODE_CHECK) & ~check_finish;
  assign seed_next      = (mode_q == MODE_SEED) & ~seed_finish;

  always_ff @(posedge clk) begin
    if (check_go | seed_go)
      lead_time_q <= TIME_BITS'(2 - FIRST_FRAME);
    else
      lead_time_q <= lead_time_q + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
      leg_hold  <= 1'b0;
    end else begin
      frame_end <= seed_next & ~lead_time_q[TIME_BITS-1] & (lead_slot == 2'd3);
      leg_hold  <= seed_next & ~lead_time_q[TIME_BITS-1] & (lead_slot == 2'd1);
    end
  end

  // ==========================================================================
  // Ray tangents and S16
  // ==========================================================================

  logic        [5:0]              col_q;
  logic        [5:0]              row_q;
  logic signed [6:0]              col_signed;
  logic signed [6:0]              row_signed;
  logic signed [TANGENT_BITS-1:0] tx_q;
  logic signed [TANGENT_BITS-1:0] ty_q;
  logic        [TANGENT_BITS-1:0] tx_abs;
  logic        [TANGENT_BITS-1:0] ty_abs;
  logic        [TANGENT_BITS-1:0] tx0_abs;
  logic        [TANGENT_BITS-1:0] ty0_abs;
  logic        [MAG_BITS-1:0]     tx_mag_q;
  logic        [MAG_BITS-1:0]     ty_mag_q;
  logic                           tangent_ok_q;
  logic        [SQUARE_BITS-1:0]  tx_square_q;
  logic        [SQUARE_BITS-1:0]  ty_square_q;
  logic        [S16_BITS-1:0]     s16_q;

  function automatic logic [TANGENT_BITS-1:0] magnitude(input logic signed [TANGENT_BITS-1:0] value);
    return value[TANGENT_BITS-1] ? TANGENT_BITS'(-value) : TANGENT_BITS'(value);
  endfunction

  function automatic logic [MAG_BITS-1:0] saturate(input logic [TANGENT_BITS-1:0] value);
    return (value > TANGENT_BITS'((1 << MAG_BITS) - 1)) ? '1 : value[MAG_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (check_go) begin
      col_q <= cols_m1;
      row_q <= rows_m1;
    end else if (seed_go) begin
      col_q <= seed_col;
      row_q <= seed_row;
    end
  end

  assign col_signed = {1'b0, col_q};
  assign row_signed = {1'b0, row_q};

  assign tx_abs  = magnitude(tx_q);
  assign ty_abs  = magnitude(ty_q);
  assign tx0_abs = magnitude(TANGENT_BITS'(tx0));
  assign ty0_abs = magnitude(TANGENT_BITS'(ty0));

  // A check squares the larger of the first and last tangent, which bounds
  // every ray of the pass. Out-of-range values saturate and fail rule 1.
  always_ff @(posedge clk) begin
    tx_q <= TANGENT_BITS'(tx0) + col_signed * dtx;
    ty_q <= TANGENT_BITS'(ty0) + row_signed * dty;

    if (mode_q == MODE_CHECK) begin
      tx_mag_q <= saturate((tx_abs > tx0_abs) ? tx_abs : tx0_abs);
      ty_mag_q <= saturate((ty_abs > ty0_abs) ? ty_abs : ty0_abs);
    end else begin
      tx_mag_q <= saturate(tx_abs);
      ty_mag_q <= saturate(ty_abs);
    end

    tangent_ok_q <= (tx_abs  <= TANGENT_BITS'(TANGENT_LIMIT))
                  & (ty_abs  <= TANGENT_BITS'(TANGENT_LIMIT))
                  & (tx0_abs <= TANGENT_BITS'(TANGENT_LIMIT))
                  & (ty0_abs <= TANGENT_BITS'(TANGENT_LIMIT));

    tx_square_q <= tx_mag_q * tx_mag_q;
    ty_square_q <= ty_mag_q * ty_mag_q;

    s16_q <= S16_BITS'(65536) + S16_BITS'(tx_square_q) + S16_BITS'(ty_square_q);
  end

  // ==========================================================================
  // Table reads
  // ==========================================================================

  logic [LEG_BITS-1:0] check_leg_q;
  logic [LEG_BITS-1:0] check_leg_next;
  logic                check_read;
  logic                check_read_next;
  logic                seed_read_next;
  logic                table_read;
  logic [4:0]          read_leg_next;
  logic [3:0]          read_pair_next;
  logic [5:0]          read_addr;
  logic [63:0]         table_word;

  // Seed reads fall on one cycle in four and check reads skip every fourth
  // cycle, so an APB access always finds a free table cycle within four.
  // Seed leg k is read at time 4k + 4, when the lead frame time is 4k - 3,
  // so its leg number is the lead frame plus one.
  assign check_leg_next  = check_go ? '0 : check_leg_q + LEG_BITS'(check_read);
  assign check_read_next = (check_go | (check_next & (time_q[1:0] != 2'd2)))
                         & (check_leg_next < LEG_BITS'(LEGS_PER_PASS));
  assign seed_read_next  = seed_next
                         & (lead_slot == 2'd1)
                         & ((lead_time_q == TIME_BITS'(-3))
                           | (~lead_time_q[TIME_BITS-1] & (lead_time_q < TIME_BITS'(4 * LEGS_PER_PASS - 3))));

  assign read_leg_next  = seed_next ? 5'(lead_frame + 1'b1) : check_leg_next[4:0];
  assign read_pair_next = read_leg_next[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      table_read <= 1'b0;
    end else begin
      check_read <= check_read_next;
      table_read <= check_read_next | seed_read_next;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_leg_next[0] ? rx_element[6*read_pair_next +: 6] : tx_element[6*read_pair_next +: 6];
  end

  vbf_table_port u_table_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .seed_read   (table_read),
    .seed_addr   (read_addr),
    .seed_rdata  (table_word),
    .table_req   (table_req),
    .table_addr  (table_addr),
    .table_high  (table_high),
    .table_write (table_write),
    .table_wdata (table_wdata),
    .table_ack   (table_ack),
    .table_rdata (table_rdata)
  );

  // Read return
  logic               read_at_macro_q;
  logic               read_data_q;
  logic               read_done_q;
  logic               compare_at_macro_q;
  logic               compare_data_q;
  logic               compare_q;
  logic signed [15:0] ex_q;
  logic signed [15:0] ey_q;
  logic        [31:0] r8_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at_macro_q    <= 1'b0;
      read_data_q        <= 1'b0;
      read_done_q        <= 1'b0;
      compare_at_macro_q <= 1'b0;
      compare_data_q     <= 1'b0;
      compare_q          <= 1'b0;
    end else begin
      read_at_macro_q    <= table_read;
      read_data_q        <= read_at_macro_q;
      read_done_q        <= read_data_q;
      compare_at_macro_q <= check_read & active[check_leg_q[4:1]];
      compare_data_q     <= compare_at_macro_q;
      compare_q          <= compare_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_q) begin
      ex_q <= table_word[15:0];
      ey_q <= table_word[31:16];
      r8_q <= table_word[63:32];
    end
  end

  // ==========================================================================
  // Multiplier schedule
  // ==========================================================================

  typedef enum logic [3:0] {
    MUL_NONE,
    MUL_Z0_SQUARE,
    MUL_DEPTH_SPAN,
    MUL_DZ_S16,
    MUL_SLOPE,
    MUL_TX_EX,
    MUL_TY_EY,
    MUL_C0_LOW,
    MUL_C0_HIGH,
    MUL_F0_BASE,
    MUL_Z0_L12,
    MUL_DZ_L12,
    MUL_G
  } mul_tag_t;

  // Operand sources, one select bit each
  typedef enum int {
    A_Z0,
    A_DZ,
    A_DZ_LOW,
    A_Z0_SQUARE_LOW,
    A_TX,
    A_TY,
    A_Z0_SQUARE_HIGH,
    A_Z0_LOW,
    A_Z0_TWICE_DZ,
    A_SOURCES
  } a_source_t;

  // Operand B's Z0, depth count, EX and EY always issue with operand A's Z0,
  // DZ, TX and TY, so each such pair shares the A register's select bit and
  // has one register.
  typedef enum int {
    B_S16,
    B_DZ_S16,
    B_L12,
    B_SOURCES
  } b_source_t;

  logic        [31:0]           z0_square_q;
  logic        [25:0]           dz_s16_q;
  logic        [16:0]           z0_twice_dz_q;
  logic signed [L12_BITS-1:0]   l12_q;

  logic signed [10:0]           tx_short;
  logic signed [10:0]           ty_short;

  mul_tag_t                     tag_next;
  logic        [A_SOURCES-1:0]  select_a_next;
  logic        [B_SOURCES-1:0]  select_b_next;
  mul_tag_t                     tag_issue_q;
  logic        [A_SOURCES-1:0]  select_a_q;
  logic        [B_SOURCES-1:0]  select_b_q;

  mul_tag_t                     mul_tag;
  logic signed [MUL_A_BITS-1:0] mul_a;
  logic signed [MUL_B_BITS-1:0] mul_b;

  // Rule 1 keeps every tangent of a pass within 11 bits
  assign tx_short = tx_q[10:0];
  assign ty_short = ty_q[10:0];

  // Z0^2 S16 is taken in two halves of Z0^2, and K1 S16 as (2 Z0 + DZ) DZ S16.
  // Both are exact once rules 2 and 4 hold (Z0 < 2^14, DZ <= 64).
  always_ff @(posedge clk) begin
    z0_twice_dz_q <= {z0[15:0], 1'b0} + 17'(dz[6:0]);
  end

  // Next issue
  always_comb begin
    tag_next      = MUL_NONE;
    select_a_next = '0;
    select_b_next = '0;

    if (check_go) begin
      tag_next                = MUL_DEPTH_SPAN;
      select_a_next[A_DZ]     = 1'b1;
    end else if ((check_next | seed_next) & (lead_time_q == TIME_BITS'(-2))) begin
      tag_next                = MUL_DZ_S16;
      select_a_next[A_DZ_LOW] = 1'b1;
      select_b_next[B_S16]    = 1'b1;
    end else if (check_next & (lead_time_q == TIME_BITS'(2))) begin
      tag_next                = MUL_SLOPE;
      select_a_next[A_DZ_LOW] = 1'b1;
      select_b_next[B_DZ_S16] = 1'b1;
    end else if (seed_next & (lead_time_q == TIME_BITS'(-1))) begin
      tag_next                       = MUL_C0_LOW;
      select_a_next[A_Z0_SQUARE_LOW] = 1'b1;
      select_b_next[B_S16]           = 1'b1;
    end else if (seed_next & lead_in_frames) begin
      case (lead_slot)
        2'd0: begin
          if (lead_frame < 6'(LEGS_PER_PASS)) begin
            tag_next            = MUL_TX_EX;
            select_a_next[A_TX] = 1'b1;
          end else begin
            tag_next                = MUL_G;
            select_a_next[A_DZ_LOW] = 1'b1;
            select_b_next[B_DZ_S16] = 1'b1;
          end
        end
        2'd1: begin
          if (lead_frame < 6'(LEGS_PER_PASS)) begin
            tag_next            = MUL_TY_EY;
            select_a_next[A_TY] = 1'b1;
          end
        end
        2'd2: begin
          if (lead_frame == 6'd0) begin
            tag_next                        = MUL_C0_HIGH;
            select_a_next[A_Z0_SQUARE_HIGH] = 1'b1;
            select_b_next[B_S16]            = 1'b1;
          end else begin
            tag_next                = MUL_Z0_L12;
            select_a_next[A_Z0_LOW] = 1'b1;
            select_b_next[B_L12]    = 1'b1;
          end
        end
        default: begin
          if (lead_frame == 6'd0) begin
            tag_next                     = MUL_F0_BASE;
            select_a_next[A_Z0_TWICE_DZ] = 1'b1;
            select_b_next[B_DZ_S16]      = 1'b1;
          end else begin
            tag_next                = MUL_DZ_L12;
            select_a_next[A_DZ_LOW] = 1'b1;
            select_b_next[B_L12]    = 1'b1;
          end
        end
      endcase
    end

    // Idle cycles hold Z0 on both operands for the square at check_start
    if (tag_next == MUL_NONE) begin
      select_a_next[A_Z0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_issue_q <= MUL_NONE;
      select_a_q  <= A_SOURCES'(1) << A_Z0;
      select_b_q  <= '0;
    end else begin
      tag_issue_q <= tag_next;
      select_a_q  <= select_a_next;
      select_b_q  <= select_b_next;
    end
  end

  // Operand AND-OR
  assign mul_tag = check_go ? MUL_Z0_SQUARE : tag_issue_q;

  assign mul_a = ({MUL_A_BITS{select_a_q[A_Z0]}}             & MUL_A_BITS'(z0))
               | ({MUL_A_BITS{select_a_q[A_DZ]}}             & MUL_A_BITS'(dz))
               | ({MUL_A_BITS{select_a_q[A_DZ_LOW]}}         & MUL_A_BITS'(dz[6:0]))
               | ({MUL_A_BITS{select_a_q[A_Z0_SQUARE_LOW]}}  & MUL_A_BITS'(z0_square_q[13:0]))
               | ({MUL_A_BITS{select_a_q[A_TX]}}             & MUL_A_BITS'(tx_short))
               | ({MUL_A_BITS{select_a_q[A_TY]}}             & MUL_A_BITS'(ty_short))
               | ({MUL_A_BITS{select_a_q[A_Z0_SQUARE_HIGH]}} & MUL_A_BITS'(z0_square_q[27:14]))
               | ({MUL_A_BITS{select_a_q[A_Z0_LOW]}}         & MUL_A_BITS'(z0[13:0]))
               | ({MUL_A_BITS{select_a_q[A_Z0_TWICE_DZ]}}    & MUL_A_BITS'(z0_twice_dz_q));

  assign mul_b = ({MUL_B_BITS{select_a_q[A_Z0]}}     & MUL_B_BITS'(z0))
               | ({MUL_B_BITS{select_a_q[A_DZ]}}     & MUL_B_BITS'(depths_m1))
               | ({MUL_B_BITS{select_b_q[B_S16]}}    & MUL_B_BITS'(s16_q))
               | ({MUL_B_BITS{select_b_q[B_DZ_S16]}} & MUL_B_BITS'(dz_s16_q))
               | ({MUL_B_BITS{select_a_q[A_TX]}}     & MUL_B_BITS'(ex_q))
               | ({MUL_B_BITS{select_a_q[A_TY]}}     & MUL_B_BITS'(ey_q))
               | ({MUL_B_BITS{select_b_q[B_L12]}}    & MUL_B_BITS'(l12_q));

  // Operands, partial products, product
  logic signed [MUL_A_BITS-1:0] mul_a_q;
  logic signed [MUL_B_BITS-1:0] mul_b_q;
  logic signed [MUL_P_BITS-1:0] product;
  mul_tag_t                     tag_operand_q;
  mul_tag_t                     tag_partial_q;
  mul_tag_t                     tag_product_q;

  always_ff @(posedge clk) begin
    mul_a_q <= mul_a;
    mul_b_q <= mul_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_operand_q <= MUL_NONE;
      tag_partial_q <= MUL_NONE;
      tag_product_q <= MUL_NONE;
    end else begin
      tag_operand_q <= mul_tag;
      tag_partial_q <= tag_operand_q;
      tag_product_q <= tag_partial_q;
    end
  end

  vbf_seed_multiplier #(
    .A_BITS   (MUL_A_BITS),
    .B_BITS   (MUL_B_BITS),
    .LOW_BITS (14)
  ) u_multiplier (
    .clk     (clk),
    .a       (mul_a_q),
    .b       (mul_b_q),
    .product (product)
  );

  // ==========================================================================
  // Products
  // ==========================================================================

  logic                       depth_ok_q;
  logic                       slope_ok_q;
  logic                       ring_fail_q;
  logic signed [L12_BITS-1:0] x_term_q;
  logic        [34:0]         c0_low_term_q;
  logic        [C0_BITS-1:0]  c0_base_q;
  logic        [40:0]         f0_base_q;
  logic        [31:0]         r8_hold_q;
  logic        [C0_BITS-1:0]  c0_ring_q;
  logic        [C0_BITS-1:0]  c0_q;
  logic                       c0_fresh_q;
  logic        [23:0]         c0_low_q;
  logic        [40:0]         f0_q;
  logic        [40:0]         f0_hold_q;
  logic        [29:0]         g_q;
  logic                       ray_pending_q;
  logic        [14:0]         depth_room_q;
  logic                       z0_in_range_q;

  // Rule 2 compares the depth span with the room left above Z0
  always_ff @(posedge clk) begin
    depth_room_q  <= 15'(DEPTH_LIMIT) - 15'(z0[13:0]);
    z0_in_range_q <= (z0 < 16'(DEPTH_LIMIT));
  end

  // C0, F0 and G are exact modulo their field widths, so the sums below
  // keep only the low bits of each term.
  always_ff @(posedge clk) begin
    case (tag_product_q)
      MUL_Z0_SQUARE:  z0_square_q   <= product[31:0];
      MUL_DEPTH_SPAN: depth_ok_q    <= z0_in_range_q & (product[23:0] < 24'(depth_room_q));
      MUL_DZ_S16:     dz_s16_q      <= product[25:0];
      MUL_SLOPE:      slope_ok_q    <= (dz <= 16'(DZ_LIMIT)) & (product[33:0] <= 34'(SLOPE_LIMIT));
      MUL_TX_EX:      x_term_q      <= product[L12_BITS-1:0];
      MUL_TY_EY:      l12_q         <= x_term_q + product[L12_BITS-1:0];
      MUL_C0_LOW:     c0_low_term_q <= product[34:0];
      MUL_C0_HIGH:    c0_base_q     <= {product[33:0], 14'd0} + C0_BITS'(c0_low_term_q);
      MUL_F0_BASE:    f0_base_q     <= product[40:0];
      MUL_Z0_L12:     c0_q          <= c0_ring_q - {product[38:0], 9'd0};
      MUL_DZ_L12:     f0_q          <= f0_base_q - {product[31:0], 9'd0};
      MUL_G:          g_q           <= {product[28:0], 1'b0};
      default: ;
    endcase
  end

  // Leg registers step once a frame. The ring term of C0 is added here, a
  // frame ahead of the Z0 L12 product, to keep that sum to two operands.
  always_ff @(posedge clk) begin
    if (frame_end) begin
      r8_hold_q <= r8_q;
      c0_ring_q <= c0_base_q + {r8_hold_q, 16'd0};
    end
  end

  // The root of leg l leaves the six-stage pipeline in the first slot of
  // frame l+4. Its F0 and the low half of its C0 are copied in the second
  // slot of frame l+3, the last cycle before leg l+1 replaces them.
  always_ff @(posedge clk) begin
    if (leg_hold) begin
      c0_low_q  <= c0_q[23:0];
      f0_hold_q <= f0_q;
    end
  end

  // ==========================================================================
  // Rule 3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_leg_q <= '0;
      ring_fail_q <= 1'b0;
    end else begin
      if (check_go)
        check_leg_q <= '0;
      else if (check_read)
        check_leg_q <= check_leg_q + 1'b1;

      if (check_go)
        ring_fail_q <= 1'b0;
      else if (compare_q & (r8_q > z0_square_q))
        ring_fail_q <= 1'b1;
    end
  end

  assign check_finish = (mode_q == MODE_CHECK)
                      & (check_leg_q == LEG_BITS'(LEGS_PER_PASS))
                      & ~read_at_macro_q
                      & ~read_data_q
                      & ~read_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_done <= 1'b0;
      check_ok   <= 1'b0;
    end else begin
      check_done <= check_finish;
      check_ok   <= check_finish & tangent_ok_q & depth_ok_q & slope_ok_q & ~ring_fail_q;
    end
  end

  // ==========================================================================
  // Root and seed words
  // ==========================================================================

  logic        root_valid;
  logic [11:0] root;
  logic [12:0] root_remainder;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c0_fresh_q <= 1'b0;
    else
      c0_fresh_q <= (tag_product_q == MUL_Z0_L12);
  end

  vbf_isqrt #(
    .RADICAND_BITS (24),
    .STAGES        (6)
  ) u_isqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (c0_fresh_q),
    .radicand  (c0_q[47:24]),
    .out_valid (root_valid),
    .root      (root),
    .remainder (root_remainder)
  );

  logic [LEG_BITS-1:0] word_leg_q;
  logic                last_word_q;

  assign seed_finish = last_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_word_valid <= 1'b0;
      ray_pending_q   <= 1'b0;
      word_leg_q      <= '0;
      last_word_q     <= 1'b0;
      seed_done       <= 1'b0;
    end else begin
      seed_word_valid <= root_valid | ray_pending_q;
      last_word_q     <= root_valid & (word_leg_q == LEG_BITS'(LEGS_PER_PASS - 1));
      seed_done       <= last_word_q;

      if (seed_go)
        word_leg_q <= '0;
      else if (root_valid)
        word_leg_q <= word_leg_q + 1'b1;

      if (tag_product_q == MUL_G)
        ray_pending_q <= 1'b1;
      else if (~root_valid)
        ray_pending_q <= 1'b0;
    end
  end

  // The ray constant goes out in the first cycle without a leg word.
  always_ff @(posedge clk) begin
    if (root_valid) begin
      seed_word_kind <= SEED_LEG;
      seed_word_leg  <= word_leg_q;
      seed_word_data <= {f0_hold_q, 5'd0, root_remainder, c0_low_q, 1'b0, root};
    end else if (ray_pending_q) begin
      seed_word_kind <= SEED_RAY;
      seed_word_leg  <= '0;
      seed_word_data <= SEED_DATA_BITS'(g_q);
    end
  end

endmodule

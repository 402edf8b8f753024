// ============================================================================
// vbf_tb_pkg.sv
// Reference model and stimulus classes for the top testbench
// ============================================================================

package vbf_tb_pkg;

  import vbf_pkg::*;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PAIRS   = PAIRS_PER_PASS;
  localparam int GROUPS  = INGEST_GROUPS;
  localparam int SAMPLES = TRACE_WORDS;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ADDR_PASS_SHAPE  = 12'h010;
  localparam logic [11:0] ADDR_TANGENT_X   = 12'h014;
  localparam logic [11:0] ADDR_TANGENT_Y   = 12'h018;
  localparam logic [11:0] ADDR_DEPTH       = 12'h01C;
  localparam logic [11:0] ADDR_PAIR_SELECT = 12'h040;
  localparam logic [11:0] ADDR_PAIR_GAIN   = 12'h080;
  localparam logic [11:0] ADDR_TABLE       = 12'h400;

  localparam int STATUS_DONE       = 0;
  localparam int STATUS_ABORTED    = 1;
  localparam int STATUS_REJECTED   = 2;
  localparam int STATUS_PENDING    = 8;
  localparam int STATUS_RUNNING    = 9;
  localparam int STATUS_BUSY       = 10;
  localparam int STATUS_CORE_RESET = 11;

  localparam logic [31:0] ID_VALUE = {16'h5642, 8'(PAIRS), 8'(PAIR_CHANNELS)};

  function automatic logic [11:0] pair_select_address(int pair);
    return ADDR_PAIR_SELECT + 12'(4 * pair);
  endfunction

  function automatic logic [11:0] pair_gain_address(int pair);
    return ADDR_PAIR_GAIN + 12'(4 * pair);
  endfunction

  function automatic logic [11:0] table_address(int element, bit high);
    return ADDR_TABLE + 12'(8 * element) + (high ? 12'd4 : 12'd0);
  endfunction

  function automatic bit address_listed(int address);
    if (address % 4 != 0)
      return 1'b0;
    return address <= int'(ADDR_DEPTH) ||
           (address >= int'(ADDR_PAIR_SELECT) && address < int'(ADDR_PAIR_SELECT) + 4 * PAIRS) ||
           (address >= int'(ADDR_PAIR_GAIN) && address < int'(ADDR_PAIR_GAIN) + 4 * PAIRS) ||
           (address >= int'(ADDR_TABLE) && address < int'(ADDR_TABLE) + 8 * ELEMENTS);
  endfunction

  // Unlisted addresses one bit, of bits 2 to 11, away from a listed one
  function automatic void unlisted_neighbours(ref logic [11:0] result [$]);
    bit seen [4096];
    int other;
    result.delete();
    foreach (seen[address])
      seen[address] = 1'b0;
    for (int address = 0; address < 4096; address += 4)
      if (address_listed(address))
        for (int b = 2; b < 12; b++) begin
          other = address ^ (1 << b);
          if (!address_listed(other) && !seen[other]) begin
            seen[other] = 1'b1;
            result.push_back(12'(other));
          end
        end
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint isqrt(longint value);
    longint remainder;
    longint root;
    longint place;
    remainder = value;
    root = 0;
    place = 64'sd1 <<< 62;
    while (place > remainder)
      place = place >>> 2;
    while (place != 0) begin
      if (remainder >= root + place) begin
        remainder = remainder - (root + place);
        root = (root >>> 1) + place;
      end else begin
        root = root >>> 1;
      end
      place = place >>> 2;
    end
    return root;
  endfunction

  function automatic longint max_longint(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint abs_longint(longint a);
    return (a < 0) ? -a : a;
  endfunction

  // ==========================================================================
  // Geometry table
  // ==========================================================================

  class GeometryTable;
    int          ex [ELEMENTS];
    int          ey [ELEMENTS];
    longint      r8 [ELEMENTS];

    // Ring of radius about 25 sample units, with a small random jitter
    function void make_ring(int radius16);
      real angle;
      for (int e = 0; e < ELEMENTS; e++) begin
        angle = 2.0 * 3.14159265358979 * e / ELEMENTS;
        ex[e] = $rtoi($floor(radius16 * $cos(angle) + 0.5)) + $signed($urandom_range(6)) - 3;
        ey[e] = $rtoi($floor(radius16 * $sin(angle) + 0.5)) + $signed($urandom_range(6)) - 3;
        r8[e] = longint'(ex[e]) * ex[e] + longint'(ey[e]) * ey[e];
      end
    endfunction

    function logic [31:0] low_word(int e);
      return {16'(ey[e]), 16'(ex[e])};
    endfunction

    function logic [31:0] high_word(int e);
      return 32'(r8[e]);
    endfunction

    function longint max_r8();
      longint result = 0;
      for (int e = 0; e < ELEMENTS; e++)
        result = max_longint(result, r8[e]);
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Trace load
  // ==========================================================================

  class TraceLoad;
    int          number;
    logic [15:0] sample [PAIRS][SAMPLES];

    function new(int number);
      this.number = number;
      for (int p = 0; p < PAIRS; p++)
        for (int s = 0; s < SAMPLES; s++)
          sample[p][s] = 16'($urandom);
    endfunction

    function logic [63:0] beat(int group, int index);
      logic [63:0] word;
      for (int lane = 0; lane < 4; lane++)
        word[16*lane +: 16] = sample[4*group + lane][index];
      return word;
    endfunction
  endclass

  // ==========================================================================
  // Pass settings
  // ==========================================================================

  class PassSettings;
    bit first;
    int cols;
    int rows;
    int depths;
    int tx0;
    int dtx;
    int ty0;
    int dty;
    int z0;
    int dz;
    bit active     [PAIRS];
    int tx_element [PAIRS];
    int rx_element [PAIRS];
    int weight     [PAIRS];
    int offset     [PAIRS];

    function int voxels();
      return cols * rows * depths;
    endfunction

    function logic [31:0] shape_word();
      return {8'(depths - 1), 2'b00, 6'(rows - 1), 2'b00, 6'(cols - 1), 7'd0, first};
    endfunction

    function logic [31:0] tangent_x_word();
      return {16'(dtx), 16'(tx0)};
    endfunction

    function logic [31:0] tangent_y_word();
      return {16'(dty), 16'(ty0)};
    endfunction

    function logic [31:0] depth_word();
      return {16'(dz), 16'(z0)};
    endfunction

    function logic [31:0] select_word(int p);
      return {active[p], 17'd0, 6'(rx_element[p]), 2'b00, 6'(tx_element[p])};
    endfunction

    function logic [31:0] gain_word(int p);
      return {16'(offset[p]), 16'(weight[p])};
    endfunction

    function PassSettings copy();
      PassSettings result = new;
      result.first  = first;
      result.cols   = cols;
      result.rows   = rows;
      result.depths = depths;
      result.tx0    = tx0;
      result.dtx    = dtx;
      result.ty0    = ty0;
      result.dty    = dty;
      result.z0     = z0;
      result.dz     = dz;
      for (int p = 0; p < PAIRS; p++) begin
        result.active[p]     = active[p];
        result.tx_element[p] = tx_element[p];
        result.rx_element[p] = rx_element[p];
        result.weight[p]     = weight[p];
        result.offset[p]     = offset[p];
      end
      return result;
    endfunction

    // Random pair list with every pair active
    function void random_pairs(int offset_range);
      for (int p = 0; p < PAIRS; p++) begin
        active[p]     = 1'b1;
        tx_element[p] = $urandom_range(ELEMENTS - 1);
        rx_element[p] = $urandom_range(ELEMENTS - 1);
        weight[p]     = int'($signed(16'($urandom)));
        offset[p]     = $signed($urandom_range(2 * offset_range)) - offset_range;
      end
      weight[$urandom_range(PAIRS - 1)] = -32768;
      weight[$urandom_range(PAIRS - 1)] = 32767;
    endfunction

    // Cone of tangents within +-0.7 (179/256) that starts beyond the ring
    function void random_cone(int cols, int rows, int depths, int z0, int dz);
      int span_x;
      int span_y;
      this.cols   = cols;
      this.rows   = rows;
      this.depths = depths;
      this.z0     = z0;
      this.dz     = dz;
      span_x = $urandom_range(60, 179);
      span_y = $urandom_range(60, 179);
      tx0 = -span_x;
      ty0 = $urandom_range(1) ? span_y : -span_y;
      dtx = (cols > 1) ? (2 * span_x) / (cols - 1) : 0;
      dty = (rows > 1) ? ((ty0 > 0) ? -(2 * span_y) / (rows - 1) : (2 * span_y) / (rows - 1)) : 0;
    endfunction

    // Bit k set when the settings break rule k+1 of the settings rules
    function int broken_rules(GeometryTable geometry);
      longint tx_first = tx0;
      longint tx_last  = tx0 + longint'(cols - 1) * dtx;
      longint ty_first = ty0;
      longint ty_last  = ty0 + longint'(rows - 1) * dty;
      longint s16_max;
      int     result = 0;
      if (abs_longint(tx_first) > 512 || abs_longint(tx_last) > 512 ||
          abs_longint(ty_first) > 512 || abs_longint(ty_last) > 512)
        result |= 1;
      if (longint'(z0) + longint'(depths - 1) * dz >= 16384)
        result |= 2;
      for (int p = 0; p < PAIRS; p++)
        if (active[p] && (longint'(z0) * z0 < geometry.r8[tx_element[p]] ||
                          longint'(z0) * z0 < geometry.r8[rx_element[p]]))
          result |= 4;
      s16_max = 65536 + max_longint(tx_first * tx_first, tx_last * tx_last)
                      + max_longint(ty_first * ty_first, ty_last * ty_last);
      if (longint'(dz) * dz * s16_max > (64'sd1 <<< 28))
        result |= 8;
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class BeamModel;
    GeometryTable geometry;
    int           delay_negative;
    int           delay_index_1022;
    int           delay_index_1023;
    int           delay_beyond;
    int           bad_distance;

    function new(GeometryTable geometry);
      this.geometry = geometry;
    endfunction

    function void clear_counts();
      delay_negative   = 0;
      delay_index_1022 = 0;
      delay_index_1023 = 0;
      delay_beyond     = 0;
      bad_distance     = 0;
    endfunction

    // D2 with 24 fraction bits for one element and voxel
    function longint squared_distance(longint z, longint s16, longint tx, longint ty, int element);
      longint l12;
      l12 = tx * geometry.ex[element] + ty * geometry.ey[element];
      return z * z * s16 - 512 * z * l12 + 65536 * geometry.r8[element];
    endfunction

    // d6 = floor(sqrt(floor(D2 / 2^12))) for one element and voxel
    function longint distance6(longint z, longint s16, longint tx, longint ty, int element);
      longint d2;
      d2 = squared_distance(z, s16, tx, ty, element);
      if (d2 < 0) begin
        bad_distance++;
        d2 = 0;
      end
      return isqrt(d2 >>> 12);
    endfunction

    // The same for voxel (i, j, k) of a pass
    function longint leg_d2(PassSettings s, int element, int i, int j, int k);
      longint tx  = longint'(s.tx0) + longint'(i) * s.dtx;
      longint ty  = longint'(s.ty0) + longint'(j) * s.dty;
      longint z   = longint'(s.z0) + longint'(k) * s.dz;
      return squared_distance(z, 65536 + tx * tx + ty * ty, tx, ty, element);
    endfunction

    function longint leg_d6(PassSettings s, int element, int i, int j, int k);
      return isqrt(leg_d2(s, element, i, j, k) >>> 12);
    endfunction

    function longint delay4(PassSettings s, int p, int i, int j, int k);
      longint tx  = longint'(s.tx0) + longint'(i) * s.dtx;
      longint ty  = longint'(s.ty0) + longint'(j) * s.dty;
      longint z   = longint'(s.z0) + longint'(k) * s.dz;
      longint s16 = 65536 + tx * tx + ty * ty;
      longint tau6;
      tau6 = distance6(z, s16, tx, ty, s.tx_element[p])
           + distance6(z, s16, tx, ty, s.rx_element[p])
           + s.offset[p];
      return (tau6 + 2) >>> 2;
    endfunction

    function longint contribution(PassSettings s, TraceLoad load, int p, int i, int j, int k);
      longint tau4;
      longint index;
      longint fraction;
      longint s0;
      longint s1;
      longint v;
      if (!s.active[p])
        return 0;
      tau4 = delay4(s, p, i, j, k);
      if (tau4 < 0) begin
        delay_negative++;
        return 0;
      end
      index = tau4 >>> 4;
      fraction = tau4 & 15;
      if (index == 1022)
        delay_index_1022++;
      if (index >= 1023) begin
        if (index == 1023)
          delay_index_1023++;
        else
          delay_beyond++;
        return 0;
      end
      s0 = longint'($signed(load.sample[p][index]));
      s1 = longint'($signed(load.sample[p][index + 1]));
      v  = 16 * s0 + fraction * (s1 - s0);
      return (v * s.weight[p]) >>> 12;
    endfunction

    // Sums of every voxel of a pass, in voxel order, before the partial
    function void pass_sums(PassSettings s, TraceLoad load, ref logic [31:0] sums[$]);
      longint total;
      sums.delete();
      for (int j = 0; j < s.rows; j++)
        for (int i = 0; i < s.cols; i++)
          for (int k = 0; k < s.depths; k++) begin
            total = 0;
            for (int p = 0; p < PAIRS; p++)
              total += contribution(s, load, p, i, j, k);
            sums.push_back(32'(total));
          end
    endfunction
  endclass

endpackage

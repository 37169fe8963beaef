// Becard-AFC reference model

package afc_model_pkg;

  localparam int SLICES = 8;
  localparam int LANE_CREDITS = 8;
  localparam int BEAT_BYTES = 32;
  localparam int PIXELS_PER_BEAT = 24;
  localparam int PIXELS_PER_HALF = 12;

  // configuration registers
  typedef struct packed {
    logic [15:0][39:0] base;
    logic [15:0]       stride;
    logic [12:0]       width_m1;
    logic [12:0]       height_m1;
  } config_t;

  // one decoded unit command
  typedef struct packed {
    logic               six;
    logic [12:0]        x;
    logic [12:0]        y;
    logic [2:0]         lw;
    logic [2:0]         lh;
    logic [3:0]         refidx;
    logic               bi;
    logic signed [17:0] mv0x;
    logic signed [17:0] mv0y;
    logic signed [17:0] mv1x;
    logic signed [17:0] mv1y;
    logic signed [17:0] mv2x;
    logic signed [17:0] mv2y;
  } unit_t;

  // gradients and the dispatched vector field
  typedef struct packed {
    logic               fallback;
    logic signed [31:0] dhor_x;
    logic signed [31:0] dver_x;
    logic signed [31:0] dhor_y;
    logic signed [31:0] dver_y;
    logic signed [31:0] base_x;
    logic signed [31:0] base_y;
    logic signed [31:0] col_x;
    logic signed [31:0] col_y;
    logic signed [31:0] row_x;
    logic signed [31:0] row_y;
  } field_t;

  // one subblock window
  typedef struct packed {
    logic signed [31:0] vx;
    logic signed [31:0] vy;
    logic signed [31:0] ox;
    logic signed [31:0] oy;
    logic [3:0]         fx;
    logic [3:0]         fy;
  } window_t;

  // expected lane row with its origin for reports
  typedef struct packed {
    logic [103:0] data;
    logic [15:0]  unit;
    logic [4:0]   i;
    logic [4:0]   j;
  } expected_row_t;

  // command beat kinds
  localparam logic [1:0] KIND_FOUR = 2'b00;
  localparam logic [1:0] KIND_SIX = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  function automatic config_t config_reset();
    config_t c;
    c = '0;
    c.width_m1 = 13'd8191;
    c.height_m1 = 13'd8191;
    return c;
  endfunction

  // Apply one configuration packet; unknown selects change nothing.
  function automatic config_t config_write(config_t c, logic [127:0] beat);
    logic [4:0] select;
    select = beat[124:120];
    if (select < 5'd16) begin
      c.base[select] = {beat[39:5], 5'b0};
    end else if (select == 5'd16) begin
      c.stride = {beat[15:5], 5'b0};
    end else if (select == 5'd17) begin
      c.width_m1 = beat[12:0];
      c.height_m1 = beat[28:16];
    end
    return c;
  endfunction

  function automatic unit_t unit_decode(logic [127:0] first, logic [127:0] second);
    unit_t u;
    u.six = (first[127:126] == KIND_SIX);
    u.x = {first[125:115], 2'b00};
    u.y = {first[112:102], 2'b00};
    u.lw = first[99:97];
    u.lh = first[96:94];
    u.refidx = first[93:90];
    u.bi = first[89];
    u.mv0x = first[88:71];
    u.mv0y = first[70:53];
    u.mv1x = first[52:35];
    u.mv1y = first[34:17];
    u.mv2x = u.six ? second[35:18] : 18'sd0;
    u.mv2y = u.six ? second[17:0] : 18'sd0;
    return u;
  endfunction

  // Encode a unit as its command beats (second is used only by six-parameter units).
  function automatic logic [127:0] unit_encode_first(unit_t u);
    logic [127:0] b;
    b = '0;
    b[127:126] = u.six ? KIND_SIX : KIND_FOUR;
    b[125:113] = u.x;
    b[112:100] = u.y;
    b[99:97] = u.lw;
    b[96:94] = u.lh;
    b[93:90] = u.refidx;
    b[89] = u.bi;
    b[88:71] = u.mv0x;
    b[70:53] = u.mv0y;
    b[52:35] = u.mv1x;
    b[34:17] = u.mv1y;
    return b;
  endfunction

  function automatic logic [127:0] unit_encode_second(unit_t u);
    logic [127:0] b;
    b = '0;
    b[35:18] = u.mv2x;
    b[17:0] = u.mv2y;
    return b;
  endfunction

  function automatic logic [127:0] config_encode(int select, longint data);
    logic [127:0] b;
    b = '0;
    b[127:126] = KIND_CONFIG;
    b[124:120] = 5'(select);
    b[39:0] = 40'(data);
    return b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // Bounding-block products of the fallback test
  function automatic longint fallback_product_bi(longint dhx, longint dvx, longint dhy, longint dvy);
    longint w1, w2, w3, h1, h2, h3, max_w, min_w, max_h, min_h, bx_w, bx_h;
    w1 = 4 * (2048 + dhx);
    w2 = 4 * dhy;
    w3 = w1 + w2;
    h1 = 4 * dvx;
    h2 = 4 * (2048 + dvy);
    h3 = h1 + h2;
    max_w = max2(max2(0, w1), max2(w2, w3));
    min_w = min2(min2(0, w1), min2(w2, w3));
    max_h = max2(max2(0, h1), max2(h2, h3));
    min_h = min2(min2(0, h1), min2(h2, h3));
    bx_w = ((max_w - min_w) >>> 11) + 9;
    bx_h = ((max_h - min_h) >>> 11) + 9;
    return bx_w * bx_h;
  endfunction

  function automatic longint span_bx(longint term);
    return ((max2(0, term) - min2(0, term)) >>> 11) + 9;
  endfunction

  function automatic longint fallback_product_hor(longint dhx, longint dvx);
    return span_bx(4 * (2048 + dhx)) * span_bx(4 * dvx);
  endfunction

  function automatic longint fallback_product_ver(longint dhy, longint dvy);
    return span_bx(4 * dhy) * span_bx(4 * (2048 + dvy));
  endfunction

  function automatic bit fallback_test(longint dhx, longint dvx, longint dhy, longint dvy, bit bi);
    if (bi) begin
      return !(fallback_product_bi(dhx, dvx, dhy, dvy) <= 225);
    end
    return !(fallback_product_hor(dhx, dvx) <= 165 && fallback_product_ver(dhy, dvy) <= 165);
  endfunction

  function automatic field_t unit_field(unit_t u);
    field_t f;
    longint mv0x, mv0y, dhx, dvx, dhy, dvy, scale_x, scale_y;
    longint width, height;
    mv0x = longint'(u.mv0x);
    mv0y = longint'(u.mv0y);
    width = longint'(1) << u.lw;
    height = longint'(1) << u.lh;

    // gradients
    dhx = (longint'(u.mv1x) - mv0x) * (longint'(1) << (7 - u.lw));
    dvx = (longint'(u.mv1y) - mv0y) * (longint'(1) << (7 - u.lw));
    if (u.six) begin
      dhy = (longint'(u.mv2x) - mv0x) * (longint'(1) << (7 - u.lh));
      dvy = (longint'(u.mv2y) - mv0y) * (longint'(1) << (7 - u.lh));
    end else begin
      dhy = -dvx;
      dvy = dhx;
    end
    scale_x = mv0x * 128;
    scale_y = mv0y * 128;
    f.dhor_x = 32'(dhx);
    f.dver_x = 32'(dvx);
    f.dhor_y = 32'(dhy);
    f.dver_y = 32'(dvy);

    // fallback replaces the field by the centre vector
    f.fallback = fallback_test(dhx, dvx, dhy, dvy, u.bi);
    if (f.fallback) begin
      f.base_x = 32'(scale_x + dhx * (width >>> 1) + dhy * (height >>> 1));
      f.base_y = 32'(scale_y + dvx * (width >>> 1) + dvy * (height >>> 1));
      f.col_x = '0;
      f.col_y = '0;
      f.row_x = '0;
      f.row_y = '0;
    end else begin
      f.base_x = 32'(scale_x + 2 * dhx + 2 * dhy);
      f.base_y = 32'(scale_y + 2 * dvx + 2 * dvy);
      f.col_x = 32'(4 * dhx);
      f.col_y = 32'(4 * dvx);
      f.row_x = 32'(4 * dhy);
      f.row_y = 32'(4 * dvy);
    end
    return f;
  endfunction

  // Round by 7 bits as ITU-T H.266 rounds motion vectors (clause 8.5.2.14,
  // ties toward zero), then clip to 18 bits.
  function automatic int mv_round(longint value);
    longint rounded;
    if (value >= 0) begin
      rounded = (value + 63) >>> 7;
    end else begin
      rounded = (value + 64) >>> 7;
    end
    if (rounded > 131071) rounded = 131071;
    if (rounded < -131072) rounded = -131072;
    return int'(rounded);
  endfunction

  function automatic int clamp(int value, int limit);
    if (value < 0) return 0;
    if (value > limit) return limit;
    return value;
  endfunction

  function automatic int floor_div(int value, int divisor);
    int q;
    q = value / divisor;
    if ((value % divisor != 0) && (value < 0)) q = q - 1;
    return q;
  endfunction

  function automatic window_t subblock_window(unit_t u, field_t f, int i, int j);
    window_t w;
    longint ux, uy;
    int xs, ys;
    ux = longint'(f.base_x) + longint'(i) * longint'(f.col_x) + longint'(j) * longint'(f.row_x);
    uy = longint'(f.base_y) + longint'(i) * longint'(f.col_y) + longint'(j) * longint'(f.row_y);
    w.vx = mv_round(ux);
    w.vy = mv_round(uy);
    xs = int'(u.x) + 4 * i;
    ys = int'(u.y) + 4 * j;
    w.fx = 4'(w.vx);
    w.fy = 4'(w.vy);
    w.ox = xs + floor_div(w.vx, 16) - 2;
    w.oy = ys + floor_div(w.vy, 16) - 2;
    return w;
  endfunction

  function automatic int subblock_slice(unit_t u, int i);
    int xs;
    xs = int'(u.x) + 4 * i;
    return (xs % 128) / 16;
  endfunction

  // Picture memory is a function of the byte address alone.
  function automatic logic [9:0] pixel_hash(logic [39:0] address, int half, int position);
    logic [63:0] key;
    key = {19'd0, address[39:5], 5'd0, 1'(half), 4'(position)};
    key = key * 64'h9E37_79B9_7F4A_7C15;
    key = key ^ (key >> 29);
    key = key * 64'hBF58_476D_1CE4_E5B9;
    return key[63:54];
  endfunction

  function automatic logic [255:0] beat_data(logic [39:0] address);
    logic [255:0] data;
    data = '0;
    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < PIXELS_PER_HALF; q++) begin
        data[128 * half + 10 * q +: 10] = pixel_hash(address, half, q);
      end
    end
    return data;
  endfunction

  function automatic logic [39:0] beat_address(config_t c, int refidx, int row, int column);
    logic [39:0] address;
    address = c.base[refidx] + 40'(row) * 40'(c.stride) + 40'(BEAT_BYTES * column);
    return address;
  endfunction

  function automatic logic [9:0] picture_pixel(config_t c, int refidx, int row, int column);
    int beat, offset;
    beat = column / PIXELS_PER_BEAT;
    offset = column % PIXELS_PER_BEAT;
    return pixel_hash(beat_address(c, refidx, row, beat), offset / PIXELS_PER_HALF, offset % PIXELS_PER_HALF);
  endfunction

  function automatic logic [103:0] window_row(config_t c, unit_t u, window_t w, int k);
    logic [103:0] data;
    int row, column;
    data = '0;
    row = clamp(w.oy + k, int'(c.height_m1));
    for (int p = 0; p < 9; p++) begin
      column = clamp(w.ox + p, int'(c.width_m1));
      data[10 * p +: 10] = picture_pixel(c, int'(u.refidx), row, column);
    end
    data[93:90] = w.fx;
    data[97:94] = w.fy;
    data[101:98] = 4'(k);
    return data;
  endfunction

  // Append the lane rows of one unit for one slice, in lane order.
  function automatic void unit_lane_rows(config_t c, unit_t u, int slice, int unit_number,
                                         ref expected_row_t rows[$]);
    field_t f;
    window_t w;
    expected_row_t e;
    int columns, row_count, start;
    f = unit_field(u);
    columns = (1 << u.lw) / 4;
    row_count = (1 << u.lh) / 4;
    start = rows.size();
    for (int j = 0; j < row_count; j++) begin
      for (int i = 0; i < columns; i++) begin
        if (subblock_slice(u, i) != slice) continue;
        w = subblock_window(u, f, i, j);
        for (int k = 0; k < 9; k++) begin
          e.data = window_row(c, u, w, k);
          e.unit = 16'(unit_number);
          e.i = 5'(i);
          e.j = 5'(j);
          rows.push_back(e);
        end
      end
    end
    if (rows.size() > start) begin
      rows[start].data[103] = 1'b1;
      rows[rows.size() - 1].data[102] = 1'b1;
    end
  endfunction

  function automatic int unit_subblocks(unit_t u);
    return ((1 << u.lw) / 4) * ((1 << u.lh) / 4);
  endfunction

  // Beat addresses that the unit's windows read, optionally only subblock row 0.
  function automatic void unit_needed_beats(config_t c, unit_t u, bit first_row_only,
                                            ref bit needed[logic [39:0]]);
    field_t f;
    window_t w;
    int columns, row_count, row, first_beat, last_beat;
    f = unit_field(u);
    columns = (1 << u.lw) / 4;
    row_count = first_row_only ? 1 : (1 << u.lh) / 4;
    for (int j = 0; j < row_count; j++) begin
      for (int i = 0; i < columns; i++) begin
        w = subblock_window(u, f, i, j);
        first_beat = clamp(w.ox, int'(c.width_m1)) / PIXELS_PER_BEAT;
        last_beat = clamp(w.ox + 8, int'(c.width_m1)) / PIXELS_PER_BEAT;
        for (int k = 0; k < 9; k++) begin
          row = clamp(w.oy + k, int'(c.height_m1));
          for (int b = first_beat; b <= last_beat; b++) begin
            needed[beat_address(c, int'(u.refidx), row, b)] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Beat addresses that any slice may request for the unit: each slice's window
  // box over the whole unit with the one-pel layout margin, clamped.
  function automatic void unit_request_area(config_t c, unit_t u, ref bit area[logic [39:0]]);
    field_t f;
    window_t w;
    int columns, row_count;
    int min_x[SLICES], max_x[SLICES], min_y[SLICES], max_y[SLICES];
    bit used[SLICES];
    int s, first_beat, last_beat, first_row, last_row;
    f = unit_field(u);
    columns = (1 << u.lw) / 4;
    row_count = (1 << u.lh) / 4;
    for (int n = 0; n < SLICES; n++) used[n] = 1'b0;
    for (int j = 0; j < row_count; j++) begin
      for (int i = 0; i < columns; i++) begin
        w = subblock_window(u, f, i, j);
        s = subblock_slice(u, i);
        if (!used[s]) begin
          used[s] = 1'b1;
          min_x[s] = w.ox;
          max_x[s] = w.ox;
          min_y[s] = w.oy;
          max_y[s] = w.oy;
        end
        if (w.ox < min_x[s]) min_x[s] = w.ox;
        if (w.ox > max_x[s]) max_x[s] = w.ox;
        if (w.oy < min_y[s]) min_y[s] = w.oy;
        if (w.oy > max_y[s]) max_y[s] = w.oy;
      end
    end
    for (int n = 0; n < SLICES; n++) begin
      if (!used[n]) continue;
      first_beat = clamp(min_x[n] - 1, int'(c.width_m1)) / PIXELS_PER_BEAT;
      last_beat = clamp(max_x[n] + 9, int'(c.width_m1)) / PIXELS_PER_BEAT;
      first_row = clamp(min_y[n] - 1, int'(c.height_m1));
      last_row = clamp(max_y[n] + 9, int'(c.height_m1));
      for (int row = first_row; row <= last_row; row++) begin
        for (int b = first_beat; b <= last_beat; b++) begin
          area[beat_address(c, int'(u.refidx), row, b)] = 1'b1;
        end
      end
    end
  endfunction

  // Words of one slice's pass over subblock rows first_row to last_row: the
  // layout of the specification's pass plan, from the slice's own columns in the
  // pass's first and last subblock rows, with the one-pel margin, clamped. Every
  // row of the layout is requested over the layout's full beat range, so the
  // pass fetches nrows * nb words. Zero where the slice owns no column.
  function automatic int pass_words(config_t c, unit_t u, int slice, int first_row, int last_row);
    field_t f;
    window_t w;
    int columns, j, min_x, max_x, min_y, max_y;
    int first_beat, last_beat, top_row, bottom_row;
    bit used;
    f = unit_field(u);
    columns = (1 << u.lw) / 4;
    used = 1'b0;
    for (int e = 0; e < 2; e++) begin
      j = (e == 0) ? first_row : last_row;
      for (int i = 0; i < columns; i++) begin
        if (subblock_slice(u, i) != slice) continue;
        w = subblock_window(u, f, i, j);
        if (!used) begin
          used = 1'b1;
          min_x = w.ox;
          max_x = w.ox;
          min_y = w.oy;
          max_y = w.oy;
        end
        if (w.ox < min_x) min_x = w.ox;
        if (w.ox > max_x) max_x = w.ox;
        if (w.oy < min_y) min_y = w.oy;
        if (w.oy > max_y) max_y = w.oy;
      end
    end
    if (!used) return 0;
    first_beat = clamp(min_x - 1, int'(c.width_m1)) / PIXELS_PER_BEAT;
    last_beat = clamp(max_x + 9, int'(c.width_m1)) / PIXELS_PER_BEAT;
    top_row = clamp(min_y - 1, int'(c.height_m1));
    bottom_row = clamp(max_y + 9, int'(c.height_m1));
    return (bottom_row - top_row + 1) * (last_beat - first_beat + 1);
  endfunction

  // Words that one slice fetches for a unit split into passes of pass_rows
  // subblock rows, the last pass shorter where the rows do not divide. fits
  // tells whether every pass's layout fits a buffer half of 256 words.
  function automatic int split_words(config_t c, unit_t u, int slice, int pass_rows, output bit fits);
    int row_count, words, total;
    row_count = (1 << u.lh) / 4;
    total = 0;
    fits = 1'b1;
    for (int j = 0; j < row_count; j += pass_rows) begin
      words = pass_words(c, u, slice, j, (j + pass_rows - 1 < row_count) ? j + pass_rows - 1 : row_count - 1);
      if (words > 256) fits = 1'b0;
      total += words;
    end
    return total;
  endfunction

  // The pass height of the fewest equal passes whose layouts fit a half, for
  // one slice: the tallest height P whose split of the unit's N subblock rows
  // into ceil(N / P) passes has ceil(N / passes) = P. The top bounds the layouts
  // from the gradients, so its height is at most this one; a bench that checks
  // a split against this height uses units where the bound is tight.
  function automatic int fewest_passes_rows(config_t c, unit_t u, int slice);
    int row_count, passes;
    bit fits;
    row_count = (1 << u.lh) / 4;
    for (int p = row_count; p >= 1; p--) begin
      passes = (row_count + p - 1) / p;
      if ((row_count + passes - 1) / passes != p) continue;
      void'(split_words(c, u, slice, p, fits));
      if (fits) return p;
    end
    return 1;
  endfunction

  function automatic string row_text(logic [103:0] data);
    return $sformatf("first=%0d last=%0d k=%0d fy=%0d fx=%0d pix=%h",
                     data[103], data[102], data[101:98], data[97:94], data[93:90], data[89:0]);
  endfunction

  function automatic string unit_text(unit_t u);
    return $sformatf("%s %0dx%0d at (%0d,%0d) ref %0d bi %0d mv0 (%0d,%0d) mv1 (%0d,%0d) mv2 (%0d,%0d)",
                     u.six ? "six" : "four", 1 << u.lw, 1 << u.lh, u.x, u.y, u.refidx, u.bi,
                     u.mv0x, u.mv0y, u.mv1x, u.mv1y, u.mv2x, u.mv2y);
  endfunction

endpackage

// Gradient, fallback and pass plan testbench

module afc_top_units_tb;

  logic clk = 1'b0;

  logic [1:0]         stripe_offset;
  logic [2:0]         lw;
  logic [2:0]         lh;
  logic               six;
  logic               bi;
  logic signed [17:0] mv0x;
  logic signed [17:0] mv0y;
  logic signed [17:0] mv1x;
  logic signed [17:0] mv1y;
  logic signed [17:0] mv2x;
  logic signed [17:0] mv2y;

  logic signed [22:0] dhor_x;
  logic signed [22:0] dver_x;
  logic signed [22:0] dhor_y;
  logic signed [22:0] dver_y;
  logic [22:0]        mag_a;
  logic [22:0]        mag_b;
  logic [22:0]        mag_c;
  logic [22:0]        mag_d;
  logic [1:0]         col_span;
  logic               fallback;
  logic [5:0]         pass_rows;

  int errors = 0;
  int units = 0;
  int fallbacks = 0;
  int unfit_units = 0;
  int layout_misses = 0;
  int split_misses = 0;
  int inject_at = -1;
  int words_max = 0;
  string test_name = "arith";

  always #5 clk = ~clk;

  afc_gradient u_gradient (
    .stripe_offset (stripe_offset),
    .lw            (lw),
    .lh            (lh),
    .six           (six),
    .mv0x          (mv0x),
    .mv0y          (mv0y),
    .mv1x          (mv1x),
    .mv1y          (mv1y),
    .mv2x          (mv2x),
    .mv2y          (mv2y),
    .dhor_x        (dhor_x),
    .dver_x        (dver_x),
    .dhor_y        (dhor_y),
    .dver_y        (dver_y),
    .mag_a         (mag_a),
    .mag_b         (mag_b),
    .mag_c         (mag_c),
    .mag_d         (mag_d),
    .col_span      (col_span)
  );

  afc_fallback u_fallback (
    .mag_a    (mag_a),
    .mag_b    (mag_b),
    .mag_c    (mag_c),
    .mag_d    (mag_d),
    .bi       (bi),
    .fallback (fallback)
  );

  afc_pass_plan u_pass_plan (
    .clk       (clk),
    .mag_a     (mag_a),
    .mag_b     (mag_b),
    .mag_c     (mag_c),
    .mag_d     (mag_d),
    .col_span  (col_span),
    .fallback  (fallback),
    .lh        (lh),
    .pass_rows (pass_rows)
  );

  // reference arithmetic, written from the formulas in the specification

  function automatic longint abs64(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint max4(input longint p, input longint q, input longint r, input longint s);
    longint result;
    result = p;
    if (q > result) result = q;
    if (r > result) result = r;
    if (s > result) result = s;
    return result;
  endfunction

  function automatic longint min4(input longint p, input longint q, input longint r, input longint s);
    longint result;
    result = p;
    if (q < result) result = q;
    if (r < result) result = r;
    if (s < result) result = s;
    return result;
  endfunction

  function automatic longint floor_div(input longint num, input longint den);
    longint quotient;
    quotient = num / den;
    if ((num % den != 0) && ((num < 0) != (den < 0))) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint ceil_div(input longint num, input longint den);
    return -floor_div(-num, den);
  endfunction

  function automatic longint round_vector(input longint field);
    longint vector;
    vector = (field >= 0) ? ((field + 64) >>> 7) : -((-field + 64) >>> 7);
    if (vector > 131071) vector = 131071;
    if (vector < -131072) vector = -131072;
    return vector;
  endfunction

  function automatic longint clamp(input longint value, input longint limit);
    if (value < 0) return 0;
    if (value > limit) return limit;
    return value;
  endfunction

  typedef struct {
    longint hor_x;
    longint ver_x;
    longint hor_y;
    longint ver_y;
    bit     fallback;
    longint base_x;
    longint base_y;
    longint col_x;
    longint col_y;
    longint row_x;
    longint row_y;
  } field_t;

  function automatic field_t reference_field(input int unit_lw, input int unit_lh, input bit unit_six,
                                             input bit unit_bi, input longint p0x, input longint p0y,
                                             input longint p1x, input longint p1y, input longint p2x,
                                             input longint p2y);
    field_t f;
    longint max_w4, min_w4, max_h4, min_h4;
    longint bx_wx4, bx_hx4, bx_wxh, bx_hxh, bx_wxv, bx_hxv;
    longint scale_x, scale_y;
    f.hor_x = (p1x - p0x) * (64'sd1 << (7 - unit_lw));
    f.ver_x = (p1y - p0y) * (64'sd1 << (7 - unit_lw));
    if (unit_six) begin
      f.hor_y = (p2x - p0x) * (64'sd1 << (7 - unit_lh));
      f.ver_y = (p2y - p0y) * (64'sd1 << (7 - unit_lh));
    end else begin
      f.hor_y = -f.ver_x;
      f.ver_y = f.hor_x;
    end
    max_w4 = max4(0, 4 * (2048 + f.hor_x), 4 * f.hor_y, 4 * (2048 + f.hor_x) + 4 * f.hor_y);
    min_w4 = min4(0, 4 * (2048 + f.hor_x), 4 * f.hor_y, 4 * (2048 + f.hor_x) + 4 * f.hor_y);
    max_h4 = max4(0, 4 * f.ver_x, 4 * (2048 + f.ver_y), 4 * f.ver_x + 4 * (2048 + f.ver_y));
    min_h4 = min4(0, 4 * f.ver_x, 4 * (2048 + f.ver_y), 4 * f.ver_x + 4 * (2048 + f.ver_y));
    bx_wx4 = ((max_w4 - min_w4) >>> 11) + 9;
    bx_hx4 = ((max_h4 - min_h4) >>> 11) + 9;
    bx_wxh = ((max4(0, 0, 0, 4 * (2048 + f.hor_x)) - min4(0, 0, 0, 4 * (2048 + f.hor_x))) >>> 11) + 9;
    bx_hxh = ((max4(0, 0, 0, 4 * f.ver_x) - min4(0, 0, 0, 4 * f.ver_x)) >>> 11) + 9;
    bx_wxv = ((max4(0, 0, 0, 4 * f.hor_y) - min4(0, 0, 0, 4 * f.hor_y)) >>> 11) + 9;
    bx_hxv = ((max4(0, 0, 0, 4 * (2048 + f.ver_y)) - min4(0, 0, 0, 4 * (2048 + f.ver_y))) >>> 11) + 9;
    if (unit_bi) begin
      f.fallback = !(bx_wx4 * bx_hx4 <= 225);
    end else begin
      f.fallback = !((bx_wxh * bx_hxh <= 165) && (bx_wxv * bx_hxv <= 165));
    end
    scale_x = p0x * 128;
    scale_y = p0y * 128;
    if (f.fallback) begin
      f.base_x = scale_x + f.hor_x * ((64'sd1 << unit_lw) >>> 1) + f.hor_y * ((64'sd1 << unit_lh) >>> 1);
      f.base_y = scale_y + f.ver_x * ((64'sd1 << unit_lw) >>> 1) + f.ver_y * ((64'sd1 << unit_lh) >>> 1);
      f.col_x = 0;
      f.col_y = 0;
      f.row_x = 0;
      f.row_y = 0;
    end else begin
      f.base_x = scale_x + 2 * f.hor_x + 2 * f.hor_y;
      f.base_y = scale_y + 2 * f.ver_x + 2 * f.ver_y;
      f.col_x = 4 * f.hor_x;
      f.col_y = 4 * f.ver_x;
      f.row_x = 4 * f.hor_y;
      f.row_y = 4 * f.ver_y;
    end
    return f;
  endfunction

  // column steps inside one slice, as the plan assumes
  function automatic int span_columns(input int unit_lw, input int unit_x);
    if (unit_lw == 3) return 1;
    if ((unit_lw == 7) && (unit_x % 16 != 0)) return 31;
    return 3;
  endfunction

  // documented bound: beats per row times rows within 256 words
  function automatic bit bound_fits(input field_t f, input int columns, input int rows);
    longint total_x, total_y, span_x, span_y, beats;
    total_x = columns * ceil_div(abs64(8192 + f.col_x), 256) + (rows - 1) * ceil_div(abs64(f.row_x), 256);
    total_y = columns * ceil_div(abs64(f.col_y), 256) + (rows - 1) * ceil_div(abs64(8192 + f.row_y), 256);
    span_x = total_x / 8 + 12;
    span_y = total_y / 8 + 12;
    beats = ceil_div(span_x - 1, 24) + 1;
    return beats * span_y <= 256;
  endfunction

  function automatic int reference_rows(input field_t f, input int unit_lw, input int unit_lh, input int unit_x);
    int unit_rows;
    int rows;
    unit_rows = 1 << (unit_lh - 2);
    for (int passes = 1; passes <= unit_rows; passes++) begin
      rows = (unit_rows + passes - 1) / passes;
      if (bound_fits(f, span_columns(unit_lw, unit_x), rows)) return rows;
    end
    return 1;
  endfunction

  // slice layout of every pass from its corner subblocks; returns the largest word count
  function automatic int layout_words(input field_t f, input int unit_x, input int unit_y, input int unit_lw,
                                      input int unit_lh, input int rows, input int pic_w, input int pic_h);
    int worst;
    int unit_rows;
    int left, right;
    int first_row, last_row;
    longint ox_min, ox_max, oy_min, oy_max;
    longint u_x, u_y, v_x, v_y, ox, oy;
    longint col_lo, col_hi, row_lo, row_hi;
    longint beats, words;
    int corner_i [2];
    int corner_j [2];
    worst = 0;
    unit_rows = 1 << (unit_lh - 2);
    for (int s = 0; s < 8; s++) begin
      left = -1;
      right = -1;
      for (int i = 0; i < (1 << (unit_lw - 2)); i++) begin
        if ((((unit_x + 4 * i) % 128) >> 4) == s) begin
          if (left < 0) left = i;
          right = i;
        end
      end
      if (left < 0) continue;
      for (int start = 0; start < unit_rows; start += rows) begin
        first_row = start;
        last_row = (start + rows > unit_rows) ? unit_rows - 1 : start + rows - 1;
        corner_i[0] = left;
        corner_i[1] = right;
        corner_j[0] = first_row;
        corner_j[1] = last_row;
        ox_min = 64'sh7fffffff;
        ox_max = -64'sh7fffffff;
        oy_min = 64'sh7fffffff;
        oy_max = -64'sh7fffffff;
        for (int ci = 0; ci < 2; ci++) begin
          for (int cj = 0; cj < 2; cj++) begin
            u_x = f.base_x + corner_i[ci] * f.col_x + corner_j[cj] * f.row_x;
            u_y = f.base_y + corner_i[ci] * f.col_y + corner_j[cj] * f.row_y;
            v_x = round_vector(u_x);
            v_y = round_vector(u_y);
            ox = unit_x + 4 * corner_i[ci] + floor_div(v_x, 16) - 2;
            oy = unit_y + 4 * corner_j[cj] + floor_div(v_y, 16) - 2;
            if (ox < ox_min) ox_min = ox;
            if (ox > ox_max) ox_max = ox;
            if (oy < oy_min) oy_min = oy;
            if (oy > oy_max) oy_max = oy;
          end
        end
        col_lo = clamp(ox_min - 1, pic_w - 1);
        col_hi = clamp(ox_max + 9, pic_w - 1);
        row_lo = clamp(oy_min - 1, pic_h - 1);
        row_hi = clamp(oy_max + 9, pic_h - 1);
        beats = col_hi / 24 - col_lo / 24 + 1;
        words = beats * (row_hi - row_lo + 1);
        if (words > worst) worst = int'(words);
      end
    end
    return worst;
  endfunction

  // apply one unit and compare
  task automatic check_unit(input int unit_x, input int unit_y, input int unit_lw, input int unit_lh,
                            input bit unit_six, input bit unit_bi, input longint p0x, input longint p0y,
                            input longint p1x, input longint p1y, input longint p2x, input longint p2y,
                            input int pic_w, input int pic_h, input string label);
    field_t f;
    int rows;
    int words;
    bit fits;
    longint drive_p1x;
    f = reference_field(unit_lw, unit_lh, unit_six, unit_bi, p0x, p0y, p1x, p1y, p2x, p2y);
    rows = reference_rows(f, unit_lw, unit_lh, unit_x);
    drive_p1x = (units == inject_at) ? p1x + 16 : p1x;
    stripe_offset = 2'((unit_x >> 2) & 3);
    lw = 3'(unit_lw);
    lh = 3'(unit_lh);
    six = unit_six;
    bi = unit_bi;
    mv0x = 18'(p0x);
    mv0y = 18'(p0y);
    mv1x = 18'(drive_p1x);
    mv1y = 18'(p1y);
    mv2x = 18'(p2x);
    mv2y = 18'(p2y);
    @(posedge clk);
    #1;
    units++;
    if (f.fallback) fallbacks++;
    if ((longint'(dhor_x) != f.hor_x) || (longint'(dver_x) != f.ver_x) || (longint'(dhor_y) != f.hor_y) ||
        (longint'(dver_y) != f.ver_y)) begin
      errors++;
      $display("MISMATCH %s gradients: got %0d %0d %0d %0d, expected %0d %0d %0d %0d", label, dhor_x, dver_x,
               dhor_y, dver_y, f.hor_x, f.ver_x, f.hor_y, f.ver_y);
    end
    if ((longint'(mag_a) != abs64(2048 + f.hor_x)) || (longint'(mag_b) != abs64(f.hor_y)) ||
        (longint'(mag_c) != abs64(f.ver_x)) || (longint'(mag_d) != abs64(2048 + f.ver_y))) begin
      errors++;
      $display("MISMATCH %s magnitudes: got %0d %0d %0d %0d", label, mag_a, mag_b, mag_c, mag_d);
    end
    if (fallback != f.fallback) begin
      errors++;
      $display("MISMATCH %s fallback: got %0b, expected %0b (lw %0d lh %0d bi %0b)", label, fallback, f.fallback,
               unit_lw, unit_lh, unit_bi);
    end
    if (int'(pass_rows) != rows) begin
      errors++;
      $display("MISMATCH %s pass rows: got %0d, expected %0d (lw %0d lh %0d x %0d fallback %0b)", label, pass_rows,
               rows, unit_lw, unit_lh, unit_x, f.fallback);
    end
    fits = bound_fits(f, span_columns(unit_lw, unit_x), rows);
    words = layout_words(f, unit_x, unit_y, unit_lw, unit_lh, rows, pic_w, pic_h);
    if (fits && (words > words_max)) words_max = words;
    if (!fits) unfit_units++;
    if (words > 256) begin
      if (fits) begin
        layout_misses++;
        errors++;
        $display("MISMATCH %s layout: %0d words with %0d rows per pass, which the bound admits", label, words, rows);
      end else begin
        split_misses++;
        $display("NOFIT %s layout: %0d words even at %0d rows per pass (lw %0d x %0d)", label, words, rows,
                 unit_lw, unit_x);
      end
    end
  endtask

  // stimulus helpers
  function automatic longint random_range(input longint low, input longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({$urandom(), $urandom()} % 64'(span));
  endfunction

  function automatic longint clip_mv(input longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return value;
  endfunction

  task automatic random_unit(input int spread_pels, input string label);
    int unit_lw, unit_lh, unit_x, unit_y, pic_w, pic_h;
    longint p0x, p0y, p1x, p1y, p2x, p2y;
    longint reach_w, reach_h;
    bit unit_six, unit_bi;
    unit_lw = int'(random_range(3, 7));
    unit_lh = int'(random_range(3, 7));
    pic_w = ($urandom_range(0, 3) == 0) ? 8192 : int'(random_range(256, 8192));
    pic_h = ($urandom_range(0, 3) == 0) ? 8192 : int'(random_range(256, 8192));
    // keep the unit inside one 128-pel column, as every legal unit is
    unit_x = 4 * int'(random_range(0, (pic_w - (1 << unit_lw)) / 4));
    if ((unit_x % 128) + (1 << unit_lw) > 128) begin
      unit_x = unit_x - (unit_x % 128) + 128 - (1 << unit_lw);
    end
    unit_y = 4 * int'(random_range(0, (pic_h - (1 << unit_lh)) / 4));
    unit_six = $urandom_range(0, 1) == 1;
    unit_bi = $urandom_range(0, 1) == 1;
    p0x = random_range(-131072, 131071);
    p0y = random_range(-131072, 131071);
    if ($urandom_range(0, 7) == 0) begin
      p0x = random_range(-2000, 2000);
      p0y = random_range(-2000, 2000);
    end
    reach_w = 4 * (1 << unit_lw) * spread_pels;
    reach_h = 4 * (1 << unit_lh) * spread_pels;
    p1x = clip_mv(p0x + random_range(-reach_w, reach_w));
    p1y = clip_mv(p0y + random_range(-reach_w, reach_w));
    p2x = clip_mv(p0x + random_range(-reach_h, reach_h));
    p2y = clip_mv(p0y + random_range(-reach_h, reach_h));
    if ($urandom_range(0, 15) == 0) begin
      p1x = random_range(-131072, 131071);
      p2y = random_range(-131072, 131071);
    end
    check_unit(unit_x, unit_y, unit_lw, unit_lh, unit_six, unit_bi, p0x, p0y, p1x, p1y, p2x, p2y, pic_w, pic_h,
               label);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%d", inject_at));
    $display("afc_top_units_tb: test %s, seed %0d, inject %0d", test_name, seed, inject_at);

    if (test_name == "arith") begin
      // every size with zero, small and threshold spreads
      $display("sweep: sizes 8..128, zoom and rotation across the fallback thresholds");
      for (int w = 3; w <= 7; w++) begin
        for (int h = 3; h <= 7; h++) begin
          for (int b = 0; b < 2; b++) begin
            check_unit(128, 64, w, h, 1'b0, b[0], 1000, -500, 1000, -500, 0, 0, 8192, 8192, "still");
            check_unit(128, 64, w, h, 1'b0, b[0], 1000, -500, 1003, -498, 0, 0, 8192, 8192, "small");
            for (int step = -8000; step <= 4000; step += 250) begin
              check_unit(256, 128, w, h, 1'b0, b[0], -300, 77, -300 + step * (1 << w) / 128, 77, 0, 0, 8192,
                         8192, "zoom");
              check_unit(256, 128, w, h, 1'b0, b[0], 40, 9, 40, 9 + step * (1 << w) / 128, 0, 0, 8192, 8192,
                         "rotate");
              check_unit(256, 128, w, h, 1'b1, b[0], 40, 9, 40, 9, 40 + step * (1 << h) / 128, 9, 8192, 8192,
                         "shear");
            end
          end
        end
      end

      // exhaustive steps of dHorX next to each threshold, at 128 wide
      $display("sweep: dHorX next to the bi and uni thresholds");
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        int centre;
        case (edge_index)
          0: centre = 1536;
          1: centre = -5632;
          2: centre = 3072;
          default: centre = -7168;
        endcase
        for (int delta = centre - 600; delta <= centre + 600; delta++) begin
          check_unit(0, 0, 7, 7, 1'b0, edge_index < 2, 0, 0, delta, 0, 0, 0, 8192, 8192, "threshold");
          check_unit(0, 0, 7, 7, 1'b1, edge_index < 2, 0, 0, delta, 0, 0, delta, 8192, 8192, "threshold6");
        end
      end

      // widest legal spread and the 128x128 two-pass case
      $display("corners: 128x128 small spread, full-range vectors, picture edges");
      check_unit(0, 0, 7, 7, 1'b0, 1'b0, 0, 0, 8, 3, 0, 0, 8192, 8192, "two_pass");
      if (pass_rows != 6'd16) begin
        errors++;
        $display("MISMATCH two_pass: 128x128 with small spread gave %0d rows per pass", pass_rows);
      end
      check_unit(8192 - 128, 8192 - 128, 7, 7, 1'b1, 1'b1, 131071, 131071, -131072, -131072, 131071, -131072, 8192,
                 8192, "extreme");
      check_unit(0, 0, 7, 7, 1'b1, 1'b0, -131072, -131072, 131071, 131071, -131072, 131071, 8192, 8192, "extreme");
      check_unit(4, 4, 3, 3, 1'b0, 1'b0, 131071, -131072, 131071, -131072, 0, 0, 1920, 1080, "edge");

      // random units, mostly inside the thresholds
      $display("random: 20000 units");
      for (int n = 0; n < 20000; n++) begin
        random_unit((n % 4 == 0) ? 14 : ((n % 4 == 1) ? 2 : 6), "random");
      end
    end else if (test_name == "split") begin
      // units that start inside a stripe, with rotation, each inside one 128-pel column
      $display("split: 64-wide units starting inside a stripe, 128-wide units at a column start");
      for (int phase = 4; phase <= 64; phase += 4) begin
        for (int turn = 0; turn <= 4000; turn += 100) begin
          check_unit(256 + phase, 512, 6, 7, 1'b0, 1'b0, 0, 0, 0, turn, 0, 0, 8192, 8192, "split");
        end
      end
      for (int turn = 0; turn <= 4000; turn += 100) begin
        check_unit(256, 512, 7, 7, 1'b0, 1'b0, 0, 0, 0, turn, 0, 0, 8192, 8192, "split");
      end
    end else begin
      $display("unknown test %s", test_name);
      errors++;
    end

    $display("units %0d, fallback %0d, no plan fits %0d, layout misses %0d, unplannable %0d, largest planned pass %0d words",
             units, fallbacks, unfit_units, layout_misses, split_misses, words_max);
    // units that no plan can fit fail only the split test, which checks the layout guarantee itself
    if ((errors == 0) && ((test_name != "split") || (split_misses == 0))) begin
      $display("PASS afc_top_units_tb %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL afc_top_units_tb %s: %0d mismatches, %0d unplannable units", test_name, errors, split_misses);
    end
  end

endmodule

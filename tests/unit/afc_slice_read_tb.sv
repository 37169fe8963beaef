// Slice read side unit testbench

module afc_slice_read_tb;
  import afc_pkg::*;

  // Test settings
  string  test_name;
  int     seed;
  int     credit_percent;
  int     fill_gap_percent;
  bit     check_bubbles;
  bit     bad_pixel;
  bit     bad_layout;
  bit     bad_credit;
  bit     verbose;
  bit     bad_offer;
  bit     short_passes;
  int     pic_w;
  int     pic_h;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Device ports
  logic                pass_valid_i = 1'b0;
  pass_t               pass_i = '0;
  logic                pass_filled_i = 1'b0;
  logic                pass_take_o;
  logic                half_release_o;
  logic                half_id_o;
  logic                fill_we_i = 1'b0;
  logic                fill_half_i = 1'b0;
  logic [7:0]          fill_addr_i = '0;
  logic [119:0]        fill_data0_i = '0;
  logic [119:0]        fill_data1_i = '0;
  logic                bist_sel_i = 1'b0;
  logic [3:0]          bist_ce_i = '0;
  logic [3:0]          bist_we_i = '0;
  logic [7:0]          bist_addr_i = '0;
  logic [127:0]        bist_wdata_i = '0;
  logic [511:0]        bist_rdata_o;
  logic [LANE_W-1:0]   lane_data_o;
  logic                lane_valid_o;
  logic                lane_credit_i = 1'b0;
  logic                unit_done_o;

  afc_slice_read dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .pass_valid_i   (pass_valid_i),
    .pass_i         (pass_i),
    .pass_filled_i  (pass_filled_i),
    .pass_take_o    (pass_take_o),
    .half_release_o (half_release_o),
    .half_id_o      (half_id_o),
    .fill_we_i      (fill_we_i),
    .fill_half_i    (fill_half_i),
    .fill_addr_i    (fill_addr_i),
    .fill_data0_i   (fill_data0_i),
    .fill_data1_i   (fill_data1_i),
    .bist_sel_i     (bist_sel_i),
    .bist_ce_i      (bist_ce_i),
    .bist_we_i      (bist_we_i),
    .bist_addr_i    (bist_addr_i),
    .bist_wdata_i   (bist_wdata_i),
    .bist_rdata_o   (bist_rdata_o),
    .lane_data_o    (lane_data_o),
    .lane_valid_o   (lane_valid_o),
    .lane_credit_i  (lane_credit_i),
    .unit_done_o    (unit_done_o)
  );

  // Scoreboard state
  typedef struct {
    pass_t p;
    int    nrows;
    int    bad_word;
    int    bad_bank;
    int    bad_pixel;
    int    first_row;
    int    offer_cycle;
    int    filled_cycle;
    int    flag_cycle;
  } pass_rec_t;

  typedef struct {
    int x;
    int y;
    int lw;
    int lh;
    int slice;
    longint base_x;
    longint base_y;
    longint col_x;
    longint col_y;
    longint row_x;
    longint row_y;
    int pass_rows;
  } unit_rec_t;

  pass_rec_t           passes [$];
  logic [LANE_W-1:0]   expected [$];
  int                  errors = 0;
  int                  rows_seen = 0;
  int                  done_seen = 0;
  int                  done_expected = 0;
  int                  takes = 0;
  int                  releases = 0;
  int                  units_dropped = 0;
  int                  windows_left = 0;
  int                  windows_right = 0;
  int                  windows_top = 0;
  int                  windows_bottom = 0;
  int                  windows_collapsed = 0;
  int                  windows_bank1_first = 0;
  bit                  half_busy [2];
  int                  passes_filled = 0;
  int                  ready_queue [$];
  int                  cycle = 0;
  int                  filled_delay_max;
  int                  flag_at = 0;
  int                  offered_index = -1;
  int                  first_row_cycle = -1;
  int                  row_pass = 0;
  int                  offer_idle = 0;
  int                  last_row_cycle = -1;
  int                  held_rows = 0;
  int                  credits_held = AFC_LANE_CREDITS;
  bit                  extra_credit_sent = 1'b0;

  // Earliest first lane row of a pass after its offer, after five setup cycles, eight window
  // stages, the read register, the SRAM read, its output register and the lane register
  localparam int OFFER_TO_ROW = 17;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Picture content and its padding beyond the right edge
  function automatic logic [9:0] picture(int x, int y);
    logic [9:0] value;

    value = 10'(x * 29 + y * 71 + ((x * y) >> 3));
    if (x >= pic_w) begin
      value = ~value;
    end
    return value;
  endfunction

  function automatic int clampi(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Rounded and clipped subblock vector, from the affine field in 1/2048 pel
  function automatic int round_vector(longint field);
    longint rounded;

    if (field >= 0) begin
      rounded = (field + 64) >>> 7;
    end else begin
      rounded = -((-field + 64) >>> 7);
    end
    return clampi(int'(rounded), -131072, 131071);
  endfunction

  // Window origin and phase of subblock (i, j)
  function automatic void window(unit_rec_t u, int i, int j, output int ox, output int oy, output int fx, output int fy);
    int vx;
    int vy;

    vx = round_vector(u.base_x + i * u.col_x + j * u.row_x);
    vy = round_vector(u.base_y + i * u.col_y + j * u.row_y);
    fx = vx & 15;
    fy = vy & 15;
    ox = u.x + 4 * i + (vx >>> 4) - 2;
    oy = u.y + 4 * j + (vy >>> 4) - 2;
  endfunction

  // Build one pass with its layout; returns 0 if the layout overflows a half
  function automatic bit make_pass(unit_rec_t u, int col_first, int col_count, int row_first,
                                   int row_count, bit unit_first, bit unit_last, bit dry_run);
    int         min_ox;
    int         max_ox;
    int         min_oy;
    int         max_oy;
    int         ox;
    int         oy;
    int         fx;
    int         fy;
    int         col_low;
    int         col_high;
    int         row_low;
    int         row_high;
    int         b0;
    int         nb;
    int         nrows;
    pass_rec_t  rec;
    logic [LANE_W-1:0] row;

    min_ox = 1 << 30;
    max_ox = -(1 << 30);
    min_oy = 1 << 30;
    max_oy = -(1 << 30);
    for (int j = row_first; j < row_first + row_count; j++) begin
      for (int i = col_first; i < col_first + col_count; i++) begin
        window(u, i, j, ox, oy, fx, fy);
        min_ox = (ox < min_ox) ? ox : min_ox;
        max_ox = (ox > max_ox) ? ox : max_ox;
        min_oy = (oy < min_oy) ? oy : min_oy;
        max_oy = (oy > max_oy) ? oy : max_oy;
      end
    end
    col_low = clampi(min_ox - 1, 0, pic_w - 1);
    col_high = clampi(max_ox + 9, 0, pic_w - 1);
    row_low = clampi(min_oy - 1, 0, pic_h - 1);
    row_high = clampi(max_oy + 9, 0, pic_h - 1);
    b0 = col_low / 24;
    nb = col_high / 24 - b0 + 1;
    nrows = row_high - row_low + 1;
    if (nrows * nb > WORDS_PER_HALF) begin
      return 1'b0;
    end
    if (dry_run) begin
      return 1'b1;
    end

    rec.p = '0;
    rec.p.half = 1'(passes.size() % 2);
    rec.p.unit_first = unit_first;
    rec.p.unit_last = unit_last;
    rec.p.x = 13'(u.x);
    rec.p.y = 13'(u.y);
    rec.p.lw = 3'(u.lw);
    rec.p.base_x = 32'(u.base_x);
    rec.p.base_y = 32'(u.base_y);
    rec.p.col_x = 26'(u.col_x);
    rec.p.col_y = 26'(u.col_y);
    rec.p.row_x = 26'(u.row_x);
    rec.p.row_y = 26'(u.row_y);
    rec.p.pic_w_m1 = 13'(pic_w - 1);
    rec.p.pic_h_m1 = 13'(pic_h - 1);
    rec.p.col_first = 5'(col_first);
    rec.p.col_count = 3'(col_count);
    rec.p.row_first = 5'(row_first);
    rec.p.row_count = 6'(row_count);
    rec.p.b0 = 9'(b0);
    rec.p.nb = 5'(nb);
    rec.p.y_top = 13'(row_low);
    rec.nrows = nrows;
    rec.bad_word = -1;
    rec.bad_bank = 0;
    rec.bad_pixel = 0;
    rec.first_row = expected.size();
    rec.offer_cycle = -1;

    // Corrupt the word that holds pixel 0 of the first window row
    if (bad_pixel && passes.size() == 0) begin
      int column;
      int picture_row;

      window(u, col_first, row_first, ox, oy, fx, fy);
      column = clampi(ox, 0, pic_w - 1);
      picture_row = clampi(oy, 0, pic_h - 1);
      rec.bad_word = (picture_row - row_low) * nb + column / 24 - b0;
      rec.bad_bank = (column % 24) / 12;
      rec.bad_pixel = column % 12;
    end

    // Move the layout down by two rows, below the first window row
    if (bad_layout && passes.size() == 0) begin
      rec.p.y_top = 13'(row_low + 2);
      rec.nrows = nrows - 2;
    end

    passes.push_back(rec);

    // Expected lane rows
    for (int j = row_first; j < row_first + row_count; j++) begin
      for (int i = col_first; i < col_first + col_count; i++) begin
        window(u, i, j, ox, oy, fx, fy);
        windows_left += (ox < 0);
        windows_right += (ox + 8 > pic_w - 1);
        windows_top += (oy < 0);
        windows_bottom += (oy + 8 > pic_h - 1);
        windows_collapsed += (ox + 8 <= 0) || (ox >= pic_w - 1);
        windows_bank1_first += (clampi(ox, 0, pic_w - 1) % 24 >= 12);
        for (int k = 0; k < 9; k++) begin
          row = '0;
          for (int c = 0; c < 9; c++) begin
            row[10*c +: 10] = picture(clampi(ox + c, 0, pic_w - 1), clampi(oy + k, 0, pic_h - 1));
          end
          row[93:90] = 4'(fx);
          row[97:94] = 4'(fy);
          row[101:98] = 4'(k);
          row[102] = unit_last && (j == row_first + row_count - 1) && (i == col_first + col_count - 1) && (k == 8);
          row[103] = unit_first && (j == row_first) && (i == col_first) && (k == 0);
          expected.push_back(row);
        end
      end
    end
    if (unit_last) begin
      done_expected++;
    end
    return 1'b1;
  endfunction

  // Split a unit into passes for its slice, halving the pass height until each fits a half
  task automatic add_unit(unit_rec_t u);
    int  col_first;
    int  col_count;
    int  rows;
    int  pass_rows;
    bit  fits;

    col_first = -1;
    col_count = 0;
    for (int i = 0; i < (1 << u.lw) / 4; i++) begin
      if ((((u.x + 4 * i) % 128) >> 4) == u.slice) begin
        if (col_first < 0) begin
          col_first = i;
        end
        col_count++;
      end
    end
    if (col_count == 0) begin
      return;
    end
    rows = (1 << u.lh) / 4;
    pass_rows = u.pass_rows;
    forever begin
      fits = 1'b1;
      for (int first = 0; first < rows; first += pass_rows) begin
        int count;

        count = (rows - first < pass_rows) ? rows - first : pass_rows;
        fits &= make_pass(u, col_first, col_count, first, count, 1'b0, 1'b0, 1'b1);
      end
      if (fits || pass_rows == 1) begin
        break;
      end
      pass_rows = pass_rows / 2;
    end
    if (!fits) begin
      units_dropped++;
      return;
    end
    for (int first = 0; first < rows; first += pass_rows) begin
      int count;

      count = (rows - first < pass_rows) ? rows - first : pass_rows;
      void'(make_pass(u, col_first, col_count, first, count, first == 0, first + count >= rows, 1'b0));
    end
  endtask

  // Random unit inside the picture that stays within one 128-pixel column
  task automatic random_unit(int spread, int slice_pick);
    unit_rec_t u;
    int width;
    int height;
    int columns;

    do begin
      u.lw = $urandom_range(7, 3);
      u.lh = $urandom_range(7, 3);
      width = 1 << u.lw;
      height = 1 << u.lh;
    end while (width > pic_w || height > pic_h);
    columns = (128 - width) / 4;
    do begin
      u.x = 128 * $urandom_range((pic_w - 1) / 128, 0) + 4 * $urandom_range(columns, 0);
    end while (u.x + width > pic_w);
    u.y = 4 * $urandom_range((pic_h - height) / 4, 0);
    u.base_x = longint'($urandom_range(4000, 0)) * 128 - 256000 + $urandom_range(127, 0);
    u.base_y = longint'($urandom_range(4000, 0)) * 128 - 256000 + $urandom_range(127, 0);
    u.col_x = longint'($urandom_range(2 * spread, 0)) - spread;
    u.col_y = longint'($urandom_range(2 * spread, 0)) - spread;
    u.row_x = longint'($urandom_range(2 * spread, 0)) - spread;
    u.row_y = longint'($urandom_range(2 * spread, 0)) - spread;
    if ($urandom_range(9, 0) == 0) begin
      u.col_x = 0;
      u.col_y = 0;
      u.row_x = 0;
      u.row_y = 0;
    end
    u.slice = (slice_pick >= 0) ? slice_pick : ((u.x % 128) >> 4) + $urandom_range((width - 1) >> 4, 0);
    u.pass_rows = $urandom_range(32, 1);
    add_unit(u);
  endtask

  task automatic edge_unit(int x, int y, int lw, int lh, longint base_x, longint base_y, longint step);
    unit_rec_t u;

    u.x = x;
    u.y = y;
    u.lw = lw;
    u.lh = lh;
    u.base_x = base_x;
    u.base_y = base_y;
    u.col_x = step;
    u.col_y = -step;
    u.row_x = step;
    u.row_y = step;
    u.slice = (x % 128) >> 4;
    u.pass_rows = 32;
    add_unit(u);
  endtask

  // Fill each pass into its half once the half is free
  task automatic filler();
    for (int n = 0; n < passes.size(); n++) begin
      pass_rec_t rec;

      rec = passes[n];
      while (half_busy[rec.p.half]) begin
        @(posedge clk);
        #0.1;
      end
      half_busy[rec.p.half] = 1'b1;
      for (int r = 0; r < rec.nrows; r++) begin
        for (int b = 0; b < int'(rec.p.nb); b++) begin
          int word;
          int beat;
          logic [119:0] data0;
          logic [119:0] data1;

          word = r * int'(rec.p.nb) + b;
          beat = int'(rec.p.b0) + b;
          for (int q = 0; q < 12; q++) begin
            data0[10*q +: 10] = picture(24 * beat + q, int'(rec.p.y_top) + r);
            data1[10*q +: 10] = picture(24 * beat + 12 + q, int'(rec.p.y_top) + r);
          end
          if (word == rec.bad_word) begin
            if (rec.bad_bank == 0) begin
              data0[10*rec.bad_pixel] = ~data0[10*rec.bad_pixel];
            end else begin
              data1[10*rec.bad_pixel] = ~data1[10*rec.bad_pixel];
            end
          end
          while ($urandom_range(99, 0) < fill_gap_percent) begin
            fill_we_i = 1'b0;
            @(posedge clk);
            #0.1;
          end
          fill_we_i = 1'b1;
          fill_half_i = rec.p.half;
          fill_addr_i = 8'(word);
          fill_data0_i = data0;
          fill_data1_i = data1;
          @(posedge clk);
          #0.1;
        end
      end
      fill_we_i = 1'b0;
      passes[n].filled_cycle = cycle;
      ready_queue.push_back(n);
      passes_filled++;
    end
  endtask

  // Offer filled passes; after a take the next one goes up in the following cycle.
  // The filled flag of an offered pass rises up to filled_delay_max cycles after its offer.
  bit taken = 1'b0;

  task automatic offerer();
    int offered;

    offered = 0;
    while (offered < passes.size()) begin
      @(posedge clk);
      #0.1;
      if (taken) begin
        pass_valid_i = 1'b0;
        offered++;
      end else if (bad_offer && pass_valid_i && offered == 0) begin
        // change an offered pass before its take, in a field the reader does not use
        pass_i.lw = ~pass_i.lw;
      end
      if (!pass_valid_i && ready_queue.size() > 0) begin
        int index;

        index = ready_queue.pop_front();
        pass_valid_i = 1'b1;
        pass_i = passes[index].p;
        passes[index].offer_cycle = cycle;
        offered_index = index;
        flag_at = cycle + $urandom_range(filled_delay_max, 0);
        if (verbose) begin
          $display("cycle %0d: offer pass %0d (%0d x %0d subblocks, %0d words)", cycle, index,
                   passes[index].p.col_count, passes[index].p.row_count, passes[index].nrows * passes[index].p.nb);
        end
      end
      if (pass_valid_i && !pass_filled_i && cycle >= flag_at) begin
        passes[offered_index].flag_cycle = cycle;
      end
      pass_filled_i = pass_valid_i && (cycle >= flag_at);
    end
  endtask

  // Inputs change just after the rising edge and are sampled at the falling edge
  always @(negedge clk) begin
    taken = 1'b0;
    if (rst_n) begin
      if (pass_take_o) begin
        taken = pass_valid_i;
        if (verbose) begin
          $display("cycle %0d: take", cycle);
        end
        if (!pass_valid_i) begin
          fail("pass taken while none is offered");
        end else if (!pass_filled_i || cycle <= passes[offered_index].flag_cycle) begin
          fail("pass taken before it filled");
        end
        takes++;
      end
      if (half_release_o) begin
        if (releases >= passes.size()) begin
          fail("half released with no pass left");
        end else if (half_id_o != passes[releases].p.half) begin
          fail($sformatf("half %0d released, pass %0d reads half %0d", half_id_o, releases, passes[releases].p.half));
        end
        if (releases >= takes) begin
          fail("half released before its pass was taken");
        end
        half_busy[half_id_o] = 1'b0;
        if (verbose) begin
          $display("cycle %0d: release half %0d", cycle, half_id_o);
        end
        releases++;
      end
    end
  end

  // Lane receiver with an 8-row buffer; a row consumed in one cycle returns its credit in the next
  bit credit_next = 1'b0;

  always @(posedge clk) begin
    #0.1;
    lane_credit_i = credit_next;
  end

  always @(negedge clk) begin
    credit_next = 1'b0;
    if (rst_n) begin
      if (lane_valid_o) begin
        logic [LANE_W-1:0] want;

        if (credits_held == 0) begin
          fail("lane row sent without a credit");
        end
        credits_held--;
        held_rows++;

        // A pass may start late only by waiting on its offer
        if (row_pass < passes.size() && rows_seen == passes[row_pass].first_row) begin
          int earliest;

          earliest = passes[row_pass].offer_cycle + OFFER_TO_ROW;
          if (earliest < last_row_cycle + 1) begin
            earliest = last_row_cycle + 1;
          end
          if (verbose) begin
            $display("cycle %0d: first row of pass %0d, offered %0d cycles before", cycle, row_pass,
                     cycle - passes[row_pass].offer_cycle);
          end
          if (check_bubbles && first_row_cycle >= 0 && cycle - last_row_cycle > 1) begin
            $display("gap of %0d cycles before pass %0d, filled %0d and offered %0d cycles before its first row",
                     cycle - last_row_cycle - 1, row_pass, cycle - passes[row_pass].filled_cycle,
                     cycle - passes[row_pass].offer_cycle);
            offer_idle += cycle - last_row_cycle - 1;
          end
          if (check_bubbles && cycle > earliest) begin
            fail($sformatf("pass %0d starts %0d cycles after its offer allows", row_pass, cycle - earliest));
          end
          row_pass++;
        end else if (check_bubbles && first_row_cycle >= 0 && cycle - last_row_cycle > 1) begin
          fail($sformatf("gap of %0d cycles inside pass %0d", cycle - last_row_cycle - 1, row_pass - 1));
        end
        if (first_row_cycle < 0) begin
          first_row_cycle = cycle;
        end
        last_row_cycle = cycle;
        if (expected.size() == 0) begin
          fail("unexpected lane row");
        end else begin
          want = expected.pop_front();
          if (lane_data_o !== want) begin
            fail($sformatf("row %0d: got %h want %h", rows_seen, lane_data_o, want));
          end
        end
        rows_seen++;
      end
      if (unit_done_o !== (lane_valid_o && lane_data_o[102])) begin
        fail("unit done does not match bit 102");
      end
      if (unit_done_o) begin
        done_seen++;
      end
      if (held_rows > 0 && $urandom_range(99, 0) < credit_percent) begin
        held_rows--;
        credits_held++;
        credit_next = 1'b1;
      end else if (bad_credit && !extra_credit_sent && rows_seen > 20) begin
        extra_credit_sent = 1'b1;
        credit_next = 1'b1;
      end
    end
  end

  // Test scenarios
  task automatic build_test();
    case (test_name)
      "stream": begin
        pic_w = 1920;
        pic_h = 1080;
        for (int n = 0; n < 12; n++) begin
          unit_rec_t u;

          u.x = 128 * $urandom_range(12, 1);
          u.y = 4 * $urandom_range(200, 2);
          u.lw = $urandom_range(7, 5);
          u.lh = $urandom_range(7, 4);
          u.base_x = longint'($urandom_range(2000, 0)) * 128 - 128000 + $urandom_range(127, 0);
          u.base_y = longint'($urandom_range(2000, 0)) * 128 - 128000 + $urandom_range(127, 0);
          u.col_x = longint'($urandom_range(600, 0)) - 300;
          u.col_y = longint'($urandom_range(600, 0)) - 300;
          u.row_x = longint'($urandom_range(600, 0)) - 300;
          u.row_y = longint'($urandom_range(600, 0)) - 300;
          u.slice = $urandom_range((1 << (u.lw - 4)) - 1, 0);

          // passes of four or more full subblock rows, so that each fill hides behind a read
          u.pass_rows = 4 << $urandom_range(u.lh - 4, 0);

          // or one to eight rows, whose fill can outlast the read of the pass before
          if (short_passes) begin
            u.pass_rows = $urandom_range(8, 1);
          end
          add_unit(u);
        end
      end
      "stall": begin
        pic_w = 1000;
        pic_h = 600;
        for (int n = 0; n < 25; n++) begin
          random_unit(1500, -1);
        end
      end
      "edges": begin
        pic_w = 100;
        pic_h = 64;

        // window columns and rows off the left and top edges
        edge_unit(0, 0, 4, 4, -5000, -5000, 300);
        edge_unit(4, 0, 3, 3, -2600, 100, 0);

        // off the right and bottom edges, picture width not a multiple of 24
        edge_unit(84, 48, 4, 4, 6000, 6000, -300);
        edge_unit(92, 56, 3, 3, 5200, 2500, 0);

        // every column collapses to one pixel at each edge
        edge_unit(0, 16, 4, 4, -64000, 0, 0);
        edge_unit(80, 16, 4, 4, 64000, 0, 0);
        edge_unit(32, 0, 5, 3, 0, -64000, 0);
        edge_unit(32, 56, 5, 3, 0, 64000, 0);

        // vectors beyond the 18-bit range are clipped
        edge_unit(48, 24, 4, 4, 64'sd1 << 30, -(64'sd1 << 30), 0);

        // both edges at once in a narrow picture
        edge_unit(16, 20, 4, 4, 2000, -3000, 900);
        for (int n = 0; n < 20; n++) begin
          random_unit(3000, -1);
        end
      end
      "random": begin
        pic_w = 24 * $urandom_range(80, 2) + $urandom_range(23, 0);
        pic_h = 8 * $urandom_range(100, 2);
        if (pic_w < 16) begin
          pic_w = 16;
        end
        for (int n = 0; n < 40; n++) begin
          random_unit($urandom_range(4000, 0), -1);
        end
      end
      default: begin
        $fatal(1, "unknown test %s", test_name);
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("credit=%d", credit_percent)) begin
      credit_percent = (test_name == "stream") ? 100 : 50;
    end
    if (!$value$plusargs("fill_gap=%d", fill_gap_percent)) begin
      fill_gap_percent = (test_name == "stream") ? 0 : 20;
    end
    if (!$value$plusargs("filled_delay=%d", filled_delay_max)) begin
      filled_delay_max = 0;
    end
    check_bubbles = (test_name == "stream") && (credit_percent == 100) && (filled_delay_max == 0);
    bad_pixel = $test$plusargs("bad_pixel");
    bad_layout = $test$plusargs("bad_layout");
    bad_credit = $test$plusargs("bad_credit");
    verbose = $test$plusargs("verbose");
    bad_offer = $test$plusargs("bad_offer");
    short_passes = $test$plusargs("short_passes");
    void'($urandom(seed));

    build_test();
    $display("test %s seed %0d: %0d passes, %0d rows, %0d units dropped for spread",
             test_name, seed, passes.size(), expected.size(), units_dropped);
    $display("windows off the left %0d, right %0d, top %0d, bottom %0d, collapsed %0d, first pixel in bank 1 %0d",
             windows_left, windows_right, windows_top, windows_bottom, windows_collapsed, windows_bank1_first);
    if (passes.size() == 0) begin
      $fatal(1, "no pass built");
    end

    // Hold reset for 16 cycles
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    fork
      filler();
      offerer();
    join_none

    fork
      begin
        wait (expected.size() == 0 && releases == passes.size());
        repeat (40) @(negedge clk);
      end
      begin
        repeat (400000) @(negedge clk);
        fail("time-out");
      end
    join_any

    // Summary
    if (takes != passes.size()) begin
      fail($sformatf("%0d passes taken of %0d", takes, passes.size()));
    end
    if (releases != passes.size()) begin
      fail($sformatf("%0d halves released of %0d", releases, passes.size()));
    end
    if (done_seen != done_expected) begin
      fail($sformatf("%0d unit done pulses, %0d expected", done_seen, done_expected));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d rows not received", expected.size()));
    end
    $display("rows %0d in cycles %0d to %0d", rows_seen, first_row_cycle, last_row_cycle);
    if (check_bubbles) begin
      int span;

      span = last_row_cycle - first_row_cycle + 1;
      $display("stream: %0d rows over %0d cycles, %0d idle cycles waiting on late offers", rows_seen, span, offer_idle);

      // Short passes fill more slowly than they are read, so only those waits are allowed there
      if (span - rows_seen != (short_passes ? offer_idle : 0)) begin
        fail($sformatf("%0d idle cycles between rows", span - rows_seen));
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL test %s: %0d errors", test_name, errors);
    end
    $display("PASS test %s", test_name);
    $finish;
  end

endmodule

// Slice fill side testbench

module afc_slice_fill_tb;
  import afc_pkg::*;

  // run settings
  int slice = 3;
  int units = 40;
  int seed = 1;
  int bad = 0;
  int early_beats = 0;
  int lane_check = 0;
  int directed = 0;
  int bist_busy = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ports
  dsp_t                dsp_drive;
  ret_t                ret_drive;
  logic [7*REQ_W-1:0]  req_east;
  logic [8*REQ_W-1:0]  req_west;
  logic [7*DCR_W-1:0]  dcr_east;
  logic [8*DCR_W-1:0]  dcr_west;
  logic [8*RCR_W-1:0]  rcr_west;
  logic [7*RCR_W-1:0]  rcr_east;
  logic [DSP_W-1:0]    dsp_east;
  logic [RET_W-1:0]    ret_east;
  logic [3:0]          scan_out;
  logic [LANE_W-1:0]   lane_data;
  logic                lane_valid;
  logic                lane_credit;
  rcr_t                rcr_own;
  logic [7*RCR_W-1:0]  rcr_others;
  logic [2:0]          slice_id;

  afc_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out),
    .dsp_west_i  (DSP_W'(dsp_drive)),
    .dsp_east_o  (dsp_east),
    .ret_west_i  (RET_W'(ret_drive)),
    .ret_east_o  (ret_east),
    .req_east_i  (req_east),
    .req_west_o  (req_west),
    .dcr_east_i  (dcr_east),
    .dcr_west_o  (dcr_west),
    .rcr_west_i  (rcr_west),
    .rcr_east_o  (rcr_east),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_credit (lane_credit)
  );

  assign slice_id = 3'(slice);

  // model of a unit and of its passes
  typedef struct {
    int     x;
    int     y;
    int     lw;
    int     lh;
    int     refidx;
    int     tag;
    longint base_x;
    longint base_y;
    longint col_x;
    longint col_y;
    longint row_x;
    longint row_y;
    int     pass_rows;
    int     pic_w_m1;
    int     pic_h_m1;
    int     col_left;
    int     col_count;
    int     rows;
  } unit_m;

  typedef struct {
    int unit_index;
    int row_first;
    int row_count;
    int b0;
    int nb;
    int y_top;
    int y_bottom;
    int req_top;
    int req_bottom;
    bit unit_first;
    bit unit_last;
  } pass_m;

  unit_m unit_list[$];
  pass_m pass_list[$];
  int    errors = 0;
  int    cycle = 0;

  function automatic int clampi(int value, int limit);
    if (value < 0) return 0;
    if (value > limit) return limit;
    return value;
  endfunction

  function automatic int mv_round(longint field);
    longint mv;
    if (field >= 0) mv = (field + 64) >>> 7;
    else mv = -((-field + 64) >>> 7);
    if (mv > 131071) mv = 131071;
    if (mv < -131072) mv = -131072;
    return int'(mv);
  endfunction

  function automatic void window(input unit_m u, input int i, input int j,
                                 output int ox, output int oy, output int fx, output int fy);
    int vx;
    int vy;
    vx = mv_round(u.base_x + i * u.col_x + j * u.row_x);
    vy = mv_round(u.base_y + i * u.col_y + j * u.row_y);
    fx = vx & 15;
    fy = vy & 15;
    ox = u.x + 4 * i + (vx >>> 4) - 2;
    oy = u.y + 4 * j + (vy >>> 4) - 2;
  endfunction

  function automatic int pixel(int refidx, int row, int col);
    return ((row * 37 + col * 101 + refidx * 613) ^ (row >> 3) ^ (col << 2)) & 1023;
  endfunction

  function automatic logic [255:0] beat_data(int refidx, int row, int beat);
    logic [255:0] data;
    data = '0;
    for (int p = 0; p < 24; p++) begin
      data[128 * (p / 12) + 10 * (p % 12) +: 10] = 10'(pixel(refidx, row, 24 * beat + p));
    end
    return data;
  endfunction

  // layout and requested rows of one pass, from the corner subblocks
  function automatic pass_m plan_pass(unit_m u, int row_first, int row_count);
    pass_m p;
    int ox, oy, fx, fy;
    int min_x, max_x, min_y, max_y;
    int cols[2];
    int rows[2];
    int lo, hi, box_top, box_bottom;
    min_x = 1 << 20;
    max_x = -(1 << 20);
    min_y = 1 << 20;
    max_y = -(1 << 20);
    cols[0] = u.col_left;
    cols[1] = u.col_left + u.col_count - 1;
    rows[0] = row_first;
    rows[1] = row_first + row_count - 1;
    foreach (cols[a]) foreach (rows[b]) begin
      window(u, cols[a], rows[b], ox, oy, fx, fy);
      if (ox < min_x) min_x = ox;
      if (ox > max_x) max_x = ox;
      if (oy < min_y) min_y = oy;
      if (oy > max_y) max_y = oy;
    end
    p.row_first = row_first;
    p.row_count = row_count;
    p.b0 = clampi(min_x - 1, u.pic_w_m1) / 24;
    p.nb = clampi(max_x + 9, u.pic_w_m1) / 24 - p.b0 + 1;
    p.y_top = clampi(min_y - 1, u.pic_h_m1);
    p.y_bottom = clampi(max_y + 9, u.pic_h_m1);
    p.req_top = 1 << 20;
    p.req_bottom = -1;
    for (int j = row_first; j < row_first + row_count; j++) begin
      lo = 1 << 20;
      hi = -(1 << 20);
      foreach (cols[a]) begin
        window(u, cols[a], j, ox, oy, fx, fy);
        if (oy < lo) lo = oy;
        if (oy > hi) hi = oy;
      end
      box_top = clampi(lo - 1, u.pic_h_m1);
      box_bottom = clampi(hi + 9, u.pic_h_m1);
      if (box_top < p.y_top) box_top = p.y_top;
      if (box_bottom > p.y_bottom) box_bottom = p.y_bottom;
      if (box_top < p.req_top) p.req_top = box_top;
      if (box_bottom > p.req_bottom) p.req_bottom = box_bottom;
    end
    return p;
  endfunction

  // columns of this slice, as the stripe rule gives them
  function automatic bit own_columns(inout unit_m u);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int i = 0; i < (1 << u.lw) / 4; i++) begin
      if ((((u.x + 4 * i) % 128) >> 4) == slice) begin
        if (first < 0) first = i;
        if (i != first + count) $fatal(1, "non-contiguous columns generated");
        count++;
      end
    end
    u.col_left = first;
    u.col_count = count;
    return count > 0;
  endfunction

  // fewest equal passes that fit a half
  function automatic bit plan_unit(inout unit_m u);
    for (int passes = 1; passes <= u.rows; passes++) begin
      int rows_per_pass;
      bit fits;
      rows_per_pass = (u.rows + passes - 1) / passes;
      fits = 1;
      for (int first = 0; first < u.rows; first += rows_per_pass) begin
        pass_m p;
        int count;
        count = (u.rows - first < rows_per_pass) ? u.rows - first : rows_per_pass;
        p = plan_pass(u, first, count);
        if (p.nb > 28 || p.nb * (p.y_bottom - p.y_top + 1) > 256) fits = 0;
      end
      if (fits) begin
        u.pass_rows = rows_per_pass;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic unit_m random_unit(int tag, bit want_owned);
    unit_m u;
    int ctu;
    int offset;
    longint dhx, dvx, dhy, dvy, mvx, mvy;
    forever begin
      u.pic_w_m1 = ($urandom_range(0, 3) == 0) ? 8191 : 1919;
      u.pic_h_m1 = ($urandom_range(0, 3) == 0) ? 8191 : 1079;
      u.lw = $urandom_range(3, 7);
      u.lh = $urandom_range(3, 7);
      ctu = $urandom_range(0, (u.pic_w_m1 + 1) / 128 - 1);
      offset = 4 * $urandom_range(0, (128 - (1 << u.lw)) / 4);
      if (u.lw == 7) offset = 0;
      u.x = ctu * 128 + offset;
      u.y = 4 * $urandom_range(0, (u.pic_h_m1 + 1 - (1 << u.lh)) / 4);
      if ($urandom_range(0, 5) == 0) u.y = 0;
      u.refidx = $urandom_range(0, 15);
      u.tag = tag & 7;
      u.rows = (1 << u.lh) / 4;
      mvx = $signed($urandom_range(0, 8191)) - 4096;
      mvy = $signed($urandom_range(0, 8191)) - 4096;
      if ($urandom_range(0, 7) == 0) mvy = -131072 + $urandom_range(0, 100);
      dhx = $signed($urandom_range(0, 1023)) - 512;
      dvx = $signed($urandom_range(0, 1023)) - 512;
      dhy = $signed($urandom_range(0, 1023)) - 512;
      dvy = $signed($urandom_range(0, 1023)) - 512;
      if ($urandom_range(0, 3) == 0) begin
        dhy = -dvx;
        dvy = dhx;
      end
      u.base_x = (mvx << 7) + 2 * dhx + 2 * dhy;
      u.base_y = (mvy << 7) + 2 * dvx + 2 * dvy;
      u.col_x = 4 * dhx;
      u.col_y = 4 * dvx;
      u.row_x = 4 * dhy;
      u.row_y = 4 * dvy;
      if (own_columns(u) != want_owned) continue;
      if (want_owned && !plan_unit(u)) continue;
      if (!want_owned) u.pass_rows = u.rows;
      return u;
    end
  endfunction

  function automatic dsp_t to_bus(unit_m u);
    dsp_t d;
    d = '0;
    d.valid = 1'b1;
    d.tag = 3'(u.tag);
    d.x = 13'(u.x);
    d.y = 13'(u.y);
    d.lw = 3'(u.lw);
    d.lh = 3'(u.lh);
    d.refidx = 4'(u.refidx);
    d.base_x = 32'(u.base_x);
    d.base_y = 32'(u.base_y);
    d.col_x = 26'(u.col_x);
    d.col_y = 26'(u.col_y);
    d.row_x = 26'(u.row_x);
    d.row_y = 26'(u.row_y);
    d.pass_rows = 6'(u.pass_rows);
    d.pic_w_m1 = 13'(u.pic_w_m1);
    d.pic_h_m1 = 13'(u.pic_h_m1);
    return d;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // lanes of the other slices carry random values
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 7; lane++) begin
      req_east[lane * REQ_W +: REQ_W] <= REQ_W'({$urandom, $urandom});
      dcr_east[lane * DCR_W +: DCR_W] <= DCR_W'($urandom);
      rcr_others[lane * RCR_W +: RCR_W] <= RCR_W'($urandom);
    end
  end

  assign rcr_west = {rcr_others, RCR_W'(rcr_own)};

  // check the feedthroughs and lane shifts
  always @(negedge clk) begin
    if (dsp_east !== DSP_W'(dsp_drive)) fail("dispatch feedthrough");
    if (ret_east !== RET_W'(ret_drive)) fail("return feedthrough");
    if (req_west[8*REQ_W-1:REQ_W] !== req_east) fail("request lane shift");
    if (dcr_west[8*DCR_W-1:DCR_W] !== dcr_east) fail("start lane shift");
    if (rcr_east !== rcr_west[8*RCR_W-1:RCR_W]) fail("credit lane shift");
    if (scan_out !== 4'b0000) fail("scan_out not tied low");
  end

  // return-bus model: pop each request after a delay, return a credit, then its beats
  typedef struct {
    int   due;
    req_t req;
  } pending_m;

  typedef struct {
    int refidx;
    int row;
    int beat;
  } beat_m;

  pending_m pending[$];
  beat_m    beats[$];
  int       outstanding = 0;
  int       corrupted = 0;

  req_t own_req;
  dcr_t own_dcr;

  assign own_req = req_t'(req_west[REQ_W-1:0]);
  assign own_dcr = dcr_t'(dcr_west[DCR_W-1:0]);

  // With early_beats, other slices' bursts bring each request's beats at once, and
  // the request itself waits longer for its credit, so units can fill with credits out.
  always @(posedge clk) begin
    rcr_own <= '0;
    ret_drive <= '0;
    if (rst_n) begin
      if (own_dcr.ready && outstanding != 0) begin
        fail($sformatf("start-ready high with %0d request credits out", outstanding));
      end
      if (own_req.valid) begin
        if (early_beats != 0) begin
          pending.push_back('{due: cycle + $urandom_range(20, 80), req: own_req});
          for (int b = 0; b < own_req.nbeats; b++) begin
            beats.push_back('{refidx: own_req.refidx, row: own_req.row, beat: own_req.beat + b});
          end
        end else begin
          pending.push_back('{due: cycle + $urandom_range(3, 24), req: own_req});
        end
        outstanding++;
        if (outstanding > AFC_REQ_CREDITS) fail("more requests than credits");
      end
      if (pending.size() > 0 && pending[0].due <= cycle) begin
        pending_m head;
        head = pending.pop_front();
        rcr_own.credit <= 1'b1;
        outstanding--;
        for (int b = 0; b < head.req.nbeats && early_beats == 0; b++) begin
          beats.push_back('{refidx: head.req.refidx, row: head.req.row, beat: head.req.beat + b});
          if ($urandom_range(0, 7) == 0) begin
            beats.push_back('{refidx: head.req.refidx, row: head.req.row, beat: head.req.beat + b});
          end
        end
      end
      if (beats.size() > 0 && $urandom_range(0, 3) != 0) begin
        beat_m b;
        b = beats.pop_front();
        ret_drive.valid <= 1'b1;
        ret_drive.refidx <= 4'(b.refidx);
        ret_drive.row <= 13'(b.row);
        ret_drive.beat <= 9'(b.beat);
        ret_drive.data <= beat_data(b.refidx, b.row, b.beat);
        if (bad != 0 && corrupted == 0 && b.row % 3 == 1) begin
          ret_drive.data <= beat_data(b.refidx, b.row, b.beat) ^ 256'd1;
          corrupted = 1;
        end
      end else if ($urandom_range(0, 3) == 0) begin
        ret_drive.valid <= 1'b1;
        ret_drive.refidx <= 4'($urandom);
        ret_drive.row <= 13'($urandom);
        ret_drive.beat <= 9'($urandom_range(0, 341));
        ret_drive.data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // follow the fill side pass by pass
  pass_m        cur_pass;
  bit           cur_valid = 0;
  int           cur_half;
  bit           requested[int];
  bit           unit_has_first[int];
  pass_m        offered[$];
  bit           written[2][256];
  logic [239:0] shadow[2][256];
  int           pass_index = 0;
  int           passes_taken = 0;
  int           last_unit = -1;
  bit           reading[2];

  always @(posedge clk) begin
    if (rst_n && dut.pass_take) reading[dut.pass.half] = 1;
    if (rst_n && dut.half_release) reading[dut.half_id] = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // pass complete
      if (dut.complete) begin
        for (int row = cur_pass.req_top; row <= cur_pass.req_bottom; row++) begin
          if (!requested.exists(row)) fail($sformatf("row %0d never requested", row));
        end
        offered.push_back(cur_pass);
        cur_valid = 0;
      end

      // pass open
      if (dut.open) begin
        if (pass_index >= pass_list.size()) begin
          fail("pass opened with none planned");
        end else begin
          cur_pass = pass_list[pass_index];
          pass_index++;
          cur_valid = 1;
          cur_half = int'(dut.u_unit.open_half);
          requested.delete();
          for (int a = 0; a < 256; a++) written[cur_half][a] = 0;
          if (dut.req_beat != 9'(cur_pass.b0) || dut.req_beats != 5'(cur_pass.nb)) begin
            fail($sformatf("pass %0d layout beats %0d+%0d, expected %0d+%0d", pass_index - 1,
                           dut.req_beat, dut.req_beats, cur_pass.b0, cur_pass.nb));
          end
        end
      end

      // row requests
      if (own_req.valid) begin
        unit_m u;
        if (!cur_valid) begin
          fail("request with no pass open");
        end else begin
          u = unit_list[cur_pass.unit_index];
          if (own_req.refidx != 4'(u.refidx) || own_req.tag != 3'(u.tag)) fail("request ref or tag");
          if (own_req.beat != 9'(cur_pass.b0) || own_req.nbeats != 5'(cur_pass.nb)) fail("request beat range");
          if (int'(own_req.row) < cur_pass.req_top || int'(own_req.row) > cur_pass.req_bottom) begin
            fail($sformatf("row %0d requested outside %0d..%0d", own_req.row, cur_pass.req_top, cur_pass.req_bottom));
          end
          if (requested.exists(int'(own_req.row))) fail($sformatf("row %0d requested twice in one pass", own_req.row));
          requested[int'(own_req.row)] = 1;
          if (own_req.first != !unit_has_first.exists(cur_pass.unit_index)) fail("first flag");
          unit_has_first[cur_pass.unit_index] = 1;
        end
      end

      // fill writes
      if (dut.fill_we) begin
        unit_m u;
        int row;
        int beat;
        logic [255:0] data;
        u = unit_list[cur_pass.unit_index];
        row = cur_pass.y_top + int'(dut.fill_addr) / cur_pass.nb;
        beat = cur_pass.b0 + int'(dut.fill_addr) % cur_pass.nb;
        data = beat_data(u.refidx, row, beat);
        if (int'(dut.fill_half) != cur_half) fail("fill write to the wrong half");
        if (reading[dut.fill_half]) fail("fill write to the half being read");
        if (written[cur_half][dut.fill_addr]) fail($sformatf("word %0d written twice", dut.fill_addr));
        if (dut.fill_data0 !== data[119:0] || dut.fill_data1 !== data[247:128]) begin
          fail($sformatf("word %0d data is not row %0d beat %0d", dut.fill_addr, row, beat));
        end
        written[cur_half][dut.fill_addr] = 1;
        shadow[cur_half][dut.fill_addr] = {dut.fill_data1, dut.fill_data0};
      end

      // pass handed to the reader
      if (dut.pass_take) begin
        pass_m p;
        unit_m u;
        int half;
        p = offered.pop_front();
        u = unit_list[p.unit_index];
        half = int'(dut.pass.half);
        passes_taken++;
        if (dut.pass.b0 != 9'(p.b0) || dut.pass.nb != 5'(p.nb) || dut.pass.y_top != 13'(p.y_top)
            || dut.pass.row_first != 5'(p.row_first) || dut.pass.row_count != 6'(p.row_count)
            || dut.pass.col_first != 5'(u.col_left) || dut.pass.col_count != 3'(u.col_count)
            || dut.pass.unit_first != p.unit_first || dut.pass.unit_last != p.unit_last
            || dut.pass.x != 13'(u.x) || dut.pass.y != 13'(u.y)) begin
          fail("offered pass fields");
        end
        for (int j = p.row_first; j < p.row_first + p.row_count; j++) begin
          for (int i = u.col_left; i < u.col_left + u.col_count; i++) begin
            int ox, oy, fx, fy;
            window(u, i, j, ox, oy, fx, fy);
            for (int r = 0; r < 9; r++) begin
              for (int c = 0; c < 9; c += 8) begin
                int row;
                int beat;
                int word;
                row = clampi(oy + r, u.pic_h_m1);
                beat = clampi(ox + c, u.pic_w_m1) / 24;
                word = (row - p.y_top) * p.nb + beat - p.b0;
                if (row < p.y_top || row > p.y_bottom || beat < p.b0 || beat >= p.b0 + p.nb) begin
                  fail($sformatf("window row %0d beat %0d outside the layout", row, beat));
                end else if (!written[half][word]) begin
                  fail($sformatf("row %0d beat %0d not filled at take", row, beat));
                end
              end
            end
          end
        end
      end
    end
  end

  // lane rows from the reader
  int done_count = 0;
  int lane_rows = 0;
  int lane_unit = 0;
  logic [LANE_W-1:0] lane_expect[$];

  always @(posedge clk) begin
    lane_credit <= lane_valid;
    if (rst_n && own_dcr.done) done_count++;
    if (rst_n && lane_valid) lane_rows++;
    if (rst_n && lane_valid && lane_check != 0) begin
      logic [LANE_W-1:0] expected;
      if (lane_expect.size() == 0) begin
        fail("lane row with none expected");
      end else begin
        expected = LANE_W'(lane_expect.pop_front());
        if (lane_data !== expected) fail($sformatf("lane row %h, expected %h", lane_data, expected));
      end
    end
  end

  function automatic void expect_lanes(unit_m u);
    for (int j = 0; j < u.rows; j++) begin
      for (int i = u.col_left; i < u.col_left + u.col_count; i++) begin
        int ox, oy, fx, fy;
        window(u, i, j, ox, oy, fx, fy);
        for (int r = 0; r < 9; r++) begin
          logic [LANE_W-1:0] row_data;
          int row;
          row = clampi(oy + r, u.pic_h_m1);
          row_data = '0;
          for (int c = 0; c < 9; c++) begin
            row_data[10 * c +: 10] = 10'(pixel(u.refidx, row, clampi(ox + c, u.pic_w_m1)));
          end
          row_data[93:90] = 4'(fx);
          row_data[97:94] = 4'(fy);
          row_data[101:98] = 4'(r);
          row_data[102] = (j == u.rows - 1) && (i == u.col_left + u.col_count - 1) && (r == 8);
          row_data[103] = (j == 0) && (i == u.col_left) && (r == 0);
          lane_expect.push_back(row_data);
        end
      end
    end
  endfunction

  // dispatch and start-ready
  bit ready_seen_low = 1;
  int owned_units = 0;
  int worst_latency = 0;
  int capture_cycle = -1;
  bit first_seen = 1;

  always @(posedge clk) begin
    if (rst_n && !own_dcr.ready) ready_seen_low = 1;
    if (rst_n && dut.u_unit.take) capture_cycle = cycle;
    if (rst_n && own_req.valid && own_req.first && !first_seen) begin
      int latency;
      latency = cycle - capture_cycle;
      first_seen = 1;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 4) fail($sformatf("first request %0d cycles after capture", latency));
    end
  end

  // Drive the dispatch bus from the falling edge, because the slice gates its input
  // register on the bus valid and would otherwise race the bench at the rising edge.
  task automatic dispatch(unit_m u, bit run_bist);
    dsp_t d;
    d = to_bus(u);
    d.bist.run = run_bist;
    @(negedge clk);
    dsp_drive <= d;
    @(negedge clk);
    dsp_drive <= '0;
  endtask

  // plan an owned unit, queue its passes and lane rows, and dispatch it
  task automatic dispatch_owned(unit_m u);
    unit_list.push_back(u);
    for (int first = 0; first < u.rows; first += u.pass_rows) begin
      pass_m p;
      int count;
      count = (u.rows - first < u.pass_rows) ? u.rows - first : u.pass_rows;
      p = plan_pass(u, first, count);
      p.unit_index = unit_list.size() - 1;
      p.unit_first = (first == 0);
      p.unit_last = (first + count == u.rows);
      pass_list.push_back(p);
    end
    expect_lanes(u);
    owned_units++;
    ready_seen_low = 0;
    first_seen = 0;
    dispatch(u, 1'b0);
    @(negedge clk);
    if (own_dcr.ready) fail("ready still high after capture");
  endtask

  // wait until every owned unit has sent its last lane row
  task automatic wait_idle();
    for (int t = 0; t < 50000 && done_count < owned_units; t++) @(posedge clk);
    if (done_count != owned_units) fail("slice never went idle");
  endtask

  // wait for start-ready, seen low since the last capture
  task automatic wait_ready();
    int wait_cycles;
    wait_cycles = 0;
    while (!(own_dcr.ready && ready_seen_low)) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail("ready never rose");
        break;
      end
    end
  endtask

  // hold BIST run for some cycles, with an owned unit dispatched early in the run that must be ignored
  task automatic bist_run(int cycles, unit_m u);
    dsp_t d;
    @(negedge clk);
    dsp_drive <= '0;
    dsp_drive.bist.run <= 1'b1;
    @(negedge clk);
    d = to_bus(u);
    d.bist.run = 1'b1;
    dsp_drive <= d;
    @(negedge clk);
    dsp_drive.valid <= 1'b0;
    repeat (cycles - 2) @(negedge clk);
    if (!own_dcr.ready || dut.u_unit.busy_q) fail("unit taken during a BIST run");
    dsp_drive <= '0;
  endtask

  // unit with a zero gradient whose vector moves every window the given pels
  function automatic unit_m shifted_unit(int x, int y, int lw, int lh, int pic_w_m1, int pic_h_m1,
                                         int tag, int shift_x, int shift_y);
    unit_m u;
    u.x = x;
    u.y = y;
    u.lw = lw;
    u.lh = lh;
    u.refidx = tag % 16;
    u.tag = tag & 7;
    u.rows = (1 << lh) / 4;
    u.pic_w_m1 = pic_w_m1;
    u.pic_h_m1 = pic_h_m1;
    u.base_x = longint'(shift_x) * 16 * 128;
    u.base_y = longint'(shift_y) * 16 * 128;
    u.col_x = 0;
    u.col_y = 0;
    u.row_x = 0;
    u.row_y = 0;
    if (!own_columns(u) || !plan_unit(u)) $fatal(1, "directed unit not owned or does not fit");
    return u;
  endfunction

  // BIST next to lane traffic, with windows collapsed at the picture edges
  task automatic directed_bist();
    unit_m left;
    unit_m right;
    unit_m top;
    int stripe_x;
    int sent;
    stripe_x = 16 * slice;
    left = shifted_unit(stripe_x, 64, 4, 4, 8191, 1079, 1, -4000, 0);
    right = shifted_unit(8064 + stripe_x, 96, 4, 4, 8191, 1079, 2, 4000, 0);
    top = shifted_unit(1920 + stripe_x, 8, 4, 3, 8191, 1079, 3, 3, -200);
    $display("directed: left edge unit, BIST at the first idle cycle, right edge unit after run falls");
    dispatch_owned(left);

    // Start BIST for one cycle while the unit streams, which is not allowed, to show that
    // the lane check sees the read that BIST takes
    if (bist_busy != 0) begin
      sent = lane_rows;
      while (lane_rows < sent + 20) @(posedge clk);
      @(negedge clk);
      dsp_drive.bist.run <= 1'b1;
      @(negedge clk);
      dsp_drive.bist.run <= 1'b0;
    end

    // Start BIST in the cycle after the done pulse, the earliest legal moment, and dispatch
    // in the cycle after run falls
    wait_idle();
    bist_run(40, right);
    dispatch_owned(right);
    wait_ready();
    dispatch_owned(top);
    wait_idle();
    $display("directed: %0d lane rows, %0d units done", lane_rows, done_count);
  endtask

  initial begin
    void'($value$plusargs("slice=%d", slice));
    void'($value$plusargs("units=%d", units));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%d", bad));
    void'($value$plusargs("early_beats=%d", early_beats));
    void'($value$plusargs("lane_check=%d", lane_check));
    void'($value$plusargs("directed=%d", directed));
    void'($value$plusargs("bist_busy=%d", bist_busy));
    void'($urandom(seed));
    $display("slice fill test: slice %0d, %0d units, seed %0d%s", slice, units, seed, bad != 0 ? ", corrupted beat" : "");
    dsp_drive = '0;
    ret_drive = '0;
    rcr_own = '0;
    lane_credit = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    if (directed != 0) directed_bist();

    for (int n = 0; n < units; n++) begin
      unit_m u;
      bit want_owned;
      want_owned = ($urandom_range(0, 4) != 0);
      u = random_unit(n, want_owned);

      wait_ready();

      // a dispatch during a BIST run must be ignored
      if (want_owned && $urandom_range(0, 9) == 0) begin
        // Drain first, because BIST may start only with no unit outstanding and its
        // select takes the SRAMs from the reader at once
        wait_idle();
        dispatch(u, 1'b1);
        repeat (6) @(posedge clk);
        if (!own_dcr.ready || dut.u_unit.busy_q) fail("unit taken during a BIST run");
      end

      if (want_owned) begin
        dispatch_owned(u);
        if ((n + 1) % 10 == 0) $display("  %0d units dispatched, %0d passes planned", n + 1, pass_list.size());
      end else begin
        dispatch(u, 1'b0);
        repeat (6) @(posedge clk);
        if (!own_dcr.ready || dut.u_unit.busy_q) fail("unit taken by a slice that owns none of it");
      end
    end

    // drain
    for (int t = 0; t < 50000 && done_count < owned_units; t++) @(posedge clk);
    repeat (20) @(posedge clk);
    if (done_count != owned_units) fail($sformatf("%0d done pulses for %0d units", done_count, owned_units));
    if (pass_index != pass_list.size()) fail($sformatf("%0d of %0d passes opened", pass_index, pass_list.size()));
    if (passes_taken != pass_list.size()) fail($sformatf("%0d of %0d passes taken", passes_taken, pass_list.size()));
    if (lane_check != 0 && lane_expect.size() != 0) fail($sformatf("%0d lane rows missing", lane_expect.size()));
    $display("units %0d owned %0d, passes %0d, lane rows %0d, worst first-request latency %0d cycles",
             units, owned_units, pass_list.size(), lane_rows, worst_latency);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL with %0d errors", errors);
      $fatal(1, "slice fill test failed");
    end
  end

endmodule

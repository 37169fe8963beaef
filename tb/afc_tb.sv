// Becard-AFC top-level testbench

`timescale 1ns/1ps

module afc_tb;
  import afc_model_pkg::*;

  localparam int LATENCY_LIMIT = 20;
  localparam int RESET_CYCLES = 16;
  localparam int TRST_CYCLES = 4;
  localparam int LANE_RESET_DEPTH = 6;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BIST_READ = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h0AFC_0001;

  // clocks and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;
  string test_name = "workload";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design ports
  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [127:0]  cmd_data = '0;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic [4:0]    m_axi_arid;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic [4:0]    m_axi_rid;
  logic [103:0]  lane_data [SLICES];
  logic          lane_valid [SLICES];
  logic          lane_credit [SLICES];
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          trst_n;
  logic [35:0]   scan_out;

  afc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_credit  (lane_credit[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_credit  (lane_credit[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_credit  (lane_credit[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_credit  (lane_credit[3]),
    .lane4_data    (lane_data[4]),
    .lane4_valid   (lane_valid[4]),
    .lane4_credit  (lane_credit[4]),
    .lane5_data    (lane_data[5]),
    .lane5_valid   (lane_valid[5]),
    .lane5_credit  (lane_credit[5]),
    .lane6_data    (lane_data[6]),
    .lane6_valid   (lane_valid[6]),
    .lane6_credit  (lane_credit[6]),
    .lane7_data    (lane_data[7]),
    .lane7_valid   (lane_valid[7]),
    .lane7_credit  (lane_credit[7]),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  afc_tb_axi u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rid     (m_axi_rid)
  );

  // lane receivers
  int lane_stall_percent [SLICES];
  int lane_long_stall_cycles [SLICES];
  int lane_long_stall_per_mille [SLICES];
  int lane_errors [SLICES];

  for (genvar l = 0; l < SLICES; l++) begin : g_lane
    afc_tb_lane #(.LANE(l)) u_lane (
      .clk                  (clk),
      .rst_n                (rst_n),
      .lane_valid           (lane_valid[l]),
      .lane_credit          (lane_credit[l]),
      .stall_percent        (lane_stall_percent[l]),
      .long_stall_cycles    (lane_long_stall_cycles[l]),
      .long_stall_per_mille (lane_long_stall_per_mille[l]),
      .errors               (lane_errors[l])
    );
  end

  afc_tb_tap u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // error reporting
  int errors = 0;
  int row_errors = 0;

  int printed = 0;

  function automatic void fail(string text);
    errors++;
    printed++;
    if (printed <= 60) $display("[%0t] cycle %0d MISS: %s", $time, cycle, text);
  endfunction

  // scoreboard state
  config_t model_config;
  expected_row_t expected [SLICES][$];
  int units_accepted = 0;
  int commands_accepted = 0;
  bit six_pending = 1'b0;
  logic [127:0] six_first;
  longint last_accept_cycle = 0;

  // rate measurement
  int measure_from_unit = 0;
  longint lane_start [SLICES];
  longint lane_end [SLICES];
  longint lane_rows_measured [SLICES];
  longint lane_rows_total [SLICES];
  longint lane_gap_at_start [SLICES];
  longint phase_rows = 0;
  longint window_cycles = 0;
  longint window_axi_empty = 0;
  int fit_owner[logic [39:0]];
  longint fit_fetched[int];
  longint fit_stray_beats = 0;
  longint phase_first_row = -1;
  longint phase_last_row = 0;

  // latency measurement
  class unit_tracker;
    int number;
    longint accept_cycle;
    bit overdue;
    bit area[logic [39:0]];
  endclass

  unit_tracker trackers[$];
  int latency_max = -1;
  int last_latency = -1;
  int latency_units = 0;
  int latency_over = 0;
  bit arready_stalled_in_run = 1'b0;

  // Beats of the units accepted since the last reset or configuration packet.
  // Every AR must lie inside them.
  bit live_area[logic [39:0]];
  int stray_ars = 0;

  // command driver
  logic [127:0] cmd_queue[$];
  bit cmd_hold = 1'b0;

  // reset observation
  int cycles_in_reset = 0;
  int cycles_since_release = 1000;
  bit bist_on = 1'b0;

  initial begin
    model_config = config_reset();
    for (int l = 0; l < SLICES; l++) begin
      lane_stall_percent[l] = 0;
      lane_long_stall_cycles[l] = 0;
      lane_long_stall_per_mille[l] = 0;
      lane_start[l] = -1;
      lane_end[l] = 0;
      lane_rows_measured[l] = 0;
      lane_rows_total[l] = 0;
    end
  end

  function automatic void accept_unit(unit_t u);
    expected_row_t rows[$];
    bit first_row[logic [39:0]];
    bit area[logic [39:0]];
    bit all_in_flight;
    unit_tracker t;
    units_accepted++;
    for (int s = 0; s < SLICES; s++) begin
      rows.delete();
      unit_lane_rows(model_config, u, s, units_accepted, rows);
      foreach (rows[n]) expected[s].push_back(rows[n]);
    end

    // every beat that the unit's slices may request
    unit_request_area(model_config, u, area);
    foreach (area[a]) live_area[a] = 1'b1;

    // A unit whose first-row beats are all in flight already counts zero.
    unit_needed_beats(model_config, u, 1'b1, first_row);
    all_in_flight = 1'b1;
    foreach (first_row[a]) if (!u_axi.inflight.exists(a)) all_in_flight = 1'b0;
    if (all_in_flight) begin
      note_latency(units_accepted, 0);
    end else begin
      t = new();
      t.number = units_accepted;
      t.accept_cycle = cycle;
      t.overdue = 1'b0;
      t.area = area;
      trackers.push_back(t);
    end
  endfunction

  function automatic void note_latency(int number, int cycles, bit reported = 1'b0);
    latency_units++;
    last_latency = cycles;
    if (cycles > latency_max) latency_max = cycles;
    if (cycles > LATENCY_LIMIT && !arready_stalled_in_run && !reported) begin
      latency_over++;
      fail($sformatf("unit %0d: %0d cycles from acceptance to its first AR, limit %0d",
                     number, cycles, LATENCY_LIMIT));
    end
  endfunction

  function automatic void accept_beat(logic [127:0] beat);
    commands_accepted++;
    last_accept_cycle = cycle;
    if (six_pending) begin
      six_pending = 1'b0;
      accept_unit(unit_decode(six_first, beat));
    end else begin
      case (beat[127:126])
        KIND_FOUR: accept_unit(unit_decode(beat, '0));
        KIND_SIX: begin
          six_pending = 1'b1;
          six_first = beat;
        end
        KIND_CONFIG: begin
          model_config = config_write(model_config, beat);
          live_area.delete();
        end
        default: ;
      endcase
    end
  endfunction

  // Only the first wrong row of each unit on each lane is printed.
  int wrong_rows[int];

  function automatic void check_row(int lane, logic [103:0] data);
    expected_row_t e;
    int key;
    lane_rows_total[lane]++;
    if (expected[lane].size() == 0) begin
      row_errors++;
      fail($sformatf("lane %0d: row with no expected row: %s", lane, row_text(data)));
      return;
    end
    e = expected[lane].pop_front();
    if (data !== e.data) begin
      row_errors++;
      key = (int'(e.unit) << 3) | lane;
      if (!wrong_rows.exists(key)) begin
        wrong_rows[key] = 0;
        fail($sformatf("lane %0d unit %0d subblock (%0d,%0d) row %0d:\n    expected %s\n    got      %s",
                       lane, e.unit, e.i, e.j, e.data[101:98], row_text(e.data), row_text(data)));
      end else begin
        errors++;
      end
      wrong_rows[key]++;
    end

    // per-lane window after unit measure_from_unit - 1
    if (measure_from_unit > 0) begin
      if (int'(e.unit) == measure_from_unit - 1 && e.data[102]) lane_start[lane] = cycle;
      if (int'(e.unit) >= measure_from_unit) begin
        if (e.data[103] && lane_start[lane] >= 0) begin
          lane_gap_at_start[lane] += cycle - ((lane_end[lane] > 0) ? lane_end[lane] : lane_start[lane]) - 1;
        end
        lane_rows_measured[lane]++;
        lane_end[lane] = cycle;
      end
    end
    phase_rows++;
    if (phase_first_row < 0) phase_first_row = cycle;
    phase_last_row = cycle;
  endfunction

  // Each reset check is printed once per reset and counted every cycle.
  bit [3:0] reset_reported = '0;

  function automatic void reset_fault(int check, string text);
    if (reset_reported[check]) begin
      errors++;
    end else begin
      reset_reported[check] = 1'b1;
      fail(text);
    end
  endfunction

  // command driver, acceptance and lane checks
  always @(posedge clk) begin
    logic [39:0] address;
    if (!rst_n) begin
      cycles_in_reset++;
      cycles_since_release = 0;
      if (cmd_ready) reset_fault(0, "cmd_ready high while rst_n is low");
      if (m_axi_rready) reset_fault(1, "m_axi_rready high while rst_n is low");
      if (cycles_in_reset > 1 && m_axi_arvalid) reset_fault(2, "m_axi_arvalid high in reset after its first cycle");
      for (int l = 0; l < SLICES; l++) begin
        if (cycles_in_reset >= LANE_RESET_DEPTH && lane_valid[l]) begin
          reset_fault(3, $sformatf("lane %0d valid %0d cycles into reset", l, cycles_in_reset));
        end
        expected[l].delete();
      end
      six_pending = 1'b0;
      model_config = config_reset();
      trackers.delete();
      live_area.delete();
    end else begin
      cycles_in_reset = 0;
      reset_reported = '0;
      cycles_since_release++;
      if (cycles_since_release <= 2 && cmd_ready) begin
        fail($sformatf("cmd_ready high %0d cycles after rst_n rose, inside the synchronizer", cycles_since_release));
      end
      if (bist_on && cmd_ready) fail("cmd_ready high while BIST runs");

      // AR against units waiting for their first request
      if (m_axi_arvalid && m_axi_arready) begin
        for (int n = trackers.size() - 1; n >= 0; n--) begin
          for (int b = 0; b <= int'(m_axi_arlen); b++) begin
            address = m_axi_araddr + 40'(32 * b);
            if (trackers[n].area.exists(address)) begin
              note_latency(trackers[n].number, int'(cycle - trackers[n].accept_cycle), trackers[n].overdue);
              trackers.delete(n);
              break;
            end
          end
        end
      end

      // AR beats outside every live unit
      if (m_axi_arvalid && m_axi_arready) begin
        for (int b = 0; b <= int'(m_axi_arlen); b++) begin
          address = m_axi_araddr + 40'(32 * b);
          if (!live_area.exists(address)) begin
            stray_ars++;
            if (stray_ars <= 4) begin
              fail($sformatf("AR at %h (ID %0d, %0d beats): beat %0d lies outside every unit accepted since the last reset or configuration",
                             m_axi_araddr, m_axi_arid, int'(m_axi_arlen) + 1, b));
            end else begin
              errors++;
            end
            break;
          end
        end
      end

      // beats of each fit_rate unit
      if (m_axi_arvalid && m_axi_arready && fit_owner.size() > 0) begin
        for (int b = 0; b <= int'(m_axi_arlen); b++) begin
          address = m_axi_araddr + 40'(32 * b);
          if (fit_owner.exists(address)) fit_fetched[fit_owner[address]]++;
          else fit_stray_beats++;
        end
      end

      // Count the window from the first lane past the warm-up units to the last row.
      if (measure_from_unit > 0 && rows_left() > 0 && measure_window_open()) begin
        window_cycles++;
        if (u_axi.idle()) window_axi_empty++;
      end

      // units still without an AR after the limit
      foreach (trackers[n]) begin
        if (!trackers[n].overdue && cycle - trackers[n].accept_cycle > LATENCY_LIMIT && !arready_stalled_in_run) begin
          trackers[n].overdue = 1'b1;
          latency_over++;
          fail($sformatf("unit %0d: no AR for its beats within %0d cycles of acceptance", trackers[n].number,
                         LATENCY_LIMIT));
        end
      end

      // command acceptance
      if (cmd_valid && cmd_ready) begin
        accept_beat(cmd_data);
        void'(cmd_queue.pop_front());
      end

      // lane rows
      for (int l = 0; l < SLICES; l++) begin
        if (lane_valid[l]) check_row(l, lane_data[l]);
      end
    end

    // next command beat
    if (cmd_valid && !(cmd_ready && rst_n)) begin
      cmd_valid <= 1'b1;
    end else if (cmd_queue.size() > 0 && !cmd_hold) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // Check the asynchronous part of reset right after rst_n falls.
  always @(negedge rst_n) begin
    #(period_ns * 0.1);
    if (cmd_ready) fail("cmd_ready still high just after rst_n fell");
    if (m_axi_rready) fail("m_axi_rready still high just after rst_n fell");
  end

  // progress
  always @(posedge clk) begin
    if (cycle % 10000 == 0 && cycle > 0) begin
      $display("[%0t] cycle %0d: %0d units accepted, %0d rows left, %0d beats fetched, %0d misses",
               $time, cycle, units_accepted, rows_left(), u_axi.beats_requested, total_errors());
    end
  end

  // Quiet memories once drained. With every row delivered and no burst open, no
  // pass is left to fill or read, so the SRAM model flags any enable. An
  // accepted unit adds its rows at once, some ten cycles before it can reach
  // a slice, and configuration packets touch no memory. The BIST runs leave
  // the check off, because a march starts at an Update-DR before bist_on is
  // set and a core reset can leave it going.
  localparam int QUIET_AFTER = 2;

  int drained_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && test_name != "bist" && test_name != "bist_reset" && rows_left() == 0 && u_axi.idle()) begin
      if (drained_cycles < QUIET_AFTER) drained_cycles <= drained_cycles + 1;
    end else begin
      drained_cycles <= 0;
    end
    fakeram_256x128_expect::quiet <= rst_n && drained_cycles == QUIET_AFTER && rows_left() == 0;
    fakeram_256x128_expect::march <= bist_on;
  end

  function automatic int rows_left();
    int n;
    n = 0;
    for (int l = 0; l < SLICES; l++) n += expected[l].size();
    return n;
  endfunction

  function automatic int total_errors();
    int n;
    n = errors + u_axi.errors + u_tap.errors;
    for (int l = 0; l < SLICES; l++) n += lane_errors[l];
    return n;
  endfunction

  // stimulus helpers
  function automatic unit_t make_unit(bit six, int x, int y, int lw, int lh, int refidx, bit bi,
                                      int mv0x, int mv0y, int mv1x, int mv1y,
                                      int mv2x = 0, int mv2y = 0);
    unit_t u;
    u.six = six;
    u.x = 13'(x);
    u.y = 13'(y);
    u.lw = 3'(lw);
    u.lh = 3'(lh);
    u.refidx = 4'(refidx);
    u.bi = bi;
    u.mv0x = 18'(mv0x);
    u.mv0y = 18'(mv0y);
    u.mv1x = 18'(mv1x);
    u.mv1y = 18'(mv1y);
    u.mv2x = 18'(mv2x);
    u.mv2y = 18'(mv2y);
    return u;
  endfunction

  // picture size that the queued commands will meet
  int stimulus_width = 8192;
  int stimulus_height = 8192;

  // A legal unit lies inside the picture and inside one 128-pel coding-tree-unit column.
  function automatic string unit_fault(unit_t u);
    int width, height;
    width = 1 << u.lw;
    height = 1 << u.lh;
    if (u.lw < 3 || u.lh < 3) return "smaller than 8";
    if (u.x % 4 != 0 || u.y % 4 != 0) return "position not a multiple of 4";
    if (int'(u.x) % 128 + width > 128) return "crosses a 128-pel column";
    if (int'(u.x) + width > (stimulus_width + 3) / 4 * 4) return "right of the picture";
    if (int'(u.y) + height > stimulus_height) return "below the picture";
    return "";
  endfunction

  // Move x left until a unit of width 1 << lw ends inside its 128-pel column.
  function automatic int inside_column(int x, int lw);
    int over;
    over = x % 128 + (1 << lw) - 128;
    return (over > 0) ? x - over : x;
  endfunction

  task automatic send_unit(unit_t u);
    string fault;
    fault = unit_fault(u);
    if (fault != "") begin
      fail($sformatf("stimulus: %s is illegal (%s), not sent", unit_text(u), fault));
      return;
    end
    cmd_queue.push_back(unit_encode_first(u));
    if (u.six) cmd_queue.push_back(unit_encode_second(u));
  endtask

  task automatic send_config(int select, longint data);
    if (select == 17) begin
      stimulus_width = int'(data[12:0]) + 1;
      stimulus_height = int'(data[28:16]) + 1;
    end
    cmd_queue.push_back(config_encode(select, data));
  endtask

  // Stop if the model does not place a unit on the intended side of the fallback.
  task automatic expect_fallback(unit_t u, bit want);
    field_t f;
    f = unit_field(u);
    if (f.fallback != want) begin
      fail($sformatf("stimulus: %s expected fallback %0d, model says %0d", unit_text(u), want, f.fallback));
    end
  endtask

  function automatic longint reference_base(int refidx);
    return (longint'(refidx + 1) << 32) | longint'(refidx * 1120);
  endfunction

  task automatic setup_picture(int width, int height, int stride);
    send_config(17, (longint'(height - 1) << 16) | longint'(width - 1));
    send_config(16, stride);
    for (int r = 0; r < 16; r++) send_config(r, reference_base(r));
  endtask

  task automatic wait_drained(int limit, string label);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (cmd_queue.size() == 0 && !cmd_valid && !six_pending && rows_left() == 0 && u_axi.idle()) begin
        repeat (4) @(posedge clk);
        if (rows_left() == 0) begin
          $display("[%0t] cycle %0d: %s drained after %0d cycles", $time, cycle, label, cycle - start);
          settle_trackers();
          return;
        end
      end
    end
    fail($sformatf("%s: not drained after %0d cycles (%0d commands queued, %0d AXI bursts open)",
                   label, limit, cmd_queue.size(), u_axi.bursts.size()));
    for (int l = 0; l < SLICES; l++) begin
      if (expected[l].size() > 0) begin
        $display("    lane %0d: %0d rows missing, next unit %0d subblock (%0d,%0d) row %0d",
                 l, expected[l].size(), expected[l][0].unit, expected[l][0].i, expected[l][0].j,
                 expected[l][0].data[101:98]);
      end
    end
    settle_trackers();
  endtask

  // A unit whose beats were not in flight at acceptance needs an AR of its own.
  task automatic settle_trackers();
    foreach (trackers[n]) begin
      if (!trackers[n].overdue && !arready_stalled_in_run) begin
        fail($sformatf("unit %0d: no AR ever carried a beat it needs", trackers[n].number));
      end
      note_latency(trackers[n].number, int'(cycle - trackers[n].accept_cycle), 1'b1);
    end
    trackers.delete();
  endtask

  // Assert between clock edges, because the reset is asynchronous.
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic start_core_reset(int cycles);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task automatic print_latency();
    if (arready_stalled_in_run) begin
      $display("cmd_to_ar not printed: this run stalls m_axi_arready");
    end else if (latency_units == 0) begin
      $display("cmd_to_ar not printed: no unit was accepted");
    end else begin
      $display("FIGURE cmd_to_ar_cycles %0d", latency_max);
      $display("cmd_to_ar over %0d units, %0d over the limit of %0d", latency_units, latency_over, LATENCY_LIMIT);
    end
  endtask

  function automatic bit measure_window_open();
    for (int l = 0; l < SLICES; l++) if (lane_start[l] >= 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic start_measure(int first_unit);
    measure_from_unit = first_unit;
    window_cycles = 0;
    window_axi_empty = 0;
    for (int l = 0; l < SLICES; l++) begin
      lane_start[l] = -1;
      lane_end[l] = 0;
      lane_rows_measured[l] = 0;
      lane_gap_at_start[l] = 0;
    end
  endtask

  // Sum of the per-lane rates after unit measure_from_unit - 1, in subblocks per 1000 cycles.
  function automatic real measured_rate();
    real rate;
    rate = 0.0;
    for (int l = 0; l < SLICES; l++) begin
      if (lane_start[l] >= 0 && lane_end[l] > lane_start[l]) begin
        rate += real'(lane_rows_measured[l]) / 9.0 * 1000.0 / real'(lane_end[l] - lane_start[l]);
      end
    end
    return rate;
  endfunction

  task automatic start_phase();
    phase_rows = 0;
    phase_first_row = -1;
    phase_last_row = 0;
  endtask

  function automatic real phase_rate();
    if (phase_first_row < 0 || phase_last_row <= phase_first_row) return 0.0;
    return real'(phase_rows) / 9.0 * 1000.0 / real'(phase_last_row - phase_first_row + 1);
  endfunction

  // random small vector in 1/16 pel
  function automatic int small_vector(int range);
    return int'($urandom_range(2 * range)) - range;
  endfunction

  // TAP access
  bit ack_high = 1'b0;
  logic bist_broken = 1'b0;

  task automatic tap_read_idcode(logic [3:0] ir);
    logic [287:0] captured;
    if (ir != 4'b0000) u_tap.shift_ir(ir);
    u_tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE read %h, want %h", captured[31:0], IDCODE));
    end else begin
      $display("[%0t] IDCODE %h", $time, captured[31:0]);
    end
  endtask

  // Walk the pause states and the scans that shift nothing, and read BYPASS.
  task automatic tap_paths();
    logic [287:0] captured;
    u_tap.shift_ir(IR_BIST_CTRL, 1'b1);
    u_tap.capture_update_dr();
    u_tap.capture_update_ir();
    u_tap.shift_dr(32, '0, captured, 1'b0, 1'b1);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %h through Pause-DR, want %h", captured[31:0], IDCODE));
    u_tap.shift_ir(4'b1111);
    u_tap.shift_dr(3, 288'b011, captured);
    if (captured[2:0] !== 3'b110) fail($sformatf("BYPASS shifted out %b for 011, want 110", captured[2:0]));
    u_tap.shift_ir(4'b0110);
    u_tap.shift_dr(2, 288'b01, captured);
    if (captured[1:0] !== 2'b10) fail($sformatf("unused instruction 0110 shifted out %b for 01, want 10", captured[1:0]));
  endtask

  // Each scan of BIST_CTRL captures the value of the scan before, or zero after trst_n.
  logic [17:0] control_value = '0;

  function automatic void check_control(logic [17:0] captured);
    if (captured !== control_value) begin
      fail($sformatf("BIST_CTRL reads %h, want %h from its last update", captured, control_value));
    end
  endfunction

  task automatic bist_control(bit run, bit force_en, int slice, int macro, int element, int address);
    logic [287:0] value;
    logic [287:0] captured;
    value = '0;
    value[0] = run;
    value[1] = force_en;
    value[4:2] = 3'(slice);
    value[6:5] = 2'(macro);
    value[9:7] = 3'(element);
    value[17:10] = 8'(address);

    // Stop the cmd_ready check at the Update-DR that clears run, since the
    // core may raise cmd_ready once run has passed its synchronizer.
    if (!run && bist_on) begin
      fork
        begin
          @(posedge u_tap.dr_update);
          bist_on = 1'b0;
        end
      join_none
    end
    u_tap.shift_ir(IR_BIST_CTRL);
    u_tap.shift_dr(18, value, captured, !run && bist_on);
    check_control(captured[17:0]);
    control_value = value[17:0];
  endtask

  task automatic bist_control_readback();
    logic [287:0] captured;
    u_tap.shift_ir(IR_BIST_CTRL);
    u_tap.shift_dr(18, 288'(control_value), captured);
    check_control(captured[17:0]);
  endtask

  task automatic bist_status(output logic [3:0] status);
    logic [287:0] captured;
    u_tap.shift_ir(IR_BIST_STATUS);
    u_tap.shift_dr(4, '0, captured);
    status = captured[3:0];
  endtask

  // Lower the acknowledge with a scan that captures no record.
  task automatic bist_release_ack(bit mark = 1'b0);
    logic [287:0] captured;
    if (!ack_high) return;
    u_tap.shift_ir(IR_BIST_READ);
    u_tap.shift_dr(1, '0, captured, mark);
    if (captured[0]) fail("BIST_READ captured a record while the acknowledge was high");
    ack_high = 1'b0;
  endtask

  // Wait for a pending record, then read it whole (or only its first bits).
  task automatic bist_read(input int bits, input int timeout_ns, output logic [273:0] record,
                           output bit valid, input bit mark = 1'b0);
    logic [287:0] captured;
    logic [3:0] status;
    realtime start;
    valid = 1'b0;
    record = '0;
    bist_release_ack();
    start = $realtime;
    status = '0;
    while (!status[3] && $realtime - start < timeout_ns) begin
      bist_status(status);
    end
    if (!status[3]) return;
    u_tap.shift_ir(IR_BIST_READ);
    u_tap.shift_dr(bits, '0, captured, mark);
    valid = captured[0];
    record = captured[274:1];
    if (bits < 275) record = record & ((274'd1 << (bits - 1)) - 1);
    if (valid) ack_high = 1'b1;
  endtask

  function automatic string record_text(logic [273:0] r);
    return $sformatf("kind %0d slice %0d macro %0d element %0d address %0d read %h expected %h",
                     r[1:0], r[4:2], r[6:5], r[9:7], r[17:10], r[145:18], r[273:146]);
  endfunction

  // Expected data read and written by each march element: M0 w0, M1 r0, M2 r1, M3 r0, M4 r1, M5 r0.
  function automatic logic [273:0] fail_record(int slice, int macro, int element, int address);
    logic [273:0] r;
    logic [127:0] good;
    good = (element == 2 || element == 4) ? '1 : '0;
    r = '0;
    r[1:0] = 2'b01;
    r[4:2] = 3'(slice);
    r[6:5] = 2'(macro);
    r[9:7] = 3'(element);
    r[17:10] = 8'(address);
    r[145:18] = good;
    r[273:146] = ~good;
    return r;
  endfunction

  function automatic logic [273:0] done_record(int slice, int fail_slice, int fail_macro);
    logic [273:0] r;
    r = '0;
    r[1:0] = 2'b10;
    r[4:2] = 3'(slice);
    if (slice == fail_slice) r[18 + 8 * fail_macro +: 8] = 8'd1;
    return r;
  endfunction

  // tests
  task automatic test_workload();
    unit_t u;
    longint start;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 8;
    u_axi.latency_max = 8;
    wait_drained(2000, "configuration");
    $display("[%0t] workload: 128x128 units at the widest spread inside the fallback threshold", $time);
    start = cycle;
    u = make_unit(1, 1024, 512, 7, 7, 0, 0, 40, -24, 40 + 2047, -24 + 1023, 40 + 1023, -24 + 2047);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(1, 2560, 1024, 7, 7, 1, 0, -77, 13, -77 + 2047, 13 - 1023, -77 - 1023, 13 + 2047);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(0, 3840, 2048, 7, 7, 2, 0, 16, 8, 16, 8 + 2047);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(1, 5120, 3072, 7, 7, 3, 0, 5, 90, 5 + 2047, 90 + 1023, 5 + 1023, 90 + 2047);
    expect_fallback(u, 0);
    send_unit(u);
    wait_drained(120000, "workload");
    $display("FIGURE cycles %0d", cycle - start);
    $display("workload: %0d beats fetched, %0d ARs, %0d bursts outstanding at most",
             u_axi.beats_requested, u_axi.ar_count, u_axi.max_outstanding);
  endtask

  // Units sit on the 384-pel grid (beat column 16k), so the integer part of the
  // vector alone sets the alignment of the windows to the beats.
  task automatic test_fit_rate();
    localparam int WARM_UNITS = 2;
    localparam int FIT_UNITS = WARM_UNITS + PIXELS_PER_BEAT;
    unit_t u;
    window_t w;
    int shift;
    int x;
    int alignment[FIT_UNITS];
    int needed_beats[FIT_UNITS];
    bit needed[logic [39:0]];
    bit area[logic [39:0]];
    longint fetched_sum, needed_sum;
    string idle_text, start_text;
    string note_warm = ", not measured";
    string note_none = "";
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 24;
    u_axi.latency_max = 24;
    wait_drained(2000, "configuration");
    fit_owner.delete();
    start_measure(units_accepted + WARM_UNITS + 1);
    $display("[%0t] fit_rate: %0d 128x128 units with small spread, translations 0..23 pels after %0d more, AXI latency 24",
             $time, PIXELS_PER_BEAT, WARM_UNITS);

    // Map every beat a unit may request to the unit, so ARs can be charged to it.
    for (int n = 0; n < FIT_UNITS; n++) begin
      shift = (n < WARM_UNITS) ? 5 + 11 * n : n - WARM_UNITS;
      x = 384 * (1 + n % 17);
      u = make_unit(0, x, 256 + 128 * (n % 5), 7, 7, n % 16, 0, 16 * shift + (5 * n) % 16, -13 + 2 * (n % 7),
                    16 * shift + (5 * n) % 16 + 6, -10 + 2 * (n % 7));
      expect_fallback(u, 0);
      w = subblock_window(u, unit_field(u), 0, 0);
      alignment[n] = w.ox % PIXELS_PER_BEAT;
      needed.delete();
      unit_needed_beats(model_config, u, 1'b0, needed);
      needed_beats[n] = needed.size();
      area.delete();
      unit_request_area(model_config, u, area);
      foreach (area[a]) fit_owner[a] = n;
      fit_fetched[n] = 0;
      send_unit(u);
    end
    wait_drained(60000, "fit_rate");

    // beats fetched against the union of the windows
    fetched_sum = 0;
    needed_sum = 0;
    for (int n = 0; n < FIT_UNITS; n++) begin
      $display("fit_rate unit %0d: window alignment %0d, %0d beats fetched, %0d needed by the windows%s",
               n, alignment[n], fit_fetched[n], needed_beats[n], (n < WARM_UNITS) ? note_warm : note_none);
      if (n >= WARM_UNITS) begin
        fetched_sum += fit_fetched[n];
        needed_sum += needed_beats[n];
      end
    end
    if (fit_stray_beats > 0) $display("fit_rate: %0d beats fetched outside every unit's area", fit_stray_beats);

    // lane idle cycles and AXI without a burst, inside the measured window
    idle_text = "";
    start_text = "";
    for (int l = 0; l < SLICES; l++) begin
      if (l > 0) begin
        idle_text = {idle_text, "/"};
        start_text = {start_text, "/"};
      end
      idle_text = {idle_text, $sformatf("%0d", lane_end[l] - lane_start[l] - lane_rows_measured[l])};
      start_text = {start_text, $sformatf("%0d", lane_gap_at_start[l])};
    end
    $display("FIGURE fit_subblocks_per_kcycle %0.1f", measured_rate());
    $display("FIGURE fit_beats_per_unit %0.1f", real'(fetched_sum) / real'(PIXELS_PER_BEAT));
    $display("FIGURE fit_needed_beats_per_unit %0.1f", real'(needed_sum) / real'(PIXELS_PER_BEAT));
    $display("fit_rate: lane idle cycles %s", idle_text);
    $display("FIGURE fit_axi_empty_cycles %0d", window_axi_empty);
    $display("fit_rate: measured over %0d cycles, lane idle cycles listed for slices 0 to 7, AXI empty means no burst outstanding",
             window_cycles);
    $display("fit_rate: lane idle cycles just before the first row of a unit %s, the rest inside units", start_text);
  endtask

  task automatic test_latency();
    unit_t u;
    int idle_max;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    wait_drained(2000, "configuration");

    // one unit at a time in an idle block
    $display("[%0t] latency: single units in every stripe", $time);
    for (int s = 0; s < SLICES; s++) begin
      u = make_unit(0, 1024 + 128 * s + 16 * s, 512 + 32 * s, 4, 4, s, 0, small_vector(40), small_vector(40),
                    small_vector(40), small_vector(40));
      send_unit(u);
      wait_drained(3000, $sformatf("stripe %0d", s));
    end
    for (int lw = 5; lw <= 7; lw++) begin
      u = make_unit(0, inside_column(2048 + 52, lw), 1024, lw, 4, 1, 0, 33, -17, 35, -19);
      send_unit(u);
      wait_drained(6000, $sformatf("width %0d", 1 << lw));
    end
    idle_max = latency_max;
    $display("FIGURE cmd_to_ar_idle_cycles %0d", idle_max);

    // back to back under load
    $display("[%0t] latency: units back to back", $time);
    for (int n = 0; n < 16; n++) begin
      u = make_unit(0, inside_column(512 + 16 * n + 128 * (n % 3), 4 + n % 3), 768 + 16 * n, 4 + n % 3,
                    4 + (n / 3) % 3, n % 16, n % 2,
                    small_vector(60), small_vector(60), small_vector(60), small_vector(60));
      send_unit(u);
    end
    wait_drained(30000, "back to back");

    // Two large units fill the descriptor tables under a slow AXI, then small units follow closely.
    $display("[%0t] latency: AXI latency 110 with open descriptors", $time);
    u_axi.latency_min = 110;
    u_axi.latency_max = 110;
    send_unit(make_unit(0, 3072, 1024, 7, 7, 4, 0, 12, 7, 15, 9));
    send_unit(make_unit(0, 3200, 1024, 7, 7, 5, 0, -12, 7, -10, 5));
    for (int s = 0; s < SLICES; s++) begin
      send_unit(make_unit(0, 4096 + 16 * s, 2048, 4, 4, 6 + s % 4, 1, small_vector(30), small_vector(30),
                          small_vector(30), small_vector(30)));
    end
    wait_drained(40000, "slow AXI");
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
  endtask

  task automatic test_shapes();
    unit_t u;
    int x, y;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 16;
    u_axi.latency_max = 16;
    wait_drained(2000, "configuration");

    // rotation and shear across beat boundaries
    $display("[%0t] shapes: rotation and shear", $time);
    u = make_unit(0, 1152, 256, 5, 5, 0, 0, 80, 0, 80, -64);
    expect_fallback(u, 0);
    send_unit(u);
    send_unit(make_unit(0, 1184, 300, 6, 6, 1, 0, -40, 20, -40 - 200, 20 + 150));
    send_unit(make_unit(1, 1984, 1000, 6, 6, 2, 0, -35, 17, 165, 107, -125, 167));
    send_unit(make_unit(1, 2560, 1400, 7, 5, 3, 1, 90, -60, 90 + 700, -60 - 300, 90 + 250, -60 + 100));
    wait_drained(30000, "rotation and shear");

    // Later subblock rows reach above the first one, with either end of a row the higher.
    $display("[%0t] shapes: passes that grow upward", $time);
    u = make_unit(1, 2320, 1700, 5, 7, 11, 0, -20, 70, -20, 70 + 250, -20, 70 - 2700);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(1, 2688, 2200, 6, 7, 12, 1, 9, -33, 9, -33 - 600, 9 - 300, -33 - 2900);
    expect_fallback(u, 0);
    send_unit(u);

    // Two slices of each unit hold two columns, and every vertical vector stays between 10 and 190 pels.
    u = make_unit(1, 2056, 2600, 5, 7, 15, 0, 40, 3000, 40, 3000 - 300, 40, 3000 - 2600);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(1, 2072, 2800, 5, 7, 9, 0, 40, 3000, 40, 3000 - 300, 40, 3000 - 2600);
    expect_fallback(u, 0);
    send_unit(u);
    wait_drained(40000, "upward passes");

    // Every subblock row reads the same picture rows, sheared into wide passes.
    $display("[%0t] shapes: collapsed rows under a shear", $time);
    u = make_unit(1, 1024, 2048, 5, 7, 13, 0, 10, 40, 10, 40, 10 + 4000, 40 - 2048);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(1, 1152, 2304, 5, 7, 14, 1, 30, 20, 30 - 512, 20, 30 + 6600, 20 - 2048);
    expect_fallback(u, 0);
    send_unit(u);
    wait_drained(40000, "collapsed rows");

    // A new picture row joins only every dozen or so subblock rows.
    $display("[%0t] shapes: rows that grow slowly", $time);
    u = make_unit(1, 1312, 2600, 5, 7, 3, 0, 5, 7, 5, 7, 5, 7 - 2010);
    expect_fallback(u, 0);
    send_unit(u);
    wait_drained(20000, "slow rows");

    // With a prompt slave, a pass whose first subblock rows all read the clamped
    // last picture row lands that row long before later rows rise 3 pels a row into
    // the picture and join it.
    $display("[%0t] shapes: rows that join late, AXI latency 1", $time);
    u_axi.latency_min = 1;
    u_axi.latency_max = 1;
    u = make_unit(1, 1408, 2600, 7, 7, 6, 0, 5, 7, 5, 7, 5, 7 - 2010);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(1, 1664, 4320 - 128, 7, 7, 7, 0, 5, 2904, 5, 2904, 5, 2904 - 3584);
    expect_fallback(u, 0);
    send_unit(u);
    wait_drained(20000, "late rows with a prompt slave");
    u_axi.latency_min = 16;
    u_axi.latency_max = 16;

    // every size
    $display("[%0t] shapes: every size from 8 to 128", $time);
    for (int lw = 3; lw <= 7; lw++) begin
      for (int lh = 3; lh <= 7; lh++) begin
        x = inside_column(256 + 4 * int'($urandom_range(1700)), lw);
        y = 64 + 4 * int'($urandom_range(1000));
        u = make_unit((lw + lh) % 2, x, y, lw, lh, (lw * 5 + lh) % 16, lh % 2,
                      small_vector(300), small_vector(300), small_vector(300), small_vector(300),
                      small_vector(300), small_vector(300));
        send_unit(u);
      end
    end
    wait_drained(60000, "every size");

    // both sides of both fallback thresholds
    $display("[%0t] shapes: fallback thresholds", $time);
    u = make_unit(0, 3072, 2048, 7, 7, 4, 0, 10, 20, 10, 20 + 2047);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(0, 3328, 2048, 7, 7, 5, 0, 10, 20, 10, 20 + 2048);
    expect_fallback(u, 1);
    send_unit(u);
    u = make_unit(0, 3584, 2048, 7, 7, 6, 1, -30, 5, -30, 5 + 1535);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(0, 3840, 2048, 7, 7, 7, 1, -30, 5, -30, 5 + 1536);
    expect_fallback(u, 1);
    send_unit(u);
    u = make_unit(1, 4096, 2048, 4, 4, 8, 0, 0, 0, 1000, 0, 0, 0);
    expect_fallback(u, 1);
    send_unit(u);
    u = make_unit(0, 4160, 2112, 4, 4, 9, 0, 7, 3, 7, 3 + 255);
    expect_fallback(u, 0);
    send_unit(u);
    u = make_unit(0, 4224, 2112, 4, 4, 9, 0, 7, 3, 7, 3 + 256);
    expect_fallback(u, 1);
    send_unit(u);
    wait_drained(60000, "fallback thresholds");

    // The pass split, seen in the beats fetched. An 8x64 unit in stripe 0 whose
    // subblock rows lie 9 picture rows apart fetches two beats a row. Passes of 8
    // subblock rows fit a half and a single pass of 16 doesn't, so it runs as two
    // passes, which share no row: 296 beats. Passes of 6 would fetch 300, so the
    // count tells the splits apart.
    $display("[%0t] shapes: pass split under a vertical zoom", $time);
    u = make_unit(1, 1024, 256, 3, 6, 10, 0, 48, 0, 48, 0, 48, 1280);
    expect_fallback(u, 0);
    expect_fetch(u, 0, 8, "pass split");

    // A vertical vector that saturates at the top of a picture 8192 rows high. The
    // first subblock row's vectors clip to 131071, so their windows start at row
    // 8189 and the pass's layout at 8188: 4 rows of 2 beats. The union keeps each
    // row box inside that layout.
    $display("[%0t] shapes: saturating vertical vector in a picture 8192 rows high", $time);
    setup_picture(7680, 8192, 10240);
    wait_drained(2000, "configuration");
    u = make_unit(0, 1024, 0, 3, 3, 11, 0, 0, 131071, 2, 131071);
    expect_fallback(u, 0);
    expect_fetch(u, 0, 2, "saturating vector");
    setup_picture(7680, 4320, 10240);
    wait_drained(2000, "configuration");
  endtask

  // Send a unit that one slice owns alone into an idle block and check the beats
  // it fetches against the specification's pass plan with passes of rows_per_pass
  // subblock rows. The stimulus is checked to be a unit whose split the top's
  // bound reaches: rows_per_pass must be the fewest equal passes that fit.
  task automatic expect_fetch(unit_t u, int slice, int rows_per_pass, string label);
    int exact_rows, words;
    longint beats_before;
    bit fits;
    for (int s = 0; s < SLICES; s++) begin
      if (s != slice && pass_words(model_config, u, s, 0, (1 << u.lh) / 4 - 1) != 0) begin
        fail($sformatf("stimulus: %s: slice %0d also owns %s", label, s, unit_text(u)));
      end
    end
    exact_rows = fewest_passes_rows(model_config, u, slice);
    if (exact_rows != rows_per_pass) begin
      fail($sformatf("stimulus: %s: the fewest passes that fit have %0d subblock rows, not %0d",
                     label, exact_rows, rows_per_pass));
    end
    words = split_words(model_config, u, slice, rows_per_pass, fits);
    beats_before = u_axi.beats_requested;
    send_unit(u);
    wait_drained(20000, label);
    $display("%s: %0d beats fetched, %0d in passes of %0d subblock rows", label,
             u_axi.beats_requested - beats_before, words, rows_per_pass);
    if (u_axi.beats_requested - beats_before != words) begin
      fail($sformatf("%s: %0d beats fetched for %s, the pass plan's layouts hold %0d", label,
                     u_axi.beats_requested - beats_before, unit_text(u), words));
    end
  endtask

  task automatic test_config();
    unit_t u;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 10;
    u_axi.latency_max = 30;
    wait_drained(2000, "configuration");

    // A base change right behind a unit for stripe 7 must wait for it.
    $display("[%0t] config: base change behind a unit for stripe 7", $time);
    send_unit(make_unit(0, 1264, 640, 4, 4, 2, 0, 19, -7, 21, -9));
    send_config(2, reference_base(2) + 64'h40_0000);
    send_unit(make_unit(0, 1264, 640, 4, 4, 2, 0, 19, -7, 21, -9));
    send_config(16, 10240 + 4096);
    send_unit(make_unit(0, 1264, 640, 4, 4, 2, 0, 19, -7, 21, -9));
    wait_drained(8000, "base change");

    // windows clamped at all four edges of a 7680x4320 picture
    $display("[%0t] config: clamped windows at 7680x4320", $time);
    send_config(16, 10240);
    send_unit(make_unit(0, 0, 0, 5, 5, 0, 0, -100, -77, -100, -60));
    send_unit(make_unit(0, 7680 - 32, 4320 - 32, 5, 5, 1, 0, 150, 90, 160, 95));
    send_unit(make_unit(0, 7680 - 128, 0, 7, 4, 2, 0, 40, -90, 45, -80));
    send_unit(make_unit(1, 0, 4320 - 64, 6, 6, 3, 0, -90, 100, -80, 120, -95, 90));
    wait_drained(20000, "7680x4320 edges");

    // 8192 pixels wide
    $display("[%0t] config: 8192-wide picture", $time);
    send_config(17, (longint'(4319) << 16) | 8191);
    send_config(16, 10944);
    send_unit(make_unit(0, 8192 - 128, 100, 7, 4, 4, 0, 60, 0, 66, 4));
    send_unit(make_unit(0, 8192 - 16, 4320 - 16, 4, 4, 5, 1, 200, 300, 200, 300));
    send_unit(make_unit(0, 8192 - 64, 0, 6, 3, 6, 0, 37, -45, 30, -40));
    wait_drained(20000, "8192 wide");

    // 2560x1600, whose last row (1599) sets bits 10 and 9, clamped in every slice
    $display("[%0t] config: clamped windows at 2560x1600", $time);
    send_config(17, (longint'(1599) << 16) | 2559);
    send_config(16, 3584);
    send_unit(make_unit(0, 2560 - 128, 600, 7, 4, 8, 0, 200, 30, 230, 40));
    send_unit(make_unit(0, 2560 - 128 + 48, 1600 - 16, 4, 4, 9, 1, 30, 250, 30, 250));
    send_unit(make_unit(0, 1024, 1600 - 32, 7, 5, 11, 0, -40, 180, -36, 200));
    send_unit(make_unit(1, 2560 - 64, 1600 - 32, 6, 5, 10, 0, 90, 120, 100, 110, 60, 140));
    wait_drained(20000, "2560x1600");

    // 3840x2160, whose last beat column (159) sets bit 7, with windows wholly past either side
    $display("[%0t] config: windows past the side edges at 3840x2160", $time);
    send_config(17, (longint'(2159) << 16) | 3839);
    send_config(16, 5120);
    send_unit(make_unit(0, 3712, 700, 7, 4, 12, 0, 16 * 130, 40, 16 * 130 + 30, 44));
    send_unit(make_unit(0, 3840 - 64, 2160 - 16, 6, 4, 13, 1, 16 * 20 + 5, 16 * 10, 16 * 20 + 9, 16 * 10 + 3));
    send_unit(make_unit(0, 0, 900, 7, 3, 14, 0, -16 * 150, 0, -16 * 150 - 20, 5));
    send_unit(make_unit(1, 3840 - 128 + 32, 1200, 5, 5, 15, 0, 16 * 95, -40, 16 * 95 + 40, -30, 16 * 95 - 20, -25));
    wait_drained(20000, "3840x2160");
    send_config(17, (longint'(4319) << 16) | 8191);
    send_config(16, 10944);

    // vectors clipped at both ends of the 18-bit range, in x and in y
    $display("[%0t] config: clipped vectors", $time);
    send_unit(make_unit(0, 1024, 256, 3, 3, 1, 0, 131071, 0, 131071, -20));
    send_unit(make_unit(0, 1040, 256, 3, 3, 2, 0, -131072, 0, -131072, 20));
    send_unit(make_unit(0, 1056, 256, 3, 3, 3, 0, 0, 131071, 20, 131071));
    send_unit(make_unit(0, 1072, 256, 3, 3, 4, 0, 0, -131072, -20, -131072));
    send_unit(make_unit(0, 1088, 320, 4, 4, 5, 1, 131071, 131071, 131071, 131051));
    wait_drained(20000, "clipped vectors");

    // stride and base between units, and packets that change nothing
    $display("[%0t] config: stride and base changes between units", $time);
    for (int n = 0; n < 3; n++) begin
      send_config(16, 10944 + 32 * 7 * n);
      send_config(n, reference_base(n) + 64'h1000 * (n + 3) + 32 * n);
      send_unit(make_unit(0, 1024 + 192 * n, 512, 6, 5, n, 0, small_vector(50), small_vector(50),
                          small_vector(50), small_vector(50)));
    end
    send_config(20, 40'hFF_FFFF_FFFF);
    cmd_queue.push_back({2'b11, 126'h1234_5678});
    send_unit(make_unit(0, 1024, 512, 4, 4, 0, 0, 5, 5, 5, 5));
    send_config(17, (longint'(1079) << 16) | 1919);
    send_unit(make_unit(0, 1919 - 63, 1079 - 31, 6, 5, 7, 0, 70, 60, 75, 70));
    wait_drained(20000, "stride and base changes");
  endtask

  task automatic test_axi();
    unit_t u;
    arready_stalled_in_run = 1'b1;
    send_config(17, (longint'(4319) << 16) | 7679);
    send_config(16, 10240 + 96);
    for (int r = 0; r < 16; r++) send_config(r, (longint'(r + 1) << 32) + 4096 * (r + 1) - 32 * (r + 1));
    u_axi.latency_min = 5;
    u_axi.latency_max = 60;
    u_axi.reorder = 1'b1;
    u_axi.interleave = 1'b1;
    u_axi.rvalid_gap_percent = 30;
    u_axi.arready_stall_percent = 25;
    u_axi.arready_long_stall = 40;
    wait_drained(4000, "configuration");
    $display("[%0t] axi: reordered, interleaved and stalled returns across 4 KB boundaries", $time);
    for (int n = 0; n < 10; n++) begin
      u = make_unit(n % 3 == 2, inside_column(1000 + 72 * n, 5 + n % 3), 300 + 40 * n, 5 + n % 3, 4 + n % 3,
                    n % 4, n % 2,
                    small_vector(100), small_vector(100), small_vector(100), small_vector(100),
                    small_vector(100), small_vector(100));
      send_unit(u);
    end

    // duplicate coverage between slices and a bi-predicted pair
    send_unit(make_unit(0, 2048, 700, 5, 5, 5, 1, 33, 21, 35, 22));
    send_unit(make_unit(0, 2048, 700, 5, 5, 6, 1, -33, -21, -35, -22));
    send_unit(make_unit(0, 2064, 700, 5, 5, 5, 0, 33, 21, 35, 22));
    wait_drained(60000, "axi");
    $display("axi: %0d ARs, %0d beats, %0d bursts outstanding at most, %0d beats requested while in flight",
             u_axi.ar_count, u_axi.beats_requested, u_axi.max_outstanding, u_axi.inflight_duplicates);
  endtask

  task automatic test_lanes();
    unit_t u;
    unit_t pairs[$];
    bit needed[logic [39:0]];
    bit rows_needed[longint];
    field_t f;
    window_t w;
    longint lane_rows [SLICES];
    longint lane_bound, beat_bound, ar_bound, command_bound, bound;
    int subblocks;
    int slice;
    longint beats_before, ars_before;
    real rate;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    wait_drained(2000, "configuration");

    // random, per-lane and long stalls
    $display("[%0t] lanes: credit stalls", $time);
    for (int l = 0; l < SLICES; l++) begin
      lane_stall_percent[l] = 10 + 9 * l;
      lane_long_stall_cycles[l] = (l == 2 || l == 5) ? 300 : 0;
      lane_long_stall_per_mille[l] = (l == 2 || l == 5) ? 4 : 0;
    end
    for (int n = 0; n < 6; n++) begin
      send_unit(make_unit(0, inside_column(1536 + 200 * n, 7 - n % 3), 256 + 64 * n, 7 - n % 3, 5, n, 0,
                          small_vector(80), small_vector(80), small_vector(80), small_vector(80)));
    end
    wait_drained(60000, "credit stalls");
    for (int l = 0; l < SLICES; l++) begin
      lane_stall_percent[l] = 0;
      lane_long_stall_cycles[l] = 0;
      lane_long_stall_per_mille[l] = 0;
    end

    // small bi-predicted pairs with prompt credits
    $display("[%0t] lanes: 16x16 bi-predicted pairs", $time);
    for (int p = 0; p < 3; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int half = 0; half < 2; half++) begin
          u = make_unit(0, 2048 + 128 * p + 16 * s, 1024 + 64 * p, 4, 4, 2 * p + half, 1,
                        small_vector(64), small_vector(64), small_vector(64), small_vector(64));
          pairs.push_back(u);
        end
      end
    end

    // bound: the least of lane rate, one beat per cycle, one AR per cycle and one command beat per 3 cycles
    for (int l = 0; l < SLICES; l++) lane_rows[l] = 0;
    subblocks = 0;
    foreach (pairs[n]) begin
      unit_needed_beats(model_config, pairs[n], 1'b0, needed);
      f = unit_field(pairs[n]);
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          w = subblock_window(pairs[n], f, i, j);
          slice = subblock_slice(pairs[n], i);
          lane_rows[slice] += 9;
          subblocks++;
          for (int k = 0; k < 9; k++) begin
            rows_needed[(longint'(pairs[n].refidx) << 16) | longint'(clamp(w.oy + k, int'(model_config.height_m1)))] = 1'b1;
          end
        end
      end
    end
    lane_bound = 0;
    for (int l = 0; l < SLICES; l++) if (lane_rows[l] > lane_bound) lane_bound = lane_rows[l];
    beat_bound = needed.size();
    ar_bound = rows_needed.size();
    command_bound = 3 * pairs.size();
    bound = lane_bound;
    if (beat_bound > bound) bound = beat_bound;
    if (ar_bound > bound) bound = ar_bound;
    if (command_bound > bound) bound = command_bound;

    start_phase();
    beats_before = u_axi.beats_requested;
    ars_before = u_axi.ar_count;
    foreach (pairs[n]) send_unit(pairs[n]);
    wait_drained(30000, "small bi-predicted pairs");
    rate = phase_rate();
    $display("small bi: %0d subblocks, lane bound %0d cycles, beat bound %0d, AR bound %0d, command bound %0d",
             subblocks, lane_bound, beat_bound, ar_bound, command_bound);
    $display("small bi: %0d beats and %0d ARs fetched over %0d cycles of delivery",
             u_axi.beats_requested - beats_before, u_axi.ar_count - ars_before, phase_last_row - phase_first_row + 1);
    $display("FIGURE small_bi_subblocks_per_kcycle %0.1f", rate);
    $display("FIGURE small_bi_bound_per_kcycle %0.1f", real'(subblocks) * 1000.0 / real'(bound));
    for (int l = 0; l < SLICES; l++) begin
      $display("lane %0d: at most %0d rows held by the receiver", l, g_lane_max_held(l));
    end
  endtask

  function automatic int g_lane_max_held(int l);
    case (l)
      0: return g_lane[0].u_lane.max_held;
      1: return g_lane[1].u_lane.max_held;
      2: return g_lane[2].u_lane.max_held;
      3: return g_lane[3].u_lane.max_held;
      4: return g_lane[4].u_lane.max_held;
      5: return g_lane[5].u_lane.max_held;
      6: return g_lane[6].u_lane.max_held;
      default: return g_lane[7].u_lane.max_held;
    endcase
  endfunction

  // Offset each 128-wide unit by 8n pels through its vector, since x stays on the 128 grid.
  task automatic traffic(int count, int seed_offset);
    int offset;
    for (int n = 0; n < count; n++) begin
      offset = 16 * 8 * n;
      send_unit(make_unit(0, 1024 + 128 * ((n + seed_offset) % 5), 512 + 96 * n, 7, 6, n % 3, 0,
                          offset + small_vector(60), small_vector(60), offset + small_vector(60), small_vector(60)));
    end
  endtask

  task automatic test_reset_core();
    int reset_points[6] = '{1, 5, 13, 31, 97, 420};
    longint release_cycle;
    int accepted_before;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 20;
    u_axi.latency_max = 20;
    wait_drained(2000, "configuration");
    $display("[%0t] reset_core: traffic", $time);
    traffic(6, 0);
    repeat (2500) @(posedge clk);

    // rst_n alone in mid-traffic, with a command waiting throughout
    while (cmd_queue.size() > 0) @(posedge clk);
    $display("[%0t] reset_core: rst_n low for %0d cycles with %0d rows in flight", $time, RESET_CYCLES, rows_left());
    assert_core_reset();
    @(posedge clk);
    send_unit(make_unit(0, 1024 + 112, 512, 4, 4, 0, 0, 3, 2, 3, 2));
    release_core_reset(RESET_CYCLES - 1);
    release_cycle = cycle;
    accepted_before = commands_accepted;
    while (commands_accepted == accepted_before && cycle - release_cycle < 200) @(posedge clk);
    $display("FIGURE reset_first_accept_cycles %0d", cycle - release_cycle);
    if (commands_accepted == accepted_before) fail("no command accepted within 200 cycles of the reset's end");
    wait_drained(4000, "first unit after reset");

    // Reset again at points from the parser to the lanes, counted from the last acceptance.
    foreach (reset_points[m]) begin
      setup_picture(7680, 4320, 10240);
      wait_drained(2000, "configuration");
      traffic(3, m);
      while (cmd_queue.size() > 0 || cmd_valid) @(posedge clk);
      repeat (reset_points[m]) @(posedge clk);
      $display("[%0t] reset_core: rst_n %0d cycles after the last acceptance, %0d rows in flight, %0d AXI bursts open",
               $time, reset_points[m], rows_left(), u_axi.bursts.size());
      start_core_reset(RESET_CYCLES);
      repeat (4) @(posedge clk);
    end

    // traffic resumes with a fresh configuration
    $display("[%0t] reset_core: traffic after reset", $time);
    setup_picture(7680, 4320, 10240);
    traffic(4, 2);
    wait_drained(30000, "traffic after reset");
  endtask

  task automatic test_reset_both();
    logic [287:0] captured;
    $display("[%0t] reset_both: rst_n for %0d cycles and trst_n for %0d tck cycles from the start state",
             $time, RESET_CYCLES, TRST_CYCLES);

    // The instruction register resets to IDCODE.
    u_tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE after trst_n read %h, want %h", captured[31:0], IDCODE));
    else $display("[%0t] IDCODE %h after trst_n", $time, captured[31:0]);
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 16;
    u_axi.latency_max = 16;
    traffic(4, 1);
    send_unit(make_unit(1, 4000, 3000, 5, 6, 9, 0, 11, 12, 40, 20, -20, 60));
    wait_drained(30000, "traffic after both resets");
  endtask

  task automatic test_bist();
    logic [273:0] record;
    logic [273:0] want;
    logic [3:0] status;
    bit valid;
    bit done_seen[SLICES];
    int fails_seen;
    longint start;
    int fail_slice = 5;
    int fail_macro = 2;
    int fail_element = 3;
    int fail_address = 8'h5A;
    setup_picture(7680, 4320, 10240);
    wait_drained(2000, "configuration");
    tap_read_idcode(IR_IDCODE);
    tap_paths();
    bist_control_readback();

    // start with a forced fail and a command waiting
    $display("[%0t] bist: run on all macros, forced fail at slice %0d macro %0d element %0d address %0d",
             $time, fail_slice, fail_macro, fail_element, fail_address);
    cmd_hold = 1'b1;
    send_unit(make_unit(0, 1024, 512, 5, 5, 0, 0, 14, 9, 15, 11));
    bist_control(1, 1, fail_slice, fail_macro, fail_element, fail_address);
    start = cycle;
    repeat (8) @(posedge clk);
    bist_on = 1'b1;
    cmd_hold = 1'b0;
    bist_status(status);
    $display("[%0t] BIST status %b after the start", $time, status);
    if (!status[0]) fail($sformatf("BIST status %b after the start, want running", status));

    // collect one fail record and eight done records
    for (int s = 0; s < SLICES; s++) done_seen[s] = 1'b0;
    fails_seen = 0;
    for (int n = 0; n < 9; n++) begin
      bist_read(275, 40000, record, valid);
      if (!valid) begin
        fail($sformatf("BIST record %0d did not arrive", n));
        break;
      end
      $display("[%0t] BIST record: %s", $time, record_text(record));
      if (record[1:0] == 2'b01) begin
        fails_seen++;
        want = fail_record(fail_slice, fail_macro, fail_element, fail_address);
        if (record !== want) fail($sformatf("fail record wrong, want %s", record_text(want)));
      end else if (record[1:0] == 2'b10) begin
        want = done_record(int'(record[4:2]), fail_slice, fail_macro);
        if (done_seen[record[4:2]]) fail($sformatf("second done record from slice %0d", record[4:2]));
        done_seen[record[4:2]] = 1'b1;
        if (record !== want) fail($sformatf("done record wrong, want %s", record_text(want)));
      end else begin
        fail($sformatf("record of unknown kind %0d", record[1:0]));
      end
    end
    $display("FIGURE bist_cycles %0d", cycle - start);
    if (fails_seen != 1) fail($sformatf("%0d fail records, want 1", fails_seen));
    for (int s = 0; s < SLICES; s++) if (!done_seen[s]) fail($sformatf("no done record from slice %0d", s));

    // status after the run, then back to function
    bist_release_ack();
    repeat (20) @(posedge clk);
    bist_status(status);
    $display("[%0t] BIST status %b", $time, status);
    if (status !== 4'b0111) fail($sformatf("BIST status %b after the run, want 0111", status));
    bist_control(0, 0, 0, 0, 0, 0);
    bist_control_readback();
    wait_drained(4000, "command after BIST");
  endtask

  // Reset at an offset from a marked Update-DR, then expect a fresh run's fail and the lowest slice's done.
  task automatic bist_reset_step(int offset, bit at_release, int slice, int macro, int element, int address);
    logic [273:0] record;
    logic [273:0] want;
    bit valid;
    int done_slice;
    $display("[%0t] bist_reset: rst_n %0d cycles after the Update-DR that %s the acknowledge, fail at slice %0d macro %0d element %0d address %0d",
             $time, offset, at_release ? "lowers" : "raises", slice, macro, element, address);
    bist_control(1, 1, slice, macro, element, address);
    bist_on = 1'b1;
    want = fail_record(slice, macro, element, address);
    fork
      begin
        bist_read(275, 40000, record, valid, !at_release);
        if (!valid || record !== want) begin
          fail($sformatf("record before the reset: valid %0d %s", valid, record_text(record)));
          bist_broken = 1'b1;
        end
        if (at_release) bist_release_ack(1'b1);
      end
      begin
        @(posedge u_tap.dr_update or posedge bist_broken);
        repeat (offset) @(posedge clk);
        start_core_reset(RESET_CYCLES);
      end
    join
    if (bist_broken) return;

    // Restart the run, because a core reset aborts it until run has been low.
    bist_release_ack();
    bist_control(0, 0, 0, 0, 0, 0);
    bist_control(1, 1, slice, macro, element, address);
    bist_on = 1'b1;
    bist_read(275, 40000, record, valid);
    if (!valid || record !== want) fail($sformatf("first record after the reset (offset %0d): valid %0d %s, want the fail record",
                                                offset, valid, record_text(record)));
    // A fail held in slice 0 lets every other slice finish first, and slice 1 is then the lowest.
    done_slice = (slice == 0) ? 1 : 0;
    want = done_record(done_slice, slice, macro);
    bist_read(20, 40000, record, valid);
    if (!valid || record !== (want & ((274'd1 << 19) - 1))) begin
      fail($sformatf("second record after the reset (offset %0d): valid %0d %s, want slice %0d done", offset, valid,
                     record_text(record), done_slice));
    end
    bist_control(0, 0, 0, 0, 0, 0);
    bist_release_ack();
    repeat (20) @(posedge clk);
  endtask

  task automatic test_bist_reset();
    logic [3:0] status;
    logic [273:0] record;
    bit valid;
    tap_read_idcode(IR_IDCODE);
    // Move the forced fail over every slice, macro and read element. Most fails sit
    // at an element's first address, where the read follows the previous element's
    // last write, so that a record carrying the wrong element shows.
    for (int offset = 0; offset <= 5 && !bist_broken; offset++) begin
      bist_reset_step(offset, 1'b0, offset, offset % 4, 1 + offset % 5, (offset % 5 == 2 || offset % 5 == 3) ? 255 : 0);
    end
    for (int offset = 0; offset <= 4 && !bist_broken; offset += 2) begin
      bist_reset_step(offset, 1'b1, (offset == 0) ? 6 : (offset == 2) ? 7 : 2, 3 - offset / 2, 2 + offset / 2,
                      (offset == 0) ? 0 : (offset == 2) ? 255 : 8'h4B);
    end

    // trst_n during a run with a record pending
    $display("[%0t] bist_reset: trst_n during a run", $time);
    bist_control(1, 1, 6, 3, 1, 0);
    bist_on = 1'b1;
    status = '0;
    repeat (200) begin
      bist_status(status);
      if (status[3]) break;
    end
    if (!status[3]) fail("no record pending before trst_n");
    u_tap.hold_reset(TRST_CYCLES);
    ack_high = 1'b0;
    control_value = '0;
    repeat (10) @(posedge clk);
    bist_on = 1'b0;
    u_tap.to_idle();
    bist_status(status);
    $display("[%0t] BIST status %b after trst_n", $time, status);
    if (status[0] || status[3]) fail($sformatf("BIST status %b after trst_n, want idle with no record", status));
    bist_control_readback();
    bist_read(275, 2000, record, valid);
    if (valid) fail($sformatf("record read after trst_n: %s", record_text(record)));
    setup_picture(7680, 4320, 10240);
    send_unit(make_unit(0, 1024, 512, 6, 5, 0, 0, 14, 9, 15, 11));
    wait_drained(6000, "command after trst_n");
  endtask

  task automatic test_review();
    int slow_latencies[3] = '{24, 40, 60};
    longint beats_before;
    bit needed[logic [39:0]];
    unit_t u;
    longint duplicates;
    setup_picture(7680, 4320, 10240);
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    wait_drained(2000, "configuration");

    // 16x16 at x mod 128 = 112 in an idle block
    $display("[%0t] review: 16x16 unit in stripe 7, idle block", $time);
    last_latency = -1;
    send_unit(make_unit(0, 1280 + 112, 640, 4, 4, 0, 0, 9, -5, 9, -5));
    wait_drained(3000, "stripe 7 unit");
    $display("FIGURE stripe7_cmd_to_ar_cycles %0d", last_latency);

    // uniform (2,0) 128x128 units side by side
    $display("[%0t] review: uniform (2,0) 128x128 units at x = 1280 + 128u", $time);
    beats_before = u_axi.beats_requested;
    for (int n = 0; n < 3; n++) begin
      u = make_unit(0, 1280 + 128 * n, 768, 7, 7, 1, 0, 2, 0, 2, 0);
      unit_needed_beats(model_config, u, 1'b0, needed);
      send_unit(u);
    end
    wait_drained(20000, "uniform units");
    $display("FIGURE uniform_beats_per_unit %0.1f", real'(u_axi.beats_requested - beats_before) / 3.0);
    $display("uniform units need %0.1f distinct beats per unit", real'(needed.size()) / 3.0);

    // all slices ask for the same rows at once
    $display("[%0t] review: 128x8 unit at x = 1280 with vector (0,0)", $time);
    duplicates = u_axi.inflight_duplicates;
    send_unit(make_unit(0, 1280, 1536, 7, 3, 2, 0, 0, 0, 0, 0));
    wait_drained(3000, "one row of subblocks");
    if (u_axi.inflight_duplicates != duplicates) begin
      fail($sformatf("%0d beats requested again while in flight", u_axi.inflight_duplicates - duplicates));
    end

    // rate against AXI latency, for the latency that the descriptor table covers
    foreach (slow_latencies[m]) begin
      $display("[%0t] review: AXI latency %0d with 128x128 units", $time, slow_latencies[m]);
      u_axi.latency_min = slow_latencies[m];
      u_axi.latency_max = slow_latencies[m];
      start_measure(units_accepted + 2);
      for (int n = 0; n < 4; n++) begin
        send_unit(make_unit(0, 2048 + 128 * n, 1024, 7, 7, 3 + n, 0, 17 + 64 * n, 5, 19 + 64 * n, 6));
      end
      wait_drained(30000, $sformatf("AXI latency %0d", slow_latencies[m]));
      $display("FIGURE latency%0d_subblocks_per_kcycle %0.1f", slow_latencies[m], measured_rate());
    end
  endtask

  // summary and verdict
  task automatic finish_bench();
    settle_trackers();
    print_latency();
    $display("units %0d, commands %0d, rows left %0d, row misses %0d, AXI misses %0d, lane credit misses %0d",
             units_accepted, commands_accepted, rows_left(), row_errors, u_axi.errors,
             total_errors() - errors - u_axi.errors);
    $display("AXI: %0d ARs, %0d beats requested, %0d returned, %0d requested while in flight",
             u_axi.ar_count, u_axi.beats_requested, u_axi.beats_returned, u_axi.inflight_duplicates);
    foreach (wrong_rows[key]) begin
      $display("unit %0d lane %0d: %0d wrong rows", key >> 3, key & 7, wrong_rows[key]);
    end
    if (rows_left() != 0) fail($sformatf("%0d expected rows never arrived", rows_left()));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", total_errors());
    end
    $fflush();
    $finish;
  endtask

  // watchdog
  initial begin
    int limit_us;
    #1;
    limit_us = (test_name == "bist") ? 300 : (test_name == "bist_reset") ? 900 : 400;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_bench();
  end

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $timeformat(-9, 1, " ns", 12);
    $display("[%0t] test %s, clk period %0.3f ns", $time, test_name, period_ns);

    // Drop rst_n before the first clock edge rather than starting low. The
    // reset is level-sensitive in silicon, but the simulator's model of the
    // synchronizer and its checks act on the falling edge.
    #(period_ns * 0.25);
    rst_n = 1'b0;

    // Hold both resets from the start; reset_both releases them at their minimum lengths.
    fork
      release_core_reset(test_name == "reset_both" ? RESET_CYCLES : RESET_CYCLES + 4);
      u_tap.release_reset(TRST_CYCLES);
    join
    u_tap.to_idle();
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "fit_rate": test_fit_rate();
      "latency": test_latency();
      "shapes": test_shapes();
      "config": test_config();
      "axi": test_axi();
      "lanes": test_lanes();
      "reset_core": test_reset_core();
      "reset_both": test_reset_both();
      "bist": test_bist();
      "bist_reset": test_bist_reset();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

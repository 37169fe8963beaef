diff -ruN a/tb/afc_tb.sv b/tb/afc_tb.sv
--- a/tb/afc_tb.sv
+++ b/tb/afc_tb.sv
@@ -9,6 +9,7 @@
   localparam int RESET_CYCLES = 16;
   localparam int TRST_CYCLES = 4;
   localparam int LANE_RESET_DEPTH = 6;
+  localparam real TCK_PERIOD_NS = 20.0;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
@@ -203,6 +204,8 @@
   endclass
 
   unit_tracker trackers[$];
+  longint accept_cycle_of[int];
+  int latency_of[int];
   int latency_max = -1;
   int last_latency = -1;
   int latency_units = 0;
@@ -243,6 +246,7 @@
     bit all_in_flight;
     unit_tracker t;
     units_accepted++;
+    accept_cycle_of[units_accepted] = cycle;
     for (int s = 0; s < SLICES; s++) begin
       rows.delete();
       unit_lane_rows(model_config, u, s, units_accepted, rows);
@@ -272,6 +276,7 @@
   function automatic void note_latency(int number, int cycles, bit reported = 1'b0);
     latency_units++;
     last_latency = cycles;
+    latency_of[number] = cycles;
     if (cycles > latency_max) latency_max = cycles;
     if (cycles > LATENCY_LIMIT && !arready_stalled_in_run && !reported) begin
       latency_over++;
@@ -859,6 +864,8 @@
   bit first_beat_pending = 1'b0;
   logic [1:0] first_beat_resp = '0;
   int status_units = 0;
+  realtime error_beat_time = 0.0;
+  logic [4:0] error_beat_id = '0;
 
   // Wait until both synchronizers and the echo have passed any earlier event.
   task automatic settle_status();
@@ -1081,6 +1088,37 @@
     wait_drained(40000, "slow AXI");
     u_axi.latency_min = 12;
     u_axi.latency_max = 12;
+    first_requests_meet();
+  endtask
+
+  // Three units accepted 3 cycles apart, whose first requests reach the grant
+  // together, each from a slice nearer the top than the one before.
+  task automatic first_requests_meet();
+    int slices[3] = '{6, 4, 0};
+    int first;
+    $display("[%0t] latency: three 16x8 units back to back on slices 6, 4 and 0, AXI latency 8", $time);
+    setup_picture(1024, 512, 1536);
+    u_axi.latency_min = 8;
+    u_axi.latency_max = 8;
+    wait_drained(2000, "configuration");
+    first = units_accepted + 1;
+    send_unit(make_unit(0, 864, 60, 4, 3, 1, 0, 0, 0, 0, 0));
+    send_unit(make_unit(0, 192, 60, 4, 3, 2, 0, 0, 0, 0, 0));
+    send_unit(make_unit(0, 512, 60, 4, 3, 3, 0, 0, 0, 0, 0));
+    wait_drained(4000, "units on slices 6, 4 and 0");
+
+    // Report each unit's acceptance and first AR, counted from the first acceptance.
+    for (int n = 0; n < 3; n++) begin
+      if (!accept_cycle_of.exists(first + n) || !latency_of.exists(first + n)) begin
+        fail($sformatf("stimulus: unit %0d was not accepted or has no latency", first + n));
+        return;
+      end
+      $display("latency: unit %0d on slice %0d accepted in cycle %0d, its first AR %0d cycles later", first + n,
+               slices[n], accept_cycle_of[first + n] - accept_cycle_of[first], latency_of[first + n]);
+    end
+    if (accept_cycle_of[first + 1] - accept_cycle_of[first] != 3 || accept_cycle_of[first + 2] - accept_cycle_of[first + 1] != 3) begin
+      fail("stimulus: the three units were not accepted 3 cycles apart");
+    end
   endtask
 
   task automatic test_shapes();
@@ -1520,6 +1558,7 @@
     traffic(4, 2);
     wait_drained(30000, "traffic after reset");
     reset_core_status();
+    trst_stopped_status();
   endtask
 
   task automatic test_reset_both();
@@ -1753,6 +1792,102 @@
       wait_drained(30000, $sformatf("AXI latency %0d", slow_latencies[m]));
       $display("FIGURE latency%0d_subblocks_per_kcycle %0.1f", slow_latencies[m], measured_rate());
     end
+
+    // Subblock (0, 0) of each unit lies on a rounding tie. The second's tie
+    // straddles a whole pel, so its window moves with the rounding too.
+    $display("[%0t] review: subblock vectors on a rounding tie", $time);
+    u_axi.latency_min = 12;
+    u_axi.latency_max = 12;
+    u = make_unit(0, 828, 240, 3, 3, 0, 0, -684, 225, -689, 218);
+    expect_tie(u, -683);
+    send_unit(u);
+    u = make_unit(1, 464, 80, 5, 3, 1, 0, -96, -266, -104, -266, -96, -268);
+    expect_tie(u, -96);
+    send_unit(u);
+    wait_drained(4000, "rounding ties");
+
+    // A vertical tie that straddles a whole pel at the top right subblock of
+    // a unit in slice 2, whose window gives the pass layout's top row. The
+    // unit fetches the layout's rows, the margin row above that window too.
+    $display("[%0t] review: a vertical rounding tie at a pass layout's corner", $time);
+    u = make_unit(0, 1312, 1600, 3, 3, 0, 0, 0, 16, 1, 15);
+    expect_corner_tie(u);
+    expect_fetch(u, 2, 2, "corner tie");
+
+    // Two 16x32 units for slice 0 alone, each read in 288 cycles. The second
+    // fills into the other half while the first is read, so lane 0 must not
+    // idle between them.
+    $display("[%0t] review: two 16x32 units in slice 0, the second filled while the first is read", $time);
+    u_axi.latency_min = 23;
+    u_axi.latency_max = 23;
+    start_phase();
+    send_unit(make_unit(0, 1024, 512, 4, 5, 3, 0, 7, 3, 7, 3));
+    send_unit(make_unit(0, 1024, 576, 4, 5, 3, 0, 7, 3, 7, 3));
+    wait_drained(4000, "two units in slice 0");
+    $display("review: lane 0 sends %0d rows in %0d cycles", phase_rows, phase_last_row - phase_first_row + 1);
+    if (phase_last_row - phase_first_row + 1 != phase_rows) begin
+      fail($sformatf("two units in slice 0: lane 0 idled %0d cycles between its first and last rows",
+                     phase_last_row - phase_first_row + 1 - phase_rows));
+    end
+
+    // Two units whose pass split the top's span term of the subblock columns
+    // decides: the plan must be the fewest passes that fit.
+    $display("[%0t] review: pass splits that the column span term decides", $time);
+    setup_picture(8192, 4096, 10240);
+    wait_drained(2000, "configuration");
+    expect_fetch(make_unit(1, 1024, 1024, 4, 6, 5, 0, 46, 163, -151, 38, 159, 1051), 0, 8, "16-wide span");
+    expect_fetch(make_unit(0, 1032, 1024, 3, 7, 6, 0, 118, 77, 56, 249), 0, 16, "8-wide span");
+
+    // A unit for slice 2 whose rows advance one pel a subblock row, so that
+    // its requests keep up with its row boxes, and a second unit for slice 2
+    // right behind it, which the slice must take only once the first unit's
+    // last box has merged.
+    $display("[%0t] review: a vertically squeezed unit in slice 2 with another behind it", $time);
+    u_axi.latency_min = 23;
+    u_axi.latency_max = 23;
+    setup_picture(8192, 1024, 8192);
+    wait_drained(2000, "configuration");
+    u = make_unit(1, 1056, 256, 4, 5, 2, 0, 0, 0, 0, 0, 0, -384);
+    expect_fallback(u, 0);
+    send_unit(u);
+    send_unit(make_unit(0, 1056, 512, 4, 4, 3, 0, 7, 3, 7, 3));
+    wait_drained(4000, "squeezed unit");
+  endtask
+
+  // Stop if subblock (1, 0) of the unit is not on a vertical tie that straddles
+  // a whole pel, or if its window does not hold the pass's top row alone.
+  task automatic expect_corner_tie(unit_t u);
+    field_t f;
+    window_t w, other;
+    longint uy;
+    f = unit_field(u);
+    expect_fallback(u, 0);
+    uy = longint'(f.base_y) + longint'(f.col_y);
+    w = subblock_window(u, f, 1, 0);
+    $display("review: %s: u_y %0d at subblock (1, 0), vector %0d, window from row %0d", unit_text(u), uy,
+             w.vy, w.oy);
+    if (uy < 0 || uy % 2048 != 1984) fail($sformatf("stimulus: u_y %0d is no tie that straddles a pel", uy));
+    for (int j = 0; j < 2; j++) begin
+      for (int i = 0; i < 2; i++) begin
+        other = subblock_window(u, f, i, j);
+        if ((i != 1 || j != 0) && other.oy <= w.oy) begin
+          fail($sformatf("stimulus: subblock (%0d, %0d) reaches row %0d too", i, j, other.oy));
+        end
+      end
+    end
+  endtask
+
+  // Stop if subblock (0, 0) of the unit is not on a horizontal tie that rounds to want.
+  task automatic expect_tie(unit_t u, int want);
+    field_t f;
+    window_t w;
+    f = unit_field(u);
+    w = subblock_window(u, f, 0, 0);
+    expect_fallback(u, 0);
+    $display("review: %s: u_x %0d at subblock (0, 0), vector %0d, fx %0d, window from column %0d",
+             unit_text(u), f.base_x, w.vx, w.fx, w.ox);
+    if (f.base_x % 128 != 64 && f.base_x % 128 != -64) fail($sformatf("stimulus: u_x %0d is no tie", f.base_x));
+    if (w.vx != want) fail($sformatf("stimulus: the model rounds u_x %0d to %0d, not %0d", f.base_x, w.vx, want));
   endtask
 
   // Read-error status in mid-traffic: one failing burst, a second one, then
@@ -1834,6 +1969,82 @@
     expect_status("interleaved failing bursts");
   endtask
 
+  // Send a unit whose first burst carries rresp 3 on its first beat, hold that
+  // burst in the slave, start tck and let the beat go 10 ns after tck's first
+  // rising edge. tck must be held on entry.
+  task automatic error_after_tck_start(string label);
+    realtime edge_time;
+    longint sent_before;
+    int waited;
+    sent_before = u_axi.error_beats_sent;
+    u_axi.faults_held = 1'b1;
+    u_axi.add_fault(2'b11, 0);
+    send_unit(make_unit(0, 1024 + 48, 512, 4, 4, 3, 0, 7, 3, 7, 3));
+
+    // Wait for the failing burst's AR and latency.
+    waited = 0;
+    while (u_axi.faults.size() > 0 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    repeat (u_axi.latency_max + 4) @(posedge clk);
+    u_tap.start_clock();
+    edge_time = $realtime;
+    #(TCK_PERIOD_NS / 2.0);
+    u_axi.faults_held = 1'b0;
+    wait_drained(6000, label);
+    check_faults_sent(label, sent_before);
+    $display("[%0t] %s: error beat with ID %0d taken %0.1f ns after tck's first rising edge", $time, label,
+             error_beat_id, error_beat_time - edge_time);
+    if (error_beat_time - edge_time < 5.0 || error_beat_time - edge_time > 25.0) begin
+      fail($sformatf("stimulus: %s: error beat %0.1f ns after tck's first rising edge, want 5 to 25", label,
+                     error_beat_time - edge_time));
+    end
+  endtask
+
+  // Read-error status after trst_n with tck stopped: a core reset clears an
+  // error that the TAP has read, trst_n follows with tck still stopped, and
+  // an error beat comes just after tck restarts.
+  task automatic trst_stopped_status();
+    $display("[%0t] reset_core: trst_n with tck stopped, then an error beat just after tck restarts", $time);
+    start_core_reset(RESET_CYCLES);
+    setup_picture(7680, 4320, 10240);
+    wait_drained(2000, "configuration");
+    expect_status("after rst_n");
+    send_error_unit(2'b11, 0, "error before tck stops", 3);
+    expect_status("error before tck stops");
+
+    // Stop tck, then rst_n and trst_n one after the other.
+    u_tap.stop_clock();
+    start_core_reset(RESET_CYCLES);
+    u_tap.trst_n = 1'b0;
+    #(TRST_CYCLES * TCK_PERIOD_NS);
+    u_tap.trst_n = 1'b1;
+    control_value = '0;
+    setup_picture(7680, 4320, 10240);
+    error_after_tck_start("error just after tck restarts");
+
+    // Read some microseconds later.
+    u_tap.to_idle();
+    repeat (2000) @(posedge clk);
+    expect_status("error just after tck restarts");
+  endtask
+
+  // review powers up with tck idle and starts it just before an error beat,
+  // which must be recorded.
+  task automatic power_up_status();
+    $display("[%0t] review: error beat just after tck starts, both resets applied with tck idle", $time);
+    setup_picture(7680, 4320, 10240);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 20;
+    error_after_tck_start("error just after tck starts");
+
+    // Read some microseconds later.
+    u_tap.to_idle();
+    repeat (2000) @(posedge clk);
+    expect_status("error just after tck starts");
+  endtask
+
   // Read-error status around core resets: the first beat after rst_n, reads
   // during and after rst_n, and error beats in the re-arm window.
   task automatic reset_core_status();
@@ -1967,6 +2178,152 @@
     end
   endtask
 
+  unit_t listed_units[$];
+
+  // Streams of 16x32 units in all eight slices at once, each slice with a
+  // reference of its own whose base puts a 4 KB page between the two beats of
+  // every layout row, so that the slices' requests keep the AXI IDs busy.
+  // This run is not one of the sign-off's.
+  task automatic test_first_ar();
+    $display("[%0t] first_ar: 16x32 units in all eight slices, rows split at 4 KB pages", $time);
+    u_axi.latency_min = 23;
+    u_axi.latency_max = 23;
+    setup_picture(8192, 1024, 8192);
+    for (int k = 0; k < SLICES; k++) begin
+      send_config(k, (longint'(k + 1) << 32) | longint'((4096 - 32 * ((1021 + 16 * k) / 24 + 1)) % 4096));
+    end
+    wait_drained(2000, "configuration");
+    for (int n = 0; n < 4; n++) begin
+      for (int k = 0; k < SLICES; k++) begin
+        send_unit(make_unit(0, 1024 + 16 * k, 128 * n, 4, 5, k, 0, 7, 3, 7, 3));
+      end
+    end
+    wait_drained(12000, "4 KB rows");
+  endtask
+
+  // Lane rate across unit boundaries: random 128x32 units, then the 128x128
+  // units of a unit list. A list given with +unit_list runs alone. This run is
+  // not one of the sign-off's, and tests/run_unit_rate.sh judges its figures.
+  task automatic test_unit_rate();
+    string path;
+    unit_t u;
+    bit own_list;
+    int column, row, refidx, mv0x, mv0y, mv1x, mv1y;
+    path = "tests/cases/unit_rate/units_128x128.txt";
+    own_list = $value$plusargs("unit_list=%s", path);
+
+    // The slave raises rvalid its latency after the AR handshake, and the R
+    // handshake follows a cycle later. Set 23 for 24 cycles between the two.
+    u_axi.latency_min = 23;
+    u_axi.latency_max = 23;
+
+    // 40 four-parameter 128x32 units at random coding-tree units
+    if (!own_list) begin
+      setup_picture(8192, 1024, 11072);
+      wait_drained(2000, "configuration");
+      $display("[%0t] unit_rate: 40 random 128x32 units, 24 cycles from AR to first R handshake", $time);
+      start_measure(units_accepted + 5);
+      for (int n = 0; n < 40; n++) begin
+        column = int'($urandom_range(63));
+        row = int'($urandom_range(7));
+        refidx = int'($urandom_range(15));
+        mv0x = small_vector(1024);
+        mv0y = small_vector(1024);
+        mv1x = mv0x + small_vector(2);
+        mv1y = mv0y + small_vector(2);
+        u = make_unit(0, 128 * column, 128 * row, 7, 5, refidx, 0, mv0x, mv0y, mv1x, mv1y);
+        expect_fallback(u, 0);
+        send_unit(u);
+      end
+      wait_drained(60000, "128x32 units");
+      report_unit_rate("128x32", 5, 40);
+    end
+
+    // the unit list's picture, references and units
+    listed_units.delete();
+    list_height = 7;
+    list_first = 3;
+    read_unit_list(path);
+    if (listed_units.size() == 0) return;
+    wait_drained(2000, "configuration");
+    $display("[%0t] unit_rate: %0d 128x%0d units from %s", $time, listed_units.size(), 1 << list_height, path);
+    start_measure(units_accepted + list_first);
+    foreach (listed_units[n]) send_unit(listed_units[n]);
+    wait_drained(60000, "listed units");
+    report_unit_rate($sformatf("128x%0d", 1 << list_height), list_first, listed_units.size());
+  endtask
+
+  // Send the configuration of a unit list and queue its units. Each line holds
+  // one item, and a line that starts with # is skipped:
+  //   picture WIDTH HEIGHT
+  //   stride BYTES
+  //   base REFERENCE HEX_ADDRESS
+  //   height LOG2   (of the units that follow, 2 to 7, 7 if not given)
+  //   measure FIRST (the first measured unit, 3 if not given)
+  //   unit X Y REFERENCE MV0X MV0Y MV1X MV1Y   (four-parameter, uni-predicted, 128 wide)
+  int list_height;
+  int list_first;
+
+  task automatic read_unit_list(string path);
+    int file, line_number;
+    string line, word;
+    int a, b, c, d, e, f, g;
+    logic [39:0] address;
+    bit good;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("unit_rate: cannot open the unit list %s", path));
+      return;
+    end
+    line_number = 0;
+    while ($fgets(line, file) > 0) begin
+      line_number++;
+      word = "";
+      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") continue;
+      case (word)
+        "picture": good = $sscanf(line, "picture %d %d", a, b) == 2;
+        "stride": good = $sscanf(line, "stride %d", a) == 1;
+        "base": good = $sscanf(line, "base %d %h", a, address) == 2 && a >= 0 && a < 16;
+        "unit": good = $sscanf(line, "unit %d %d %d %d %d %d %d", a, b, c, d, e, f, g) == 7;
+        "height": good = $sscanf(line, "height %d", a) == 1 && a >= 2 && a <= 7;
+        "measure": good = $sscanf(line, "measure %d", a) == 1 && a >= 1;
+        default: good = 1'b0;
+      endcase
+      if (!good) begin
+        fail($sformatf("unit_rate: %s line %0d not understood: %s", path, line_number, line));
+        continue;
+      end
+      case (word)
+        "picture": send_config(17, (longint'(b - 1) << 16) | longint'(a - 1));
+        "stride": send_config(16, a);
+        "base": send_config(a, longint'(address));
+        "height": list_height = a;
+        "measure": list_first = a;
+        default: listed_units.push_back(make_unit(0, a, b, 7, list_height, c, 0, d, e, f, g));
+      endcase
+    end
+    $fclose(file);
+  endtask
+
+  // Print a unit_rate figure with each lane's idle cycles over the measured units.
+  task automatic report_unit_rate(string name, int first, int last);
+    string idle_text, start_text;
+    idle_text = "";
+    start_text = "";
+    for (int l = 0; l < SLICES; l++) begin
+      if (l > 0) begin
+        idle_text = {idle_text, "/"};
+        start_text = {start_text, "/"};
+      end
+      idle_text = {idle_text, $sformatf("%0d", lane_end[l] - lane_start[l] - lane_rows_measured[l])};
+      start_text = {start_text, $sformatf("%0.1f", real'(lane_gap_at_start[l]) / real'(last - first + 1))};
+    end
+    $display("FIGURE unit_rate_%s_subblocks_per_kcycle %0.1f", name, measured_rate());
+    $display("unit_rate %s: units %0d to %0d over %0d cycles, lane idle cycles %s", name, first, last, window_cycles,
+             idle_text);
+    $display("unit_rate %s: lane idle cycles just before the first row of a unit, per unit, %s", name, start_text);
+  endtask
+
   // summary and verdict
   task automatic finish_bench();
     settle_trackers();
@@ -2005,17 +2362,35 @@
     $timeformat(-9, 1, " ns", 12);
     $display("[%0t] test %s, clk period %0.3f ns", $time, test_name, period_ns);
 
+    // Hold tck low through power-up in review, whose first case starts it just before an error beat.
+    if (test_name == "review") u_tap.clock_held = 1'b1;
+
     // Drop rst_n before the first clock edge rather than starting low. The
     // reset is level-sensitive in silicon, but the simulator's model of the
     // synchronizer and its checks act on the falling edge.
     #(period_ns * 0.25);
+    if (test_name == "review") begin
+      // Raise trst_n for 1 ps so that it falls with rst_n. Low from time 0 it
+      // may give no falling edge, and with tck idle a flop that it clears would
+      // then keep its start state.
+      u_tap.trst_n = 1'b1;
+      #0.001;
+      u_tap.trst_n = 1'b0;
+    end
     rst_n = 1'b0;
 
-    // Hold both resets from the start; reset_both releases them at their minimum lengths.
+    // Hold both resets from the start; reset_both releases them at their
+    // minimum lengths. With tck idle, review times trst_n's 4 periods itself.
     fork
       release_core_reset(test_name == "reset_both" ? RESET_CYCLES : RESET_CYCLES + 4);
-      u_tap.release_reset(TRST_CYCLES);
+      if (test_name == "review") begin
+        #(TRST_CYCLES * TCK_PERIOD_NS);
+        u_tap.trst_n = 1'b1;
+      end else begin
+        u_tap.release_reset(TRST_CYCLES);
+      end
     join
+    if (test_name == "review") power_up_status();
     u_tap.to_idle();
     repeat (4) @(posedge clk);
 
@@ -2032,6 +2407,8 @@
       "bist": test_bist();
       "bist_reset": test_bist_reset();
       "review": test_review();
+      "unit_rate": test_unit_rate();
+      "first_ar": test_first_ar();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
@@ -2046,6 +2423,10 @@
       first_beat_pending = 1'b1;
     end else if (m_axi_rvalid && m_axi_rready) begin
       status_model.beat(m_axi_rid, m_axi_rresp, m_axi_rlast);
+      if (m_axi_rresp[1]) begin
+        error_beat_time = $realtime;
+        error_beat_id = m_axi_rid;
+      end
       if (first_beat_pending) first_beat_resp = m_axi_rresp;
       first_beat_pending = 1'b0;
       if (m_axi_rresp[1] && last_beat_error) begin
diff -ruN a/tb/afc_tb_axi.sv b/tb/afc_tb_axi.sv
--- a/tb/afc_tb_axi.sv
+++ b/tb/afc_tb_axi.sv
@@ -48,6 +48,9 @@
   bit faults_together = 1'b0;
   int fault_hold_limit = 1000;
 
+  // Keep every failing burst back while set, so that a test can time its error beat.
+  bit faults_held = 1'b0;
+
   // results
   int errors = 0;
   longint cycle = 0;
@@ -110,6 +113,7 @@
   // A failing burst waits until the rest of its group is open and ready, though
   // never past the hold limit.
   function automatic bit held(burst_t b);
+    if (faults_held && b.fault_resp != 2'b00) return 1'b1;
     if (!faults_together || b.fault_resp == 2'b00) return 1'b0;
     if (cycle - fault_held_since >= longint'(fault_hold_limit)) return 1'b0;
     if (faults.size() > 0) return 1'b1;
diff -ruN a/tb/afc_tb_axi.sv.orig b/tb/afc_tb_axi.sv.orig
--- a/tb/afc_tb_axi.sv.orig
+++ b/tb/afc_tb_axi.sv.orig
@@ -33,6 +33,21 @@
   int arready_long_stall = 0;
   bit rready_may_fall = 1'b0;
 
+  // error responses for chosen bursts, set by the test
+  typedef struct {
+    logic [1:0] resp;
+    int beat;
+    int min_beats;
+    int skip;
+  } fault_t;
+
+  fault_t faults[$];
+
+  // Hold the failing bursts until every queued fault has found its burst, then
+  // send them ahead of the others, one beat of each in turn.
+  bit faults_together = 1'b0;
+  int fault_hold_limit = 1000;
+
   // results
   int errors = 0;
   longint cycle = 0;
@@ -40,6 +55,8 @@
   longint beats_requested = 0;
   longint beats_returned = 0;
   longint inflight_duplicates = 0;
+  int fault_beats = 0;
+  longint error_beats_sent = 0;
   int max_outstanding = 0;
   int inflight[logic [39:0]];
 
@@ -49,6 +66,9 @@
     logic [8:0]  sent;
     logic [4:0]  id;
     logic [63:0] ready_cycle;
+    logic [1:0]  fault_resp;
+    logic        fault_every;
+    logic [8:0]  fault_beat;
   } burst_t;
 
   burst_t bursts[$];
@@ -57,6 +77,9 @@
   int rready_low_cycles = 0;
   int reset_high_cycles = 0;
   int stall_left = 0;
+  int last_fault_id = -1;
+  longint fault_held_since = 0;
+  bit fault_group_open = 1'b0;
 
   logic        ar_held;
   logic [39:0] held_addr;
@@ -68,6 +91,45 @@
     if (errors <= 20) $display("[%0t] AXI CHECK: %s", $time, text);
   endfunction
 
+  // Answer a later burst of at least min_beats beats, after skip such bursts, with resp
+  // on one beat, or on every beat for beat < 0.
+  function automatic void add_fault(logic [1:0] resp, int beat = -1, int min_beats = 1, int skip = 0);
+    fault_t f;
+    f.resp = resp;
+    f.beat = beat;
+    f.min_beats = (beat + 1 > min_beats) ? beat + 1 : min_beats;
+    f.skip = skip;
+    faults.push_back(f);
+  endfunction
+
+  function automatic logic [1:0] beat_resp(burst_t b);
+    if (b.fault_every || b.sent == b.fault_beat) return b.fault_resp;
+    return 2'b00;
+  endfunction
+
+  // A failing burst waits until the rest of its group is open and ready, though
+  // never past the hold limit.
+  function automatic bit held(burst_t b);
+    if (!faults_together || b.fault_resp == 2'b00) return 1'b0;
+    if (cycle - fault_held_since >= longint'(fault_hold_limit)) return 1'b0;
+    if (faults.size() > 0) return 1'b1;
+    foreach (bursts[n]) if (bursts[n].fault_resp != 2'b00 && bursts[n].ready_cycle > 64'(cycle)) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Take the eligible failing burst after the last one sent, so their beats alternate.
+  function automatic int next_fault(int eligible[$]);
+    int first;
+    first = -1;
+    foreach (eligible[n]) begin
+      if (bursts[eligible[n]].fault_resp != 2'b00) begin
+        if (int'(bursts[eligible[n]].id) != last_fault_id) return eligible[n];
+        if (first < 0) first = eligible[n];
+      end
+    end
+    return first;
+  endfunction
+
   function automatic int pick_latency();
     if (latency_max <= latency_min) return latency_min;
     return latency_min + int'($urandom_range(latency_max - latency_min));
@@ -98,6 +160,7 @@
       inflight.delete();
       for (int n = 0; n < 32; n++) id_busy[n] = 1'b0;
       current = -1;
+      last_fault_id = -1;
       rvalid <= 1'b0;
       rlast <= 1'b0;
       arready <= 1'b0;
@@ -137,6 +200,22 @@
         b.sent = '0;
         b.id = arid;
         b.ready_cycle = 64'(cycle + longint'(pick_latency()));
+
+        // Take the next fault. Reset keeps the queue, so a fault can land on the first burst after it.
+        b.fault_resp = 2'b00;
+        b.fault_every = 1'b0;
+        b.fault_beat = '1;
+        if (faults.size() > 0 && int'(arlen) + 1 >= faults[0].min_beats && faults[0].skip > 0) begin
+          faults[0].skip--;
+        end else if (faults.size() > 0 && int'(arlen) + 1 >= faults[0].min_beats) begin
+          b.fault_resp = faults[0].resp;
+          b.fault_every = faults[0].beat < 0;
+          b.fault_beat = 9'(faults[0].beat);
+          void'(faults.pop_front());
+          fault_beats = int'(arlen) + 1;
+          if (!fault_group_open) fault_held_since = cycle;
+          fault_group_open = faults.size() > 0;
+        end
         bursts.push_back(b);
         if (bursts.size() > max_outstanding) max_outstanding = bursts.size();
         for (int n = 0; n <= int'(arlen); n++) begin
@@ -176,10 +255,11 @@
       // next data beat, held stable until taken
       if (!(rvalid && !rready)) begin
         eligible.delete();
-        foreach (bursts[n]) if (bursts[n].ready_cycle <= 64'(cycle)) eligible.push_back(n);
+        foreach (bursts[n]) if (bursts[n].ready_cycle <= 64'(cycle) && !held(bursts[n])) eligible.push_back(n);
         index = -1;
         if (eligible.size() > 0 && int'($urandom_range(99)) >= rvalid_gap_percent) begin
-          if (!interleave && current >= 0) begin
+          if (faults_together) index = next_fault(eligible);
+          if (index < 0 && !interleave && current >= 0) begin
             foreach (bursts[n]) if (int'(bursts[n].id) == current) index = n;
           end
           if (index < 0) begin
@@ -192,7 +272,9 @@
           rdata <= beat_data(a);
           rid <= bursts[index].id;
           rlast <= (bursts[index].sent + 1 == bursts[index].beats);
-          rresp <= 2'b00;
+          rresp <= beat_resp(bursts[index]);
+          if (beat_resp(bursts[index]) != 2'b00) error_beats_sent++;
+          if (bursts[index].fault_resp != 2'b00) last_fault_id = int'(bursts[index].id);
           current = int'(bursts[index].id);
         end else begin
           rvalid <= 1'b0;

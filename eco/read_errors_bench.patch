diff -ruN a/tb/afc_tb.sv b/tb/afc_tb.sv
--- a/tb/afc_tb.sv
+++ b/tb/afc_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BIST_READ = 4'b0100;
+  localparam logic [3:0] IR_AXI_STATUS = 4'b0101;
   localparam logic [31:0] IDCODE = 32'h0AFC_0001;
 
   // clocks and resets
@@ -849,6 +850,82 @@
     return r;
   endfunction
 
+  // AXI read status
+  axi_status_model status_model = new();
+  bit last_beat_error = 1'b0;
+  logic [4:0] last_error_id = '0;
+  int error_runs = 0;
+  int error_switches = 0;
+  bit first_beat_pending = 1'b0;
+  logic [1:0] first_beat_resp = '0;
+  int status_units = 0;
+
+  // Wait until both synchronizers and the echo have passed any earlier event.
+  task automatic settle_status();
+    repeat (4) @(posedge tck);
+    repeat (4) @(posedge clk);
+    status_model.settle();
+  endtask
+
+  task automatic axi_status_scan(output logic [8:0] value);
+    logic [287:0] captured;
+    u_tap.shift_dr(AXI_STATUS_BITS, '0, captured);
+    value = captured[8:0];
+  endtask
+
+  task automatic axi_status_read(output logic [8:0] value);
+    u_tap.shift_ir(IR_AXI_STATUS);
+    axi_status_scan(value);
+  endtask
+
+  // A read near an event may show the value from before it.
+  function automatic void check_status(string label, logic [8:0] value, logic [8:0] want, logic [8:0] previous);
+    if (value === want || value === previous) begin
+      $display("[%0t] AXI_STATUS %s: %s", $time, label, axi_status_text(value));
+    end else if (want === previous) begin
+      fail($sformatf("AXI_STATUS %s: read %b (%s), want %s", label, value, axi_status_text(value),
+                     axi_status_text(want)));
+    end else begin
+      fail($sformatf("AXI_STATUS %s: read %b (%s), want %s or %s", label, value, axi_status_text(value),
+                     axi_status_text(previous), axi_status_text(want)));
+    end
+  endfunction
+
+  task automatic expect_status(string label);
+    logic [8:0] value;
+    settle_status();
+    axi_status_read(value);
+    check_status(label, value, status_model.expected(), status_model.expected());
+  endtask
+
+  // Every queued error response must have found its burst.
+  task automatic check_faults_used(string label);
+    if (u_axi.faults.size() > 0) begin
+      fail($sformatf("stimulus: %s: %0d error responses found no burst", label, u_axi.faults.size()));
+      u_axi.faults.delete();
+    end
+  endtask
+
+  // Every queued error response must have found its burst and sent an error beat.
+  task automatic check_faults_sent(string label, longint sent_before);
+    check_faults_used(label);
+    if (u_axi.error_beats_sent == sent_before) fail($sformatf("stimulus: %s: no error beat sent", label));
+  endtask
+
+  // One small unit, a later burst of which carries resp on the given beat. The
+  // units stay in stripes 0 to 2, so the run's cmd_to_ar figure is unchanged.
+  task automatic send_error_unit(logic [1:0] resp, int beat, string label, int skip = 0);
+    int n;
+    longint sent_before;
+    n = status_units++;
+    sent_before = u_axi.error_beats_sent;
+    u_axi.add_fault(resp, beat, 1, skip);
+    send_unit(make_unit(0, 1024 + 128 * (n % 4) + 16 * (n % 3), 512 + 64 * (n % 5), 4, 4, n % 16, 0,
+                        9 + n, -5, 9 + n, -5));
+    wait_drained(6000, label);
+    check_faults_sent(label, sent_before);
+  endtask
+
   // tests
   task automatic test_workload();
     unit_t u;
@@ -1279,6 +1356,7 @@
     wait_drained(60000, "axi");
     $display("axi: %0d ARs, %0d beats, %0d bursts outstanding at most, %0d beats requested while in flight",
              u_axi.ar_count, u_axi.beats_requested, u_axi.max_outstanding, u_axi.inflight_duplicates);
+    axi_status_errors();
   endtask
 
   task automatic test_lanes();
@@ -1441,6 +1519,7 @@
     setup_picture(7680, 4320, 10240);
     traffic(4, 2);
     wait_drained(30000, "traffic after reset");
+    reset_core_status();
   endtask
 
   task automatic test_reset_both();
@@ -1458,6 +1537,7 @@
     traffic(4, 1);
     send_unit(make_unit(1, 4000, 3000, 5, 6, 9, 0, 11, 12, 40, 20, -20, 60));
     wait_drained(30000, "traffic after both resets");
+    reset_both_status();
   endtask
 
   task automatic test_bist();
@@ -1675,6 +1755,218 @@
     end
   endtask
 
+  // Read-error status in mid-traffic: one failing burst, a second one, then
+  // failing bursts interleaved on consecutive cycles.
+  task automatic axi_status_errors();
+    logic [287:0] captured;
+    unit_t u;
+    int runs_before, switches_before;
+    longint sent_before;
+    $display("[%0t] axi: read error status", $time);
+    expect_status("with no error beat");
+
+    // Check the length, and that an update writes nothing.
+    u_tap.shift_dr(AXI_STATUS_BITS + 2, 288'b101, captured);
+    if (captured[10:9] !== 2'b01) fail($sformatf("AXI_STATUS is not 9 bits long: bits 10:9 shifted out %b, want 01",
+                                                 captured[10:9]));
+    expect_status("after an update");
+
+    // One failing burst of 7 or more beats, DECERR on every beat, among OKAY
+    // bursts. Only wide passes, such as those of a sheared unit, give such bursts.
+    setup_picture(7680, 4320, 10240);
+    wait_drained(2000, "configuration");
+    u_axi.rvalid_gap_percent = 0;
+    sent_before = u_axi.error_beats_sent;
+    u_axi.add_fault(2'b11, -1, 7, 2);
+    u = make_unit(1, 1024, 2048, 5, 7, 13, 0, 10, 40, 10, 40, 10 + 4000, 40 - 2048);
+    expect_fallback(u, 0);
+    send_unit(u);
+    send_unit(make_unit(0, 1536, 900, 7, 4, 2, 0, small_vector(60), small_vector(60), small_vector(60),
+                        small_vector(60)));
+    wait_drained(20000, "one failing burst");
+    check_faults_sent("one failing burst", sent_before);
+    $display("[%0t] axi: DECERR on all %0d beats of one burst", $time, u_axi.fault_beats);
+    expect_status("one burst with DECERR on every beat");
+    if (status_model.more) fail("stimulus: one failing burst set error_more in the model");
+
+    // a second failing burst, SLVERR on its second beat
+    sent_before = u_axi.error_beats_sent;
+    u_axi.add_fault(2'b10, 1, 2, 4);
+    send_unit(make_unit(0, 1536, 1000, 6, 4, 4, 0, 20, 10, 22, 12));
+    wait_drained(20000, "second failing burst");
+    check_faults_sent("second failing burst", sent_before);
+    expect_status("second failing burst");
+    if (!status_model.more) fail("stimulus: the second failing burst left error_more clear in the model");
+
+    // rst_n clears the flags
+    start_core_reset(RESET_CYCLES);
+    expect_status("after rst_n");
+    setup_picture(7680, 4320, 10240);
+    wait_drained(4000, "configuration");
+
+    // Two failing bursts, SLVERR and DECERR on every beat, interleaved with no
+    // gap. The slave holds the first until the second is open and then sends
+    // their beats in turn. Fixed vectors, a fixed latency and in-order OKAY
+    // returns give the same bursts for every seed and simulator.
+    u_axi.latency_min = 60;
+    u_axi.latency_max = 60;
+    u_axi.reorder = 1'b0;
+    u_axi.interleave = 1'b0;
+    u_axi.arready_stall_percent = 0;
+    u_axi.arready_long_stall = 0;
+    u_axi.faults_together = 1'b1;
+    runs_before = error_runs;
+    switches_before = error_switches;
+    sent_before = u_axi.error_beats_sent;
+    u_axi.add_fault(2'b10, -1, 4, 2);
+    u_axi.add_fault(2'b11, -1, 4, 0);
+    for (int n = 0; n < 4; n++) begin
+      send_unit(make_unit(0, 2048 + 128 * n, 600, 7, 5, 4 + n, 0, 23 - 9 * n, -17 + 11 * n, -30 + 7 * n,
+                          41 - 13 * n));
+    end
+    wait_drained(20000, "interleaved failing bursts");
+    u_axi.faults_together = 1'b0;
+    check_faults_sent("interleaved failing bursts", sent_before);
+    $display("[%0t] axi: %0d error beats right behind another, %0d of them on another ID", $time,
+             error_runs - runs_before, error_switches - switches_before);
+    if (error_runs == runs_before) fail("stimulus: no two error beats on consecutive cycles");
+    if (error_switches == switches_before) fail("stimulus: no error beats of two IDs on consecutive cycles");
+    expect_status("interleaved failing bursts");
+  endtask
+
+  // Read-error status around core resets: the first beat after rst_n, reads
+  // during and after rst_n, and error beats in the re-arm window.
+  task automatic reset_core_status();
+    logic [8:0] value;
+    int dropped;
+    $display("[%0t] reset_core: read error status", $time);
+    expect_status("with no error beat");
+
+    // SLVERR on the first beat after rst_n
+    u_axi.latency_min = 1;
+    u_axi.latency_max = 1;
+    u_axi.add_fault(2'b10, 0);
+    start_core_reset(RESET_CYCLES);
+    setup_picture(7680, 4320, 10240);
+    send_unit(make_unit(0, 1024 + 48, 512, 4, 4, 3, 0, 7, 3, 7, 3));
+    wait_drained(6000, "error on the first beat after rst_n");
+    check_faults_used("error on the first beat after rst_n");
+    if (first_beat_resp !== 2'b10) fail($sformatf("stimulus: first beat after rst_n had rresp %b, want 10", first_beat_resp));
+    expect_status("error on the first beat after rst_n");
+
+    // Hold rst_n over a whole read.
+    assert_core_reset();
+    expect_status("during rst_n");
+    release_core_reset(RESET_CYCLES);
+    expect_status("after rst_n");
+
+    // Hold tck, so the error beat after rst_n falls in the re-arm window.
+    setup_picture(7680, 4320, 10240);
+    wait_drained(2000, "configuration");
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 20;
+    send_error_unit(2'b11, 1, "error before the re-arm window", 3);
+    expect_status("error before the re-arm window");
+    u_tap.stop_clock();
+    start_core_reset(RESET_CYCLES);
+    setup_picture(7680, 4320, 10240);
+    dropped = status_model.dropped;
+    send_error_unit(2'b10, 0, "error in the re-arm window", 6);
+    if (status_model.dropped == dropped) fail("stimulus: the error beat with tck held did not fall in the re-arm window");
+    u_tap.start_clock();
+    expect_status("error in the re-arm window");
+    send_error_unit(2'b10, 1, "error after the re-arm", 9);
+    expect_status("error after the re-arm");
+
+    // trst_n arms the status while tck is held.
+    u_tap.stop_clock();
+    start_core_reset(RESET_CYCLES);
+    setup_picture(7680, 4320, 10240);
+    u_tap.trst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    send_error_unit(2'b11, 0, "error with trst_n low and tck held", 17);
+    u_tap.trst_n = 1'b1;
+    u_tap.start_clock();
+    control_value = '0;
+    u_tap.to_idle();
+    expect_status("error with trst_n low and tck held");
+  endtask
+
+  // Read-error status across trst_n alone, and rst_n or trst_n at each phase of a read.
+  task automatic reset_both_status();
+    string phase_names[6] = '{"Capture-DR", "Capture-DR just before the capture edge",
+                              "Shift-DR just after the capture edge", "Shift-DR", "Exit1-DR", "Update-DR"};
+    int phase_edges[6] = '{2, 2, 3, 6, 12, 13};
+    real phase_delays[6] = '{8.0, 18.0, 0.0, 10.0, 10.0, 10.0};
+    logic [8:0] value;
+    logic [8:0] previous;
+    $display("[%0t] reset_both: read error status", $time);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 20;
+    expect_status("with no error beat");
+    send_error_unit(2'b11, 0, "error before trst_n", 5);
+    expect_status("error before trst_n");
+
+    // trst_n alone keeps the core's flags.
+    u_tap.hold_reset(TRST_CYCLES);
+    control_value = '0;
+    u_tap.to_idle();
+    axi_status_read(value);
+    check_status("first read after trst_n", value, status_model.expected(), status_model.expected());
+    expect_status("after trst_n");
+
+    // rst_n at each phase, after which the settled read is zero
+    foreach (phase_names[p]) begin
+      if (!status_model.seen) begin
+        setup_picture(7680, 4320, 10240);
+        send_error_unit(p % 2 ? 2'b10 : 2'b11, p % 2, "error before rst_n", 2 * p + 1);
+        settle_status();
+        if (!status_model.seen) fail("stimulus: no error recorded before the read");
+      end
+      u_tap.shift_ir(IR_AXI_STATUS);
+      previous = status_model.expected();
+      fork
+        axi_status_scan(value);
+        begin
+          repeat (phase_edges[p]) @(posedge tck);
+          #(phase_delays[p]);
+          assert_core_reset();
+        end
+      join
+      if (phase_edges[p] < 3) begin
+        check_status($sformatf("rst_n in %s", phase_names[p]), value, status_model.expected(), previous);
+      end else begin
+        check_status($sformatf("rst_n in %s", phase_names[p]), value, previous, previous);
+      end
+      release_core_reset(RESET_CYCLES);
+      expect_status($sformatf("after rst_n in %s", phase_names[p]));
+    end
+
+    // trst_n at each phase; a read cut before its last bit is not checked
+    setup_picture(7680, 4320, 10240);
+    send_error_unit(2'b10, 1, "error before trst_n", 12);
+    settle_status();
+    foreach (phase_names[p]) begin
+      u_tap.shift_ir(IR_AXI_STATUS);
+      previous = status_model.expected();
+      fork
+        axi_status_scan(value);
+        begin
+          repeat (phase_edges[p]) @(posedge tck);
+          #(phase_delays[p]);
+          u_tap.trst_n = 1'b0;
+          repeat (TRST_CYCLES) @(posedge tck);
+          @(negedge tck);
+          u_tap.trst_n = 1'b1;
+        end
+      join
+      if (phase_edges[p] >= 12) check_status($sformatf("trst_n in %s", phase_names[p]), value, previous, previous);
+      control_value = '0;
+      u_tap.to_idle();
+      expect_status($sformatf("after trst_n in %s", phase_names[p]));
+    end
+  endtask
+
   // summary and verdict
   task automatic finish_bench();
     settle_trackers();
@@ -1745,4 +2037,30 @@
     finish_bench();
   end
 
+  // Feed every accepted R beat to the status model and count back-to-back
+  // error beats. The status processes come last, so the processes above keep
+  // their random seeds and the released stimulus stays the same.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      last_beat_error = 1'b0;
+      first_beat_pending = 1'b1;
+    end else if (m_axi_rvalid && m_axi_rready) begin
+      status_model.beat(m_axi_rid, m_axi_rresp, m_axi_rlast);
+      if (first_beat_pending) first_beat_resp = m_axi_rresp;
+      first_beat_pending = 1'b0;
+      if (m_axi_rresp[1] && last_beat_error) begin
+        error_runs++;
+        if (m_axi_rid != last_error_id) error_switches++;
+      end
+      last_beat_error = m_axi_rresp[1];
+      last_error_id = m_axi_rid;
+    end else begin
+      last_beat_error = 1'b0;
+    end
+  end
+
+  always @(negedge rst_n) status_model.core_reset();
+  always @(negedge trst_n) status_model.trst(1'b1);
+  always @(posedge trst_n) status_model.trst(1'b0);
+
 endmodule
diff -ruN a/tb/afc_tb_axi.sv b/tb/afc_tb_axi.sv
--- a/tb/afc_tb_axi.sv
+++ b/tb/afc_tb_axi.sv
@@ -32,6 +32,21 @@
   int arready_stall_percent = 0;
   int arready_long_stall = 0;
 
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
@@ -39,6 +54,8 @@
   longint beats_requested = 0;
   longint beats_returned = 0;
   longint inflight_duplicates = 0;
+  int fault_beats = 0;
+  longint error_beats_sent = 0;
   int max_outstanding = 0;
   int inflight[logic [39:0]];
 
@@ -48,6 +65,9 @@
     logic [8:0]  sent;
     logic [4:0]  id;
     logic [63:0] ready_cycle;
+    logic [1:0]  fault_resp;
+    logic        fault_every;
+    logic [8:0]  fault_beat;
   } burst_t;
 
   burst_t bursts[$];
@@ -56,6 +76,9 @@
   int rready_low_cycles = 0;
   int reset_high_cycles = 0;
   int stall_left = 0;
+  int last_fault_id = -1;
+  longint fault_held_since = 0;
+  bit fault_group_open = 1'b0;
 
   logic        ar_held;
   logic [39:0] held_addr;
@@ -67,6 +90,45 @@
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
@@ -96,6 +158,7 @@
       inflight.delete();
       for (int n = 0; n < 32; n++) id_busy[n] = 1'b0;
       current = -1;
+      last_fault_id = -1;
       rvalid <= 1'b0;
       rlast <= 1'b0;
       arready <= 1'b0;
@@ -135,6 +198,22 @@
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
@@ -174,10 +253,11 @@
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
@@ -190,7 +270,9 @@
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
diff -ruN a/tb/afc_tb_tap.sv b/tb/afc_tb_tap.sv
--- a/tb/afc_tb_tap.sv
+++ b/tb/afc_tb_tap.sv
@@ -25,12 +25,29 @@
     trst_n = 1'b0;
   end
 
+  // tck stays low while held, and resumes on its own grid
+  bit clock_held = 1'b0;
+
   // Start off the core clock grid to keep the two clocks unrelated.
   initial begin
     #3.217;
-    forever #(TCK_PERIOD / 2) tck = ~tck;
+    forever begin
+      #(TCK_PERIOD / 2);
+      if (tck || !clock_held) tck = ~tck;
+    end
   end
 
+  task automatic stop_clock();
+    clock_held = 1'b1;
+    if (tck) @(negedge tck);
+    #(TCK_PERIOD);
+  endtask
+
+  task automatic start_clock();
+    clock_held = 1'b0;
+    @(posedge tck);
+  endtask
+
   // One clock with the given TMS and TDI; returns TDO sampled at the rising edge.
   task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
     @(negedge tck);
diff -ruN a/model/afc_model_pkg.sv b/model/afc_model_pkg.sv
--- a/model/afc_model_pkg.sv
+++ b/model/afc_model_pkg.sv
@@ -513,6 +513,75 @@
     return 1;
   endfunction
 
+  // AXI_STATUS read-error register
+  localparam int AXI_STATUS_BITS = 9;
+
+  function automatic logic [8:0] axi_status_value(bit seen, bit more, logic [4:0] id, logic [1:0] resp);
+    if (!seen) return '0;
+    return {id, resp, more, 1'b1};
+  endfunction
+
+  function automatic string axi_status_text(logic [8:0] value);
+    return $sformatf("seen %b more %b rresp %b rid %0d", value[0], value[1], value[3:2], value[8:4]);
+  endfunction
+
+  // The bench reports the accepted R beats, the core resets and the points at
+  // which the TAP side has settled or been reset. Arming is exact only at those
+  // points, so a test keeps error beats away from the re-arm window unless it
+  // holds tck still.
+  class axi_status_model;
+    bit seen = 1'b0;
+    bit more = 1'b0;
+    logic [4:0] id = '0;
+    logic [1:0] resp = '0;
+    bit first_open = 1'b0;
+    bit tap_copy = 1'b0;
+    bit tap_reset = 1'b0;
+    int dropped = 0;
+
+    function bit armed();
+      return tap_reset || !tap_copy;
+    endfunction
+
+    function void beat(logic [4:0] rid, logic [1:0] rresp, bit rlast);
+      if (rresp[1]) begin
+        if (!seen && armed()) begin
+          seen = 1'b1;
+          id = rid;
+          resp = rresp;
+          first_open = !rlast;
+        end else if (seen && (rid != id || !first_open)) begin
+          more = 1'b1;
+        end else if (!seen) begin
+          dropped++;
+        end
+      end
+
+      // close the first failing burst
+      if (seen && rid == id && rlast) first_open = 1'b0;
+    endfunction
+
+    function void core_reset();
+      seen = 1'b0;
+      more = 1'b0;
+      first_open = 1'b0;
+    endfunction
+
+    // tck has run for the settling time with trst_n high
+    function void settle();
+      tap_copy = seen && !tap_reset;
+    endfunction
+
+    function void trst(bit asserted);
+      tap_reset = asserted;
+      if (asserted) tap_copy = 1'b0;
+    endfunction
+
+    function logic [8:0] expected();
+      return axi_status_value(seen, more, id, resp);
+    endfunction
+  endclass
+
   function automatic string row_text(logic [103:0] data);
     return $sformatf("first=%0d last=%0d k=%0d fy=%0d fx=%0d pix=%h",
                      data[103], data[102], data[101:98], data[97:94], data[93:90], data[89:0]);

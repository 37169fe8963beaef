// Coalescer unit testbench

module afc_coalescer_tb;
  import afc_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // device under test
  logic [8*REQ_W-1:0] req_lanes;
  logic [7:0]         req_credit;
  logic               unit_accept;
  logic               id_available;
  logic               idle;
  logic [16*40-1:0]   ref_base;
  logic [15:0]        stride;
  logic               arvalid;
  logic               arready;
  logic [39:0]        araddr;
  logic [7:0]         arlen;
  logic [2:0]         arsize;
  logic [1:0]         arburst;
  logic [4:0]         arid;
  logic               rvalid;
  logic [255:0]       rdata;
  logic [1:0]         rresp;
  logic               rlast;
  logic [4:0]         rid;
  logic               rready;
  logic [RET_W-1:0]   ret_bus;

  afc_coalescer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_lanes_i    (req_lanes),
    .req_credit_o   (req_credit),
    .unit_accept_i  (unit_accept),
    .id_available_o (id_available),
    .idle_o         (idle),
    .ref_base_i     (ref_base),
    .stride_i       (stride),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_arid     (arid),
    .m_axi_rvalid   (rvalid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rid      (rid),
    .rready_o       (rready),
    .ret_o          (ret_bus)
  );

  int cycle = 0;
  int errors = 0;
  bit break_check = 1'b0;
  bit trace = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a failed check
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // picture memory: every 32-byte word holds a pattern of its own address
  function automatic logic [255:0] word_at(input logic [39:0] address);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = address[36:5] * 32'h9E37_79B1 + 32'(k) * 32'h0100_0193;
    end
    return word;
  endfunction

  function automatic logic [39:0] beat_address(input int refidx, input int row, input int beat);
    return ref_base[40*refidx +: 40] + 40'(row) * 40'(stride) + 40'(beat) * 40'd32;
  endfunction

  function automatic int beat_key(input int refidx, input int row, input int beat);
    return (refidx << 22) | (row << 9) | beat;
  endfunction

  // ---------------------------------------------------------------------
  // slice models: one request queue and credit counter per lane

  typedef struct {
    bit first;
    int tag;
    int refidx;
    int row;
    int beat;
    int nbeats;
    int not_before;
  } request_t;

  request_t lane_queue [8][$];
  int       credits [8];
  int       sent_count = 0;
  int       last_send_cycle [8];

  // beats each sent request still waits for, by key: list of send cycles
  int       needed [int][$];
  bit       ever_requested [int];

  task automatic send(input int lane, input bit first, input int tag, input int refidx,
                      input int row, input int beat, input int nbeats, input int delay);
    request_t request;
    request.first = first;
    request.tag = tag;
    request.refidx = refidx;
    request.row = row;
    request.beat = beat;
    request.nbeats = nbeats;
    request.not_before = cycle + 1 + delay;
    lane_queue[lane].push_back(request);
  endtask

  always @(posedge clk) begin
    req_t word;
    for (int j = 0; j < 8; j++) begin
      word = '0;
      if (!rst_n) begin
        credits[j] = AFC_REQ_CREDITS;
      end else begin
        if (req_credit[j]) begin
          credits[j]++;
          if (credits[j] > AFC_REQ_CREDITS) begin
            fail($sformatf("lane %0d credit above %0d", j, AFC_REQ_CREDITS));
          end
        end
        if (lane_queue[j].size() > 0 && credits[j] > 0 && cycle + 1 >= lane_queue[j][0].not_before) begin
          request_t request;
          request = lane_queue[j].pop_front();
          credits[j]--;
          word.valid = 1'b1;
          word.first = request.first;
          word.tag = 3'(request.tag);
          word.refidx = 4'(request.refidx);
          word.row = 13'(request.row);
          word.beat = 9'(request.beat);
          word.nbeats = 5'(request.nbeats);
          sent_count++;
          last_send_cycle[j] = cycle + 1;
          for (int b = request.beat; b < request.beat + request.nbeats; b++) begin
            needed[beat_key(request.refidx, request.row, b)].push_back(cycle + 1);
            ever_requested[beat_key(request.refidx, request.row, b)] = 1'b1;
          end
        end
      end
      req_lanes[REQ_W*j +: REQ_W] <= word;
    end
  end

  // ---------------------------------------------------------------------
  // return broadcast checks

  int ret_count = 0;

  always @(posedge clk) begin
    ret_t beat_word;
    logic [255:0] expected;
    int key;
    beat_word = ret_t'(ret_bus);
    if (rst_n && beat_word.valid) begin
      ret_count++;
      expected = word_at(beat_address(beat_word.refidx, beat_word.row, beat_word.beat));
      if (break_check && ret_count == 1) begin
        expected[0] = ~expected[0];
      end
      if (beat_word.data !== expected) begin
        fail($sformatf("ret data for ref %0d row %0d beat %0d does not match its address",
                       beat_word.refidx, beat_word.row, beat_word.beat));
      end
      key = beat_key(beat_word.refidx, beat_word.row, beat_word.beat);
      if (!ever_requested.exists(key)) begin
        fail($sformatf("ret beat ref %0d row %0d beat %0d was never requested",
                       beat_word.refidx, beat_word.row, beat_word.beat));
      end

      // A beat only serves requests sent before the cycle it is broadcast in.
      if (needed.exists(key)) begin
        int keep [$];
        keep.delete();
        foreach (needed[key][i]) begin
          if (needed[key][i] >= cycle) begin
            keep.push_back(needed[key][i]);
          end
        end
        needed[key] = keep;
        if (keep.size() == 0) begin
          needed.delete(key);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // AXI slave model

  typedef struct {
    int          id;
    logic [39:0] address;
    int          length;
    int          sent;
    int          ready_cycle;
  } burst_t;

  typedef struct {
    logic [39:0] address;
    int          length;
    int          id;
    int          cycle;
  } ar_record_t;

  burst_t     bursts [$];
  ar_record_t ar_log [$];
  int         ar_ready_percent = 100;
  int         r_valid_percent = 100;
  int         r_latency_max = 4;
  bit         r_hold = 1'b0;
  int         r_budget = -1;
  int         outstanding_peak = 0;
  logic       arvalid_seen;
  logic       arready_seen;
  logic [52:0] ar_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      arvalid_seen <= 1'b0;
      arready_seen <= 1'b0;
    end else begin
      // AR must hold while it waits
      if (arvalid_seen && !arready_seen && (!arvalid || {araddr, arlen, arid} != ar_seen)) begin
        fail("read address changed while waiting for arready");
      end
      arvalid_seen <= arvalid;
      arready_seen <= arready;
      ar_seen <= {araddr, arlen, arid};

      if (trace && (arvalid || rvalid)) begin
        $display("cycle %0d: arvalid %b arready %b arid %0d arlen %0d, rvalid %b rid %0d rlast %b",
                 cycle, arvalid, arready, arid, arlen, rvalid, rid, rlast);
      end
      if (arvalid && arready) begin
        burst_t burst;
        ar_record_t record;
        if (araddr[4:0] != 5'd0 || arsize != 3'd5 || arburst != 2'b01) begin
          fail("read address is not an aligned INCR burst of 32-byte beats");
        end
        if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096) begin
          fail($sformatf("burst at %h, %0d beats, crosses 4 KB", araddr, int'(arlen) + 1));
        end
        foreach (bursts[i]) begin
          if (bursts[i].id == int'(arid)) begin
            fail($sformatf("ID %0d reused while outstanding", arid));
          end
        end
        burst.id = int'(arid);
        burst.address = araddr;
        burst.length = int'(arlen) + 1;
        burst.sent = 0;
        burst.ready_cycle = cycle + 1 + int'($urandom_range(r_latency_max, 0));
        bursts.push_back(burst);
        if (bursts.size() > outstanding_peak) begin
          outstanding_peak = bursts.size();
        end
        record.address = araddr;
        record.length = int'(arlen) + 1;
        record.id = int'(arid);
        record.cycle = cycle;
        ar_log.push_back(record);
      end
      arready <= int'($urandom_range(99, 0)) < ar_ready_percent;
    end
  end

  // Beats come from a random ready burst each cycle, so IDs interleave and finish
  // out of order.
  always @(posedge clk) begin
    int ready_list [$];
    int pick;
    ready_list.delete();
    rvalid <= 1'b0;
    rlast <= 1'b0;
    rresp <= 2'b00;
    if (rst_n) begin
      if (rvalid && !rready) begin
        fail("rready low outside reset");
      end
      foreach (bursts[i]) begin
        if (bursts[i].ready_cycle <= cycle) begin
          ready_list.push_back(i);
        end
      end
      if (!r_hold && r_budget != 0 && ready_list.size() > 0
          && int'($urandom_range(99, 0)) < r_valid_percent) begin
        pick = ready_list[$urandom_range(ready_list.size() - 1, 0)];
        rvalid <= 1'b1;
        rid <= 5'(bursts[pick].id);
        rdata <= word_at(bursts[pick].address + 40'(bursts[pick].sent) * 40'd32);
        bursts[pick].sent++;
        if (r_budget > 0) begin
          r_budget--;
        end
        if (bursts[pick].sent == bursts[pick].length) begin
          rlast <= 1'b1;
          bursts.delete(pick);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // helpers for the directed tests

  int accepted_units = 0;

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Accept in the cycle after availability was sampled, as the parser does from
  // its registered ready.
  task automatic accept_unit(output int tag);
    if (!id_available) begin
      fail("unit accepted while id_available_o is low");
    end
    tag = accepted_units % 8;
    accepted_units++;
    @(posedge clk);
    unit_accept <= 1'b1;
    @(posedge clk);
    unit_accept <= 1'b0;
  endtask

  // wait until every lane queue, the coalescer and the slave are empty
  task automatic drain(input int limit);
    int waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (idle && bursts.size() == 0 && !rvalid && !ret_bus[RET_W-1]) begin
        bit queues_empty = 1'b1;
        for (int j = 0; j < 8; j++) begin
          if (lane_queue[j].size() != 0) begin
            queues_empty = 1'b0;
          end
        end
        if (queues_empty) begin
          step(2);
          return;
        end
      end
    end
    fail($sformatf("coalescer not idle after %0d cycles", limit));
  endtask

  task automatic check_ar(input int index, input int refidx, input int row, input int beat, input int nbeats);
    logic [39:0] expected;
    expected = beat_address(refidx, row, beat);
    if (index >= ar_log.size()) begin
      fail($sformatf("expected AR %0d (beat %0d, %0d beats) was not issued", index, beat, nbeats));
    end else if (ar_log[index].address != expected || ar_log[index].length != nbeats) begin
      fail($sformatf("AR %0d is %h, %0d beats; expected %h, %0d beats", index,
                     ar_log[index].address, ar_log[index].length, expected, nbeats));
    end
  endtask

  task automatic check_ar_count(input int count, input string what);
    if (ar_log.size() != count) begin
      fail($sformatf("%s: %0d ARs, expected %0d", what, ar_log.size(), count));
    end
  endtask

  // ---------------------------------------------------------------------
  // tests

  task automatic test_latency();
    int tag;
    int sent;
    int waited;
    $display("test latency: lone first request");
    ar_log.delete();
    accept_unit(tag);
    send(3, 1'b1, tag, 2, 10, 5, 3, 0);
    @(posedge clk);
    sent = last_send_cycle[3];
    waited = 0;
    while (!arvalid && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    $display("  request in cycle %0d, arvalid in cycle %0d", sent, cycle);
    if (cycle - sent > 4) begin
      fail($sformatf("first request reached arvalid after %0d cycles, limit 4", cycle - sent));
    end
    drain(200);
    check_ar_count(1, "latency");
    check_ar(0, 2, 10, 5, 3);
  endtask

  task automatic test_join();
    $display("test join: eight lanes, one row, one cycle");
    ar_log.delete();
    r_hold = 1'b1;
    for (int j = 0; j < 8; j++) begin
      send(j, 1'b0, 0, 1, 20, 10 + j % 3, 6, 2);
    end
    step(20);
    check_ar_count(1, "same-cycle join");
    check_ar(0, 1, 20, 10, 8);
    r_hold = 1'b0;
    drain(200);

    $display("test join: eight lanes, one row, back to back");
    ar_log.delete();
    r_hold = 1'b1;
    for (int j = 0; j < 8; j++) begin
      send(j, 1'b0, 0, 1, 21, 10, 6, 2 + j);
    end
    step(24);
    check_ar_count(1, "back-to-back requests");
    check_ar(0, 1, 21, 10, 6);
    r_hold = 1'b0;
    drain(200);
  endtask

  task automatic test_bypass();
    $display("test bypass: overlapping requests in consecutive cycles");
    ar_log.delete();
    r_hold = 1'b1;
    send(0, 1'b0, 0, 4, 30, 0, 4, 2);
    send(1, 1'b0, 0, 4, 30, 2, 4, 3);
    send(2, 1'b0, 0, 4, 30, 1, 2, 4);
    send(3, 1'b0, 0, 4, 30, 3, 6, 5);
    step(24);
    check_ar_count(3, "bypass");
    check_ar(0, 4, 30, 0, 4);
    check_ar(1, 4, 30, 4, 2);

    // Trim takes one step at each end, so beats 4 and 5 of the second burst are fetched again.
    check_ar(2, 4, 30, 4, 5);
    r_hold = 1'b0;
    drain(200);
  endtask

  task automatic test_broadcast_not_covering();
    $display("test trim: beats already broadcast do not cover");
    ar_log.delete();
    r_hold = 1'b1;
    r_latency_max = 0;
    send(0, 1'b0, 0, 5, 40, 40, 8, 0);
    step(12);
    r_budget = 4;
    r_hold = 1'b0;
    step(12);
    send(1, 1'b0, 0, 5, 40, 40, 8, 0);
    step(12);
    check_ar_count(2, "broadcast beats");
    check_ar(1, 5, 40, 40, 4);
    r_budget = -1;
    r_latency_max = 4;
    drain(200);
  endtask

  // A beat that enters the broadcast while the request sits between compare and trim
  // must not cover it. Each offset lands the first beat in a different stage.
  // The second request leaves one cycle late to match the read channel register,
  // which holds every beat for a cycle ahead of the broadcast.
  task automatic test_return_before_trim();
    $display("test trim: a beat broadcast between compare and trim does not cover");
    ar_log.delete();
    r_latency_max = 0;
    for (int offset = 0; offset < 8; offset++) begin
      r_hold = 1'b1;
      send(0, 1'b0, 0, 3, 70 + offset, 60, 4, 0);
      step(10);
      send(1, 1'b0, 0, 3, 70 + offset, 60, 2, 1);
      step(offset);
      r_budget = 1;
      r_hold = 1'b0;
      step(12);
      r_budget = -1;
      drain(200);
    end

    // Offsets that return beat 60 before the second request reaches its trim must
    // fetch it again, and the later ones find it pending.
    $display("  %0d ARs for 8 pairs", ar_log.size());
    if (ar_log.size() < 11 || ar_log.size() > 15) begin
      fail($sformatf("%0d ARs for 8 pairs of requests", ar_log.size()));
    end
    r_latency_max = 4;
  endtask

  // A joined request that carries the first requests of two units consumes both
  // reservations and issues one AR.
  task automatic test_joined_firsts();
    int tag_a;
    int tag_b;
    $display("test join of two units' first requests");
    ar_log.delete();
    r_hold = 1'b1;
    accept_unit(tag_a);
    accept_unit(tag_b);
    step(2);
    send(4, 1'b1, tag_a, 11, 90, 10, 3, 0);
    send(5, 1'b1, tag_b, 11, 90, 12, 3, 0);
    step(12);
    check_ar_count(1, "joined first requests");
    check_ar(0, 11, 90, 10, 5);
    if (u_dut.awaiting != '0) begin
      fail($sformatf("reservations left after the joined first request: %b", u_dut.awaiting));
    end
    if (int'(u_dut.spare) != AFC_AXI_IDS - 1) begin
      fail($sformatf("%0d spare IDs with one burst out, expected %0d", u_dut.spare, AFC_AXI_IDS - 1));
    end
    r_hold = 1'b0;
    drain(200);
  endtask

  // The coalescer turns idle only after the last beat has passed the slices.
  task automatic test_idle_after_return();
    int last_beat;
    int idle_cycle;
    $display("test idle waits for the return bus");
    r_latency_max = 0;
    send(2, 1'b0, 0, 12, 5, 0, 2, 0);
    last_beat = -1;
    idle_cycle = -1;
    for (int c = 0; c < 40 && idle_cycle < 0; c++) begin
      @(posedge clk);
      if (ret_bus[RET_W-1]) begin
        last_beat = cycle;
      end else if (last_beat >= 0 && idle) begin
        idle_cycle = cycle;
      end
    end
    $display("  last beat broadcast in cycle %0d, idle in cycle %0d", last_beat, idle_cycle);
    if (last_beat < 0 || idle_cycle - last_beat < 6) begin
      fail("idle before the last beat left the return bus");
    end
    r_latency_max = 4;
    drain(200);
  endtask

  task automatic test_split();
    logic [39:0] saved_base;
    $display("test 4 KB split and long joined request");
    ar_log.delete();
    saved_base = ref_base[40*6 +: 40];
    ref_base[40*6 +: 40] = 40'h12_3456_7000 - 40'd96;
    send(0, 1'b0, 0, 6, 0, 0, 6, 0);
    drain(200);
    check_ar_count(2, "4 KB split");
    check_ar(0, 6, 0, 0, 3);
    check_ar(1, 6, 0, 3, 3);

    ar_log.delete();
    send(1, 1'b0, 0, 6, 0, 120, 28, 0);
    send(2, 1'b0, 0, 6, 0, 130, 28, 0);
    send(3, 1'b0, 0, 6, 0, 140, 28, 0);
    drain(200);
    check_ar_count(2, "long joined split");
    check_ar(0, 6, 0, 120, 11);
    check_ar(1, 6, 0, 131, 37);
    ref_base[40*6 +: 40] = saved_base;
  endtask

  task automatic test_long_trim();
    $display("test trim of long requests");
    ar_log.delete();
    r_hold = 1'b1;
    send(0, 1'b0, 0, 9, 50, 200, 20, 0);
    step(10);
    send(1, 1'b0, 0, 9, 50, 200, 24, 0);
    step(10);
    send(2, 1'b0, 0, 9, 50, 204, 12, 0);
    step(10);
    check_ar_count(2, "long trim");
    check_ar(0, 9, 50, 200, 20);
    check_ar(1, 9, 50, 220, 4);
    r_hold = 1'b0;
    drain(300);
  endtask

  task automatic test_reservation();
    int tag_a;
    int tag_b;
    int sent;
    int waited;
    int issued;
    $display("test ID reservation");
    ar_log.delete();
    r_hold = 1'b1;
    accept_unit(tag_a);
    accept_unit(tag_b);

    // flood seven lanes with ordinary requests on distinct rows
    for (int n = 0; n < 56; n++) begin
      send(n % 7, 1'b0, 0, 7, 100 + n, 0, 2, 0);
    end
    step(120);
    issued = ar_log.size();
    $display("  %0d ordinary bursts issued with two IDs reserved", issued);
    if (issued > AFC_AXI_IDS - 2) begin
      fail($sformatf("ordinary requests took %0d IDs with two reserved", issued));
    end
    if (!id_available) begin
      fail("id_available_o low with a spare ID");
    end

    // a first request still goes out at once
    send(7, 1'b1, tag_a, 7, 200, 0, 2, 0);
    @(posedge clk);
    sent = last_send_cycle[7];
    waited = 0;
    while (ar_log.size() == issued && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    $display("  first request in cycle %0d, AR accepted in cycle %0d", sent, ar_log[$].cycle);
    if (ar_log[$].cycle - sent > 4) begin
      fail("first request waited behind ordinary requests");
    end
    check_ar(issued, 7, 200, 0, 2);

    // take the last spare ID, then the other unit uses its reservation
    step(4);
    if (!id_available) begin
      fail("id_available_o low before the last spare ID is reserved");
    end
    begin
      int tag_c;
      accept_unit(tag_c);
      step(1);
      if (id_available) begin
        fail("id_available_o high with every free ID reserved");
      end
      send(7, 1'b1, tag_b, 7, 201, 0, 2, 0);
      send(7, 1'b1, tag_c, 7, 202, 0, 2, 0);
      step(10);
      check_ar(issued + 1, 7, 201, 0, 2);
      check_ar(issued + 2, 7, 202, 0, 2);
      if (id_available) begin
        fail("id_available_o high while every ID is in use");
      end
    end
    r_hold = 1'b0;
    drain(1000);
    if (!id_available) begin
      fail("id_available_o low after every burst returned");
    end
    check_ar_count(56 + 3, "reservation");
  endtask

  task automatic test_first_priority();
    int tag;
    int sent;
    int found;
    logic [39:0] expected;
    $display("test first request against ordinary traffic");
    ar_log.delete();
    r_latency_max = 2;
    accept_unit(tag);
    for (int n = 0; n < 84; n++) begin
      send(n % 7, 1'b0, 0, 8, 400 + n, 0, 1, 0);
    end
    step(12);
    send(7, 1'b1, tag, 8, 600, 0, 1, 0);
    @(posedge clk);
    sent = last_send_cycle[7];
    expected = beat_address(8, 600, 0);
    step(12);
    found = -1;
    foreach (ar_log[i]) begin
      if (ar_log[i].address == expected) begin
        found = ar_log[i].cycle;
      end
    end
    $display("  first request in cycle %0d, AR accepted in cycle %0d", sent, found);
    if (found < 0 || found - sent > 4) begin
      fail("first request waited behind ordinary heads");
    end
    drain(1000);
    r_latency_max = 4;
  endtask

  // Use up the IDs with ordinary bursts on lane 7 so that the other heads wait for
  // an ID, then check that a head older than the rest by two age steps of 8 cycles
  // leaves first.
  task automatic test_grant_order();
    int rows [7] = '{506, 503, 510, 511, 512, 514, 515};
    int place [7];
    $display("test grant order: a lane that has fallen behind goes first");
    ar_log.delete();
    r_hold = 1'b1;
    for (int n = 0; n < 40; n++) begin
      send(7, 1'b0, 0, 13, 540 + n, 0, 1, 0);
    end
    step(60);
    send(6, 1'b0, 0, 13, 506, 0, 1, 0);
    step(16);
    send(3, 1'b0, 0, 13, 503, 0, 1, 0);
    step(16);
    for (int j = 0; j < 6; j++) begin
      if (j != 3) begin
        send(j, 1'b0, 0, 13, 510 + j, 0, 1, 0);
      end
    end
    step(4);
    $display("  %0d bursts issued before the returns", ar_log.size());
    r_hold = 1'b0;
    drain(1000);

    // find each waiting head's AR
    foreach (rows[n]) begin
      place[n] = -1;
      foreach (ar_log[i]) begin
        if (ar_log[i].address == beat_address(13, rows[n], 0)) begin
          place[n] = i;
        end
      end
    end
    $display("  ARs of the waiting heads at %p", place);
    for (int n = 1; n < 7; n++) begin
      if (place[n] < 0 || place[n] < place[n == 1 ? 0 : 1]) begin
        fail($sformatf("row %0d left at AR %0d, before the older row %0d at AR %0d", rows[n], place[n],
                       rows[n == 1 ? 0 : 1], place[n == 1 ? 0 : 1]));
      end
    end
  endtask

  task automatic test_rate();
    int span;
    $display("test sustained rate: one-beat requests on eight lanes");
    ar_log.delete();
    r_latency_max = 2;
    for (int n = 0; n < 320; n++) begin
      send(n % 8, 1'b0, 0, 10, 800 + n, n % 40, 1, 0);
    end
    drain(2000);
    check_ar_count(320, "sustained rate");
    span = ar_log[$].cycle - ar_log[0].cycle + 1;
    $display("  %0d ARs in %0d cycles", ar_log.size(), span);
    if (ar_log.size() * 100 < span * 95) begin
      fail($sformatf("sustained AR rate %0d per 100 cycles, below 95", ar_log.size() * 100 / span));
    end
    r_latency_max = 4;
  endtask

  task automatic test_random(input int length);
    int units_left = 0;
    int unit_tag = 0;
    int next_unit = 0;
    $display("test random traffic: %0d cycles", length);
    ar_ready_percent = 70;
    r_valid_percent = 80;
    r_latency_max = 30;
    for (int c = 0; c < length; c++) begin
      // start a unit now and then; its first requests go on free lanes
      if (c >= next_unit && units_left == 0 && id_available) begin
        accept_unit(unit_tag);
        units_left = 1 + int'($urandom_range(2, 0));
        next_unit = c + 40;
      end
      for (int j = 0; j < 8; j++) begin
        if (lane_queue[j].size() < 2 && $urandom_range(99, 0) < 20) begin
          int row;
          int beat;
          bit first;
          row = int'($urandom_range(5, 0));
          beat = int'($urandom_range(60, 0));
          first = units_left > 0 && lane_queue[j].size() == 0;
          if (first) begin
            units_left--;
          end
          send(j, first, unit_tag, int'($urandom_range(1, 0)), 300 + row, beat,
               1 + int'($urandom_range(27, 0)), 0);
        end
      end
      @(posedge clk);
    end
    ar_ready_percent = 100;
    r_valid_percent = 100;
    drain(5000);
    r_latency_max = 4;
  endtask

  // ---------------------------------------------------------------------
  // main sequence

  initial begin
    break_check = $test$plusargs("break");
    trace = $test$plusargs("trace");
    req_lanes = '0;
    unit_accept = 1'b0;
    rvalid = 1'b0;
    rlast = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    stride = 16'h4000;
    for (int r = 0; r < 16; r++) begin
      ref_base[40*r +: 40] = 40'h10_0000_0000 + 40'(r) * 40'h0100_0000 + 40'(r) * 40'h20;
    end
    for (int j = 0; j < 8; j++) begin
      last_send_cycle[j] = 0;
    end

    $display("reset");
    rst_n = 1'b0;
    step(6);
    rst_n <= 1'b1;
    step(2);
    if (!idle || !id_available) begin
      fail("coalescer not idle with IDs available after reset");
    end

    test_latency();
    test_join();
    test_bypass();
    test_broadcast_not_covering();
    test_return_before_trim();
    test_joined_firsts();
    test_idle_after_return();
    test_split();
    test_long_trim();
    test_reservation();
    test_first_priority();
    test_grant_order();
    test_rate();
    test_random(4000);

    // final balance
    for (int j = 0; j < 8; j++) begin
      if (credits[j] != AFC_REQ_CREDITS) begin
        fail($sformatf("lane %0d ends with %0d credits", j, credits[j]));
      end
    end
    if (needed.size() != 0) begin
      foreach (needed[key]) begin
        fail($sformatf("ref %0d row %0d beat %0d requested but never broadcast after the request",
                       key >> 22, (key >> 9) & 13'h1fff, key & 9'h1ff));
      end
    end
    $display("%0d requests sent, %0d beats broadcast, peak %0d bursts outstanding",
             sent_count, ret_count, outstanding_peak);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "coalescer testbench failed");
    end
  end

  // overall time limit
  initial begin
    #200000;
    $fatal(1, "time limit reached");
  end

endmodule

// Early pass hold testbench

module afc_hold_tb;
  import afc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // descriptor table of one slice
  logic         open;
  logic         open_half;
  logic [12:0]  open_row;
  logic [7:0]   open_word;
  logic         table_free;
  logic [1:0]   table_empty;
  logic         pass_open;
  logic         pass_half;
  logic         pass_armed;
  logic         arm;
  logic         arm_half;
  ret_t         ret;
  logic [1:0]   fill_we;
  logic [7:0]   fill_addr [2];
  logic [119:0] fill_data0;
  logic [119:0] fill_data1;

  afc_desc_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .open_i            (open),
    .open_half_i       (open_half),
    .open_row_i        (open_row),
    .open_word_i       (open_word),
    .free_o            (table_free),
    .empty_o           (table_empty),
    .pass_open_i       (pass_open),
    .pass_half_i       (pass_half),
    .pass_armed_i      (pass_armed),
    .pass_refidx_i     (4'd3),
    .pass_beat_first_i (9'd10),
    .pass_beats_i      (5'd2),
    .arm_i             (arm),
    .arm_half_i        (arm_half),
    .ret_i             (ret),
    .fill_we_o         (fill_we),
    .fill_addr_o       (fill_addr),
    .fill_data0_o      (fill_data0),
    .fill_data1_o      (fill_data1)
  );

  // coalescer with its read channel
  req_t [7:0]         lane;
  logic [7:0]         req_credit;
  logic [7:0]         arm_lane;
  logic               arvalid;
  logic [39:0]        araddr;
  logic [7:0]         arlen;
  logic [2:0]         arsize;
  logic [1:0]         arburst;
  logic [4:0]         arid;
  logic               rvalid;
  logic [255:0]       rdata;
  logic               rlast;
  logic [4:0]         rid;
  logic               rready;
  logic [RET_W-1:0]   ret_bus;
  logic               beat_valid;
  logic [4:0]         beat_id;
  logic [1:0]         beat_resp;
  logic               beat_last;
  logic               id_available;
  logic               idle;

  afc_coalescer u_coalescer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .req_lanes_i    (lane),
    .req_credit_o   (req_credit),
    .arm_i          (arm_lane),
    .unit_accept_i  (1'b0),
    .id_available_o (id_available),
    .idle_o         (idle),
    .ref_base_i     ('0),
    .stride_i       (16'd4096),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_arid     (arid),
    .m_axi_rvalid   (rvalid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (rlast),
    .m_axi_rid      (rid),
    .rready_o       (rready),
    .ret_o          (ret_bus),
    .beat_valid_o   (beat_valid),
    .beat_id_o      (beat_id),
    .beat_resp_o    (beat_resp),
    .beat_last_o    (beat_last)
  );

  // Slave: each burst's beats follow its AR after a delay, in AR order, and a
  // beat waits while rready is low
  typedef struct {
    int         ready_at;
    logic [4:0] id;
    int         beats;
  } burst_t;

  burst_t bursts[$];
  int     latency = 8;
  int     sent = 0;

  // Update the slave after the edge, and drive its outputs from registers, so
  // that the design samples this cycle's beat.
  always @(posedge clk) begin
    #0.1;
    if (rvalid && rready_seen) begin
      sent++;
      if (sent == bursts[0].beats) begin
        void'(bursts.pop_front());
        sent = 0;
      end
    end
    if (arvalid_seen) bursts.push_back('{cycle + latency, arid_seen, arlen_seen + 1});
    rvalid = (bursts.size() != 0) && (cycle >= bursts[0].ready_at);
    rid = (bursts.size() != 0) ? bursts[0].id : '0;
    rlast = (bursts.size() != 0) && (sent == bursts[0].beats - 1);
    rdata = 256'(sent);
  end

  logic       rready_seen;
  logic       arvalid_seen;
  logic [4:0] arid_seen;
  int         arlen_seen;

  always @(posedge clk) begin
    rready_seen <= rready;
    arvalid_seen <= arvalid;
    arid_seen <= arid;
    arlen_seen <= int'(arlen);
  end

  initial begin
    rvalid = 1'b0;
    rid = '0;
    rlast = 1'b0;
    rdata = '0;
  end

  // The stimulus changes at the falling edge, where the clock gates' latches
  // are open, and the design samples it at the rising edge.

  // Place one request on a lane for a cycle
  task automatic send_request(input int slice, input bit hold, input int row, input int beat, input int beats);
    req_t r;
    r = '0;
    r.valid = 1'b1;
    r.hold = hold;
    r.refidx = 4'd1;
    r.row = 13'(row);
    r.beat = 9'(beat);
    r.nbeats = 5'(beats);
    lane[slice] <= r;
    @(negedge clk);
    lane[slice] <= '0;
  endtask

  // Beats of row 0 that reach the return broadcast, and those that reach it
  // after the top has seen slice 0 arm, which alone slice 0 can take
  ret_t broadcast;
  bit   broadcast_seen [64];
  bit   late_seen [64];
  bit   slice0_armed;

  assign broadcast = ret_t'(ret_bus);

  always @(posedge clk) begin
    if (broadcast.valid && broadcast.row == 0 && broadcast.beat < 64) begin
      broadcast_seen[broadcast.beat] = 1'b1;
      if (slice0_armed) late_seen[broadcast.beat] = 1'b1;
    end
    if (arm_lane[0]) slice0_armed = 1'b1;
  end

  // writes into the buffer halves
  int write_count [2];
  int write_word [2][8];

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (fill_we[h] && write_count[h] < 8) begin
        write_word[h][write_count[h]] <= int'(fill_addr[h]);
        write_count[h] <= write_count[h] + 1;
      end
    end
  end

  // An unarmed pass takes no beat, and takes it once armed
  task automatic check_arming();
    $display("arming: an unarmed pass's entry ignores its beat");
    write_count = '{0, 0};
    @(negedge clk);
    pass_open <= 1'b1;
    pass_half <= 1'b1;
    pass_armed <= 1'b0;
    open <= 1'b1;
    open_half <= 1'b1;
    open_row <= 13'd40;
    open_word <= 8'd6;
    @(negedge clk);
    pass_open <= 1'b0;
    open <= 1'b0;

    // the matching beats while unarmed
    ret <= '{valid: 1'b1, refidx: 4'd3, row: 13'd40, beat: 9'd10, data: '1};
    @(negedge clk);
    ret <= '{valid: 1'b1, refidx: 4'd3, row: 13'd40, beat: 9'd11, data: '1};
    @(negedge clk);
    ret <= '0;
    repeat (3) @(negedge clk);
    if (write_count[0] != 0 || write_count[1] != 0) fail("an unarmed pass wrote a beat");
    if (table_empty[1]) fail("the unarmed entry closed without its beats");

    // arm, then the same beats again
    arm <= 1'b1;
    arm_half <= 1'b1;
    @(negedge clk);
    arm <= 1'b0;
    ret <= '{valid: 1'b1, refidx: 4'd3, row: 13'd40, beat: 9'd10, data: '1};
    @(negedge clk);
    ret <= '{valid: 1'b1, refidx: 4'd3, row: 13'd40, beat: 9'd11, data: '1};
    @(negedge clk);
    ret <= '0;
    repeat (3) @(negedge clk);
    if (write_count[0] != 0 || write_count[1] != 2 || write_word[1][0] != 6 || write_word[1][1] != 7) begin
      fail($sformatf("the armed pass wrote %0d and %0d beats, not words 6 and 7 of half 1", write_count[0], write_count[1]));
    end
    if (!table_empty[1]) fail("the armed entry did not close");
  endtask

  // A held request of slice 0 that is trimmed against slice 1's held burst
  // keeps that burst's beats back until slice 0 arms, also when slice 1 arms
  // while the request sits in the trim stage.
  task automatic check_trim_hold(input int offset);
    broadcast_seen = '{default: 1'b0};
    late_seen = '{default: 1'b0};
    slice0_armed = 1'b0;

    // slice 1's held burst, beats 4 to 11 of row 0, whose first beat then
    // waits in the input buffer, slice 0's held request for beats 4 to 13,
    // and slice 1's arm offset cycles later
    send_request(1, 1'b1, 0, 4, 8);
    repeat (20) @(negedge clk);
    send_request(0, 1'b1, 0, 4, 10);
    repeat (offset) @(negedge clk);
    arm_lane[1] <= 1'b1;
    @(negedge clk);
    arm_lane[1] <= 1'b0;
    repeat (30) @(negedge clk);

    // arm slice 0 and let every beat arrive
    arm_lane[0] <= 1'b1;
    @(negedge clk);
    arm_lane[0] <= 1'b0;
    repeat (40) @(negedge clk);

    for (int b = 4; b < 14; b++) begin
      if (!broadcast_seen[b]) fail($sformatf("offset %0d: beat %0d of row 0 never reached the broadcast", offset, b));
    end

    for (int b = 4; b < 14; b++) begin
      if (!late_seen[b]) fail($sformatf("offset %0d: beat %0d reached the broadcast only before slice 0 armed", offset, b));
    end
  endtask

  initial begin
    lane = '0;
    arm_lane = '0;
    open = 1'b0;
    open_half = 1'b0;
    open_row = '0;
    open_word = '0;
    pass_open = 1'b0;
    pass_half = 1'b0;
    pass_armed = 1'b0;
    arm = 1'b0;
    arm_half = 1'b0;
    ret = '0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    check_arming();

    // Sweep slice 1's arm, so that it meets the held request's trim in every
    // cycle around it.
    $display("trim hold: a held request trimmed against another slice's held burst");
    for (int offset = 0; offset < 12; offset++) begin
      check_trim_hold(offset);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule

// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES = 4;
  localparam logic [31:0] IDCODE = 32'h0AFC_0001;
  localparam real TCK_PERIOD = 20.0;

  // Every register and input starts at X
  logic          clk;
  logic          rst_n;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          trst_n;
  logic          cmd_valid;
  logic [127:0]  cmd_data;
  logic          m_axi_arready;
  logic          m_axi_rvalid;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic [4:0]    m_axi_rid;
  logic [7:0]    lane_credit;
  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;

  wire           cmd_ready;
  wire           m_axi_arvalid;
  wire [39:0]    m_axi_araddr;
  wire [7:0]     m_axi_arlen;
  wire [2:0]     m_axi_arsize;
  wire [1:0]     m_axi_arburst;
  wire [4:0]     m_axi_arid;
  wire           m_axi_rready;
  wire [103:0]   lane_data [8];
  wire [7:0]     lane_valid;
  wire           tdo;
  wire [35:0]    scan_out;

  int errors = 0;
  int core_checks = 0;
  bit in_reset = 1'b0;
  bit released = 1'b0;
  bit tap_released = 1'b0;
  bit start_seen = 1'b0;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock of 0.943 ns, split on the 1 ps grid
  initial begin
    #1;
    clk = 1'b0;
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // Test clock, off the core clock's grid
  initial begin
    #3.217;
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  task automatic report_x(input string name, input logic value, input string when);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("reset_xcheck_tb: %s is %b %s, at %0.3f ns", name, value, when, $realtime);
      end
    end
  endtask

  // Check the control outputs on every core clock edge. During reset only
  // the two ready outputs, which the asynchronous assertion forces low.
  always @(posedge clk) begin
    if (in_reset && !start_seen) begin
      $display("reset_xcheck_tb: %0d of 11 control outputs unknown at the first clock edge",
               $countbits({cmd_ready, m_axi_arvalid, m_axi_rready, lane_valid}, 'x, 'z));
      start_seen = 1'b1;
    end
    if (in_reset) begin
      if (cmd_ready !== 1'b0) begin
        errors++;
        $display("reset_xcheck_tb: cmd_ready is %b in reset, at %0.3f ns", cmd_ready, $realtime);
      end
      if (m_axi_rready !== 1'b0) begin
        errors++;
        $display("reset_xcheck_tb: m_axi_rready is %b in reset, at %0.3f ns", m_axi_rready, $realtime);
      end
    end
    if (released) begin
      string when;
      when = core_checks == 0 ? "in the first cycle after reset" : "after reset";
      report_x("cmd_ready", cmd_ready, when);
      report_x("m_axi_arvalid", m_axi_arvalid, when);
      report_x("m_axi_rready", m_axi_rready, when);
      for (int lane = 0; lane < 8; lane++) begin
        report_x($sformatf("lane%0d_valid", lane), lane_valid[lane], when);
      end
      core_checks++;
    end
  end

  // Check tdo where the TAP's receiver samples it, on every rising test clock
  always @(posedge tck) begin
    if (tap_released) begin
      report_x("tdo", tdo, "after the TAP reset");
    end
  end

  // Step the TAP on the falling edge and return tdo from the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    logic unused;
    logic [31:0] idcode;

    // Keep the design's assertions off until release, because a disable
    // condition of !rst_n does not hold while the slices' reset is still X
    // from the start.
    $assertoff(0, dut);

    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    in_reset = 1'b1;

    // Hold the data of the command and read channels at X, since no valid
    // qualifies them, and every handshake input idle
    cmd_valid = 1'b0;
    cmd_data = 'x;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = 'x;
    m_axi_rresp = 'x;
    m_axi_rlast = 'x;
    m_axi_rid = 'x;
    lane_credit = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("reset_xcheck_tb: rst_n and trst_n asserted from X");

    // Release the core reset after its minimum length, and the TAP reset after its own
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
        released = 1'b1;
        $asserton(0, dut);
        $display("reset_xcheck_tb: rst_n released after %0d clk cycles, at %0.3f ns", RESET_CYCLES, $realtime);
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        tap_released = 1'b1;
        $display("reset_xcheck_tb: trst_n released after %0d tck cycles, at %0.3f ns", TAP_RESET_CYCLES, $realtime);
      end
    join

    // Shift the instruction selected by the TAP reset out of its data register
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, idcode[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    $display("reset_xcheck_tb: tdo shifted %h out of the data register", idcode);
    if (idcode !== IDCODE) begin
      errors++;
      $display("reset_xcheck_tb: the TAP shifted %h after reset, want the IDCODE %h", idcode, IDCODE);
    end

    repeat (16) @(posedge clk);
    $display("reset_xcheck_tb: %0d core cycles checked after reset", core_checks);
    if (errors == 0 && core_checks > 0) begin
      $display("reset_xcheck_tb: PASS");
    end else begin
      $error("reset_xcheck_tb: FAIL, %0d unknown or wrong values", errors);
    end
    $finish;
  end

endmodule

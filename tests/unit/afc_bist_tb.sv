// BIST unit testbench

`timescale 1ps/1ps

module afc_bist_tb;
  import afc_pkg::*;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BIST_READ   = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // one run's readout allows this many empty reads in a row
  localparam int EMPTY_READ_LIMIT = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  logic tdo;

  bist_ctl_t  ctl;
  logic [7:0] hold;
  logic [7:0] so;
  logic [7:0] shift;
  logic [7:0] next;

  int errors = 0;
  bit bad_check = 0;

  // clocks, clk at 0.943 ns and tck at 20 ns with an offset
  initial begin
    forever begin
      #471 clk = 1'b1;
      #472 clk = 1'b0;
    end
  end

  initial begin
    #3137;
    forever begin
      #10000 tck = 1'b1;
      #10000 tck = 1'b0;
    end
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog expired");
    $fatal(1, "watchdog");
  end

  // device under test
  afc_bist_top dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .tck     (tck),
    .tms     (tms),
    .tdi     (tdi),
    .trst_n  (trst_n),
    .tdo     (tdo),
    .ctl_o   (ctl),
    .hold_i  (hold),
    .so_i    (so),
    .shift_o (shift),
    .next_o  (next)
  );

  // slices behind pipeline registers of different depths each way
  for (genvar s = 0; s < 8; s++) begin : g_slice
    localparam int DOWN_DEPTH = 1 + (s % 6);
    localparam int UP_DEPTH = 6 - (s % 6);

    logic [5:0]   shift_line;
    logic [5:0]   next_line;
    bist_ctl_t    ctl_line [6];
    logic [5:0]   hold_line;
    logic [5:0]   so_line;
    logic [3:0]   rst_line;
    logic         slice_rst_n;
    logic         hold_out;
    logic         so_out;
    logic         bist_sel;
    logic [3:0]   ce;
    logic [3:0]   we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic [511:0] rdata_mem;
    logic [511:0] rdata;
    logic [7:0]   read_addr [4];

    always_ff @(posedge clk) begin
      shift_line <= {shift_line[4:0], shift[s]};
      next_line <= {next_line[4:0], next[s]};
      hold_line <= {hold_line[4:0], hold_out};
      so_line <= {so_line[4:0], so_out};
      rst_line <= {rst_line[2:0], rst_n};
      ctl_line[0] <= ctl;
      for (int stage = 1; stage < 6; stage++) begin
        ctl_line[stage] <= ctl_line[stage - 1];
      end
    end

    assign slice_rst_n = rst_line[s / 2];
    assign hold[s] = hold_line[UP_DEPTH - 1];
    assign so[s] = so_line[UP_DEPTH - 1];

    afc_mbist u_mbist (
      .clk        (clk),
      .rst_n      (slice_rst_n),
      .slice_id   (3'(s)),
      .ctl_i      (ctl_line[DOWN_DEPTH - 1]),
      .shift_i    (shift_line[DOWN_DEPTH - 1]),
      .next_i     (next_line[DOWN_DEPTH - 1]),
      .hold_o     (hold_out),
      .so_o       (so_out),
      .bist_sel_o (bist_sel),
      .ce_o       (ce),
      .we_o       (we),
      .addr_o     (addr),
      .wdata_o    (wdata),
      .rdata_i    (rdata)
    );

    for (genvar m = 0; m < 4; m++) begin : g_mem
      afc_sram u_sram (
        .clk   (clk),
        .ce    (ce[m]),
        .we    (we[m]),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata_mem[128*m +: 128])
      );

      // track the read address for the injected cell fault
      always_ff @(posedge clk) begin
        if (ce[m]) begin
          read_addr[m] <= addr;
        end
      end

      // slice 3, macros 1 and 2: bit 5 of word 7 reads as 0
      if (s == 3 && (m == 1 || m == 2)) begin : g_fault
        always_comb begin
          rdata[128*m +: 128] = rdata_mem[128*m +: 128];
          if (read_addr[m] == 8'd7) begin
            rdata[128*m + 5] = 1'b0;
          end
        end
      end else begin : g_good
        assign rdata[128*m +: 128] = rdata_mem[128*m +: 128];
      end
    end
  end

  // checks
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("[%0t] MISS %s", $time, message);
    end
  endtask

  // The record register must not move while the TAP can still see req high.
  logic [RECORD_W-1:0] record_previous;
  logic capture_window;
  logic req_previous;

  always @(posedge clk) begin
    if (capture_window && dut.record !== record_previous) begin
      check(0, "record register changed while req was visible to the TAP");
    end
    if (dut.req_clk && !req_previous && (dut.ack_clk || dut.req_echo)) begin
      check(0, "req raised while ack or the req echo was still high");
    end
    record_previous <= dut.record;
    capture_window <= dut.req_clk || dut.req_tck;
    req_previous <= dut.req_clk;
  end

  // TAP driver, tms and tdi change on the falling edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int index = 0; index < cycles; index++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset();
    logic unused;
    for (int index = 0; index < 5; index++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, value[index], captured[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift a data register from Run-Test/Idle and back. A core reset pulse can be
  // given after shift bit reset_at, while the TAP holds the captured record.
  task automatic scan_dr(input int length, input logic [274:0] value, output logic [274:0] captured,
                         input int reset_at);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], captured[index]);
      if (index == reset_at) begin
        fork
          pulse_reset(20);
        join_none
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic pulse_reset(input int cycles);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic read_dr(input logic [3:0] instruction, input int length, output logic [274:0] captured);
    logic [3:0] ir_captured;
    scan_ir(instruction, ir_captured);
    scan_dr(length, '0, captured, -1);
  endtask

  // BIST_CTRL is read by writing it, so a read shifts the value it wants to keep
  task automatic write_ctrl(input bist_ctl_t value, output logic [274:0] captured);
    logic [3:0] ir_captured;
    scan_ir(IR_BIST_CTRL, ir_captured);
    scan_dr($bits(bist_ctl_t), 275'(value), captured, -1);
  endtask

  task automatic read_status(output logic [3:0] status);
    logic [274:0] captured;
    read_dr(IR_BIST_STATUS, 4, captured);
    status = captured[3:0];
  endtask

  // expected records
  function automatic logic [RECORD_W-1:0] fail_record(input int slice, input int macro, input int element,
                                                      input int address, input logic [127:0] data,
                                                      input logic [127:0] expected);
    return {expected, data, 8'(address), 3'(element), 2'(macro), 3'(slice), 2'b01};
  endfunction

  function automatic logic [RECORD_W-1:0] done_record(input int slice, input logic [31:0] counts);
    return {128'd0, 96'd0, counts, 8'd0, 3'd0, 2'd0, 3'(slice), 2'b10};
  endfunction

  function automatic logic read_value(input int element);
    return (element == 2) || (element == 4);
  endfunction

  logic [RECORD_W-1:0] expected_fails [$];
  logic [RECORD_W-1:0] expected_done [8];

  // forced fail and the injected cell fault of slice 3
  task automatic plan_run(input int force_slice, input int force_macro, input int force_element,
                          input int force_address);
    logic [127:0] stuck_data;
    logic [31:0] counts [8];
    int check_address;
    expected_fails.delete();
    for (int slice = 0; slice < 8; slice++) begin
      counts[slice] = '0;
    end
    stuck_data = {128{1'b1}};
    stuck_data[5] = 1'b0;
    for (int element = 1; element <= 5; element++) begin
      if (read_value(element)) begin
        expected_fails.push_back(fail_record(3, 1, element, 7, stuck_data, {128{1'b1}}));
        expected_fails.push_back(fail_record(3, 2, element, 7, stuck_data, {128{1'b1}}));
        counts[3][15:8] = counts[3][15:8] + 8'd1;
        counts[3][23:16] = counts[3][23:16] + 8'd1;
      end
    end
    check_address = bad_check ? (force_address ^ 1) : force_address;
    expected_fails.push_back(fail_record(force_slice, force_macro, force_element, check_address,
                                         {128{read_value(force_element)}},
                                         {128{!read_value(force_element)}}));
    counts[force_slice][8*force_macro +: 8] = counts[force_slice][8*force_macro +: 8] + 8'd1;
    for (int slice = 0; slice < 8; slice++) begin
      expected_done[slice] = done_record(slice, counts[slice]);
    end
  endtask

  // Read records through BIST_READ until every slice is done. Records of one
  // slice must come in march order, and nothing may come twice.
  task automatic read_run(input string name);
    logic [274:0] captured;
    logic [RECORD_W-1:0] record;
    logic [3:0] ir_captured;
    bit done_seen [8];
    int empty_reads;
    int fails_seen;
    int done_count;
    int found;
    empty_reads = 0;
    fails_seen = 0;
    done_count = 0;
    for (int slice = 0; slice < 8; slice++) begin
      done_seen[slice] = 0;
    end
    scan_ir(IR_BIST_READ, ir_captured);
    while (done_count < 8 && empty_reads < EMPTY_READ_LIMIT) begin
      scan_dr(275, '0, captured, -1);
      if (!captured[0]) begin
        empty_reads++;
        continue;
      end
      empty_reads = 0;
      record = captured[274:1];
      if (record[1:0] == 2'b10) begin
        check(!done_seen[record[4:2]], $sformatf("%s: second done record from slice %0d", name, record[4:2]));
        check(record == expected_done[record[4:2]], $sformatf("%s: done record of slice %0d is %h", name,
                                                              record[4:2], record));
        found = 0;
        foreach (expected_fails[index]) begin
          if (expected_fails[index][4:2] == record[4:2]) begin
            found++;
          end
        end
        check(found == 0, $sformatf("%s: slice %0d done with %0d fail records missing", name, record[4:2], found));
        done_seen[record[4:2]] = 1;
        done_count++;
        $display("[%0t] %s: done record from slice %0d", $time, name, record[4:2]);
      end else begin
        found = -1;
        foreach (expected_fails[index]) begin
          if (found < 0 && expected_fails[index][4:2] == record[4:2]) begin
            found = index;
          end
        end
        if (found >= 0 && expected_fails[found] == record) begin
          expected_fails.delete(found);
          fails_seen++;
          $display("[%0t] %s: fail record slice %0d macro %0d element M%0d address %0d", $time, name,
                   record[4:2], record[6:5], record[9:7], record[17:10]);
        end else begin
          check(0, $sformatf("%s: unexpected record %h", name, record));
        end
      end
    end
    check(done_count == 8, $sformatf("%s: %0d done records of 8", name, done_count));
    check(expected_fails.size() == 0, $sformatf("%s: %0d fail records not seen", name, expected_fails.size()));
    scan_dr(275, '0, captured, -1);
    check(!captured[0], $sformatf("%s: record left after the done records", name));
    $display("[%0t] %s: %0d fail and %0d done records read", $time, name, fails_seen, done_count);
  endtask

  function automatic bist_ctl_t make_ctrl(input bit run, input bit force_en, input int slice, input int macro,
                                          input int element, input int address);
    bist_ctl_t value;
    value.run = run;
    value.force_en = force_en;
    value.force_slice = 3'(slice);
    value.force_macro = 2'(macro);
    value.force_elem = 3'(element);
    value.force_addr = 8'(address);
    return value;
  endfunction

  task automatic wait_pending(input string name);
    logic [3:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[3] && polls < 200) begin
      read_status(status);
      polls++;
    end
    check(status[3], $sformatf("%s: no record became pending", name));
  endtask

  task automatic check_engines_idle(input string name);
    check(!dut.req_clk, $sformatf("%s: req still high", name));
    check(shift == 0 && next == 0, $sformatf("%s: shift or next pulsing", name));
    check(!ctl.run, $sformatf("%s: run still high in clk", name));
    check(hold == 0, $sformatf("%s: a slice still holds a record", name));
    check(g_slice[0].ce == 0 && g_slice[3].ce == 0 && g_slice[5].ce == 0 && g_slice[7].ce == 0,
          $sformatf("%s: SRAM still enabled", name));
    check(!g_slice[0].bist_sel && !g_slice[7].bist_sel, $sformatf("%s: BIST select still high", name));
  endtask

  initial begin
    logic [274:0] captured;
    logic [3:0] ir_captured;
    logic [3:0] status;
    logic [RECORD_W-1:0] held;

    bad_check = $test$plusargs("bad_check");

    // power-up, both resets together
    $display("[%0t] power-up reset", $time);
    repeat (6) @(posedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    // IDCODE on the first scan after trst_n
    $display("[%0t] IDCODE and BYPASS", $time);
    tap_idle(1);
    scan_dr(32, '0, captured, -1);
    check(captured[31:0] == 32'h0AFC_0001, $sformatf("IDCODE read %h", captured[31:0]));
    scan_ir(IR_BYPASS, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR capture %b", ir_captured));
    scan_dr(8, 275'hA5, captured, -1);
    check(captured[7:0] == 8'h4A, $sformatf("BYPASS returned %h", captured[7:0]));
    read_status(status);
    check(status == 4'b0000, $sformatf("idle status %b", status));

    // run 1: forced fail on slice 5, macro 2, M3, address 0x5A
    $display("[%0t] run 1: forced fail and cell fault", $time);
    plan_run(5, 2, 3, 8'h5A);
    write_ctrl(make_ctrl(1, 1, 5, 2, 3, 8'h5A), captured);
    write_ctrl(make_ctrl(1, 1, 5, 2, 3, 8'h5A), captured);
    check(captured[17:0] == 18'(make_ctrl(1, 1, 5, 2, 3, 8'h5A)), "BIST_CTRL read back");
    read_run("run 1");
    read_status(status);
    check(status == 4'b0111, $sformatf("run 1: status %b", status));

    // core reset while the TAP is shifting a captured record
    $display("[%0t] core reset during a record scan", $time);
    write_ctrl(make_ctrl(0, 0, 0, 0, 0, 0), captured);
    write_ctrl(make_ctrl(1, 1, 0, 3, 5, 8'hFF), captured);
    wait_pending("reset in scan");
    scan_ir(IR_BIST_READ, ir_captured);
    held = dut.record;
    scan_dr(275, '0, captured, 100);
    check(captured[0], "reset in scan: the scan did not capture a valid record");
    check(captured[274:1] == held, $sformatf("reset in scan: captured record %h differs from the held %h",
                                             captured[274:1], held));
    check(dut.record == held, "reset in scan: held record changed by the reset");
    check(!dut.u_tap.ack_o, "reset in scan: ack raised for a request the reset dropped");
    tap_idle(400);
    scan_dr(275, '0, captured, -1);
    check(!captured[0], "reset in scan: a record came after the core reset");
    read_status(status);
    check(status == 4'b0001, $sformatf("reset in scan: status %b", status));

    // core reset just after the acknowledge
    $display("[%0t] core reset after the acknowledge", $time);
    write_ctrl(make_ctrl(0, 0, 0, 0, 0, 0), captured);
    write_ctrl(make_ctrl(1, 1, 0, 3, 5, 8'hFF), captured);
    wait_pending("reset after ack");
    scan_ir(IR_BIST_READ, ir_captured);
    scan_dr(275, '0, captured, -1);
    pulse_reset(16);
    check(captured[0], "reset after ack: the scan did not capture a valid record");
    tap_idle(20);
    check(!dut.u_tap.ack_o, "reset after ack: ack still high");
    check(dut.u_seq.state == 3'd1, "reset after ack: readout did not return to select");
    tap_idle(400);
    scan_dr(275, '0, captured, -1);
    check(!captured[0], "reset after ack: record repeated or new record after the core reset");

    // run 2 from a clean start after both core resets
    $display("[%0t] run 2: forced fail on slice 0 at the last read", $time);
    write_ctrl(make_ctrl(0, 0, 0, 0, 0, 0), captured);
    plan_run(0, 3, 5, 8'hFF);
    write_ctrl(make_ctrl(1, 1, 0, 3, 5, 8'hFF), captured);
    read_run("run 2");

    // trst_n during a run
    $display("[%0t] trst_n during a run", $time);
    write_ctrl(make_ctrl(0, 0, 0, 0, 0, 0), captured);
    write_ctrl(make_ctrl(1, 1, 2, 1, 4, 8'h10), captured);
    wait_pending("trst");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    check_engines_idle("trst");
    trst_n = 1'b1;
    tap_idle(1);
    scan_dr(32, '0, captured, -1);
    check(captured[31:0] == 32'h0AFC_0001, $sformatf("trst: IDCODE read %h", captured[31:0]));
    read_dr(IR_BIST_CTRL, 18, captured);
    check(captured[17:0] == 18'd0, "trst: BIST_CTRL not cleared");
    read_dr(IR_BIST_READ, 275, captured);
    check(!captured[0], "trst: record still pending");
    read_status(status);
    check(status == 4'b0000, $sformatf("trst: status %b", status));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
    end
    $finish;
  end

endmodule

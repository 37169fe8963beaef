// Test access port driver for the testbench

`timescale 1ns/1ps

module afc_tb_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam real TCK_PERIOD = 20.0;
  localparam int MAX_BITS = 288;

  int errors = 0;

  // Update-DR marker of a marked scan, high for half a period from the falling edge in Update-DR
  logic dr_update = 1'b0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  end

  // Start off the core clock grid to keep the two clocks unrelated.
  initial begin
    #3.217;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // One clock with the given TMS and TDI; returns TDO sampled at the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic release_reset(input int cycles);
    repeat (cycles) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic hold_reset(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Pass Capture-DR straight to Exit1-DR and Update-DR, shifting nothing.
  task automatic capture_update_dr();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Pass Capture-IR straight to Exit1-IR and Update-IR, which loads the captured 0001 (IDCODE).
  task automatic capture_update_ir();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Reach Run-Test/Idle from any state.
  task automatic to_idle();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Leave Shift through Exit1 and Pause for two clocks, then return to Shift by Exit2.
  task automatic pause_shift();
    logic unused;
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // The instruction register captures 01 in its two low bits.
  task automatic shift_ir(input logic [3:0] value, input bit pause = 1'b0);
    logic unused;
    logic [3:0] captured;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int n = 0; n < 4; n++) begin
      step(n == 3 || (pause && n == 1), value[n], captured[n]);
      if (pause && n == 1) pause_shift();
    end
    if (captured[1:0] !== 2'b01) begin
      errors++;
      $display("[%0t] TAP CHECK: instruction register captured %b, want xx01", $time, captured);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift a data register of the given length, LSB first, and update it.
  // With pause set, the shift stops in Pause-DR after the bit in the middle.
  task automatic shift_dr(input int length, input logic [MAX_BITS-1:0] value,
                          output logic [MAX_BITS-1:0] captured, input bit mark = 1'b0,
                          input bit pause = 1'b0);
    logic unused;
    logic bit_out;
    bit stop;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int n = 0; n < length; n++) begin
      stop = pause && n == length / 2 && n < length - 1;
      step(n == length - 1 || stop, value[n], bit_out);
      captured[n] = bit_out;
      if (stop) pause_shift();
    end
    step(1'b1, 1'b0, unused);
    if (mark) fork
      begin
        @(negedge tck);
        dr_update = 1'b1;
        @(posedge tck);
        dr_update = 1'b0;
      end
    join_none
    step(1'b0, 1'b0, unused);
  endtask

endmodule

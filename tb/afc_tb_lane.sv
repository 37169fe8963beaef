// Window lane receiver for the testbench

`timescale 1ns/1ps

module afc_tb_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_valid,
  output logic         lane_credit,
  input  int           stall_percent,
  input  int           long_stall_cycles,
  input  int           long_stall_per_mille,
  output int           errors
);

  localparam int DEPTH = 8;

  // results
  longint received = 0;
  longint consumed = 0;
  int held = 0;
  int max_held = 0;

  longint consumed_seen = 0;
  int stall_left = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 10) $display("[%0t] LANE %0d CHECK: %s", $time, LANE, text);
  endfunction

  initial begin
    lane_credit = 1'b0;
    errors = 0;
  end

  // A credit returned in cycle t can carry a row valid in cycle t+1, which is
  // sampled at the edge after, so a row may use only credits two edges old.
  always @(posedge clk) begin
    if (!rst_n) begin
      received = 0;
      consumed = 0;
      consumed_seen = 0;
      held = 0;
      stall_left = 0;
      lane_credit <= 1'b0;
    end else begin
      if (lane_valid) begin
        if (received - consumed_seen >= DEPTH) begin
          report($sformatf("row sent without a credit (%0d rows held, %0d credits returned)",
                           held, consumed_seen));
        end
        received++;
        held++;
        if (held > max_held) max_held = held;
      end
      consumed_seen = consumed;

      // consume a row unless stalled
      if (stall_left > 0) begin
        stall_left--;
        lane_credit <= 1'b0;
      end else if (long_stall_cycles > 0 && int'($urandom_range(999)) < long_stall_per_mille) begin
        stall_left = long_stall_cycles;
        lane_credit <= 1'b0;
      end else if (held > 0 && int'($urandom_range(99)) >= stall_percent) begin
        held--;
        consumed++;
        lane_credit <= 1'b1;
      end else begin
        lane_credit <= 1'b0;
      end
    end
  end

endmodule

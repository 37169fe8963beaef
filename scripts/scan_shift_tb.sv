// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int WIDTH = 4,
  parameter int MARGIN = 16
);

  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  int length [WIDTH];
  int parity [WIDTH];
  int compared [WIDTH];
  int mismatches [WIDTH];
  int longest = 0;
  int pattern_cycles;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode: every scan flop takes its scan input, clock gates are open
  `AFC_SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // A walking one with growing gaps over the first half, so that no shift
  // but the chain's own length lines it up, then alternating bits. Each chain
  // starts its walk at its own offset, to tell swapped chains apart.
  function automatic logic pattern_bit(int chain, int cycle);
    int position;
    int step;
    if (cycle >= 2 * pattern_cycles) begin
      return 1'b0;
    end
    if (cycle >= pattern_cycles) begin
      return 1'((cycle + chain) % 2);
    end
    position = 3 * chain;
    step = 1;
    while (position < cycle) begin
      position += step;
      step++;
    end
    return position == cycle;
  endfunction

  initial begin
    int total;

    // Read each chain's traced length and parity
    for (int chain = 0; chain < WIDTH; chain++) begin
      int value;
      length[chain] = 0;
      parity[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if ($value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        length[chain] = value;
      end
      if ($value$plusargs($sformatf("parity_%0d=%%d", chain), value)) begin
        parity[chain] = value;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest == 0) begin
      $display("scan_shift_tb: FAIL no chain length given");
      $finish;
    end
    pattern_cycles = longest + MARGIN;
    total = 2 * pattern_cycles + longest;
    $display("scan_shift_tb: shifting %0d cycles, patterns of %0d bits", total, pattern_cycles);

    // Compare each output with the bit shifted in one chain length earlier,
    // then drive the next bit, on the falling edge
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - length[chain]) ^ 1'(parity[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, want %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] == 0) begin
        $display("scan_shift_tb: chain %0d not simulated", chain);
      end else begin
        $display("scan_shift_tb: chain %0d length %0d parity %0d compared %0d mismatches %0d %s", chain,
                 length[chain], parity[chain], compared[chain], mismatches[chain],
                 (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
      end
    end
    $finish;
  end

endmodule

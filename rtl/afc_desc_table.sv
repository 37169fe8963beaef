// Row descriptor table with return snoop

module afc_desc_table
  import afc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // entries
  input  logic                    open_i,
  input  logic                    open_half_i,
  input  logic [COORD_W-1:0]      open_row_i,
  input  logic [7:0]              open_word_i,
  output logic                    free_o,
  output logic [1:0]              empty_o,

  // layout of the pass that opens in a half, and its arming
  input  logic                    pass_open_i,
  input  logic                    pass_half_i,
  input  logic                    pass_armed_i,
  input  logic [3:0]              pass_refidx_i,
  input  logic [BEAT_COL_W-1:0]   pass_beat_first_i,
  input  logic [NBEATS_W-1:0]     pass_beats_i,
  input  logic                    arm_i,
  input  logic                    arm_half_i,

  input  ret_t                    ret_i,

  // one write port per half
  output logic [1:0]              fill_we_o,
  output logic [7:0]              fill_addr_o [2],
  output logic [119:0]            fill_data0_o,
  output logic [119:0]            fill_data1_o
);

  localparam int ENTRIES = AFC_DESC_ENTRIES;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int MASK_W = 28;

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] half_q;
  logic [COORD_W-1:0] row_q [ENTRIES];
  logic [7:0]         word_q [ENTRIES];
  logic [MASK_W-1:0]  mask_q [ENTRIES];

  // pick the lowest free entry
  logic [INDEX_W-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_index = INDEX_W'(entry);
      end
    end
  end

  assign free_o = !(&valid_q);

  // pass layout per half
  logic [1:0]            armed_q;
  logic [3:0]            refidx_q [2];
  logic [BEAT_COL_W-1:0] beat_first_q [2];
  logic [NBEATS_W-1:0]   beats_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (pass_open_i && pass_half_i == half[0]) begin
          armed_q[half] <= pass_armed_i;
        end else if (arm_i && arm_half_i == half[0]) begin
          armed_q[half] <= 1'b1;
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_pass
    logic                  pass_clk;
    logic [3:0]            refidx_reg;
    logic [BEAT_COL_W-1:0] beat_first_reg;
    logic [NBEATS_W-1:0]   beats_reg;

    afc_clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (pass_open_i && pass_half_i == 1'(half)),
      .test_enable (test_enable),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      refidx_reg <= pass_refidx_i;
      beat_first_reg <= pass_beat_first_i;
      beats_reg <= pass_beats_i;
    end

    assign refidx_q[half] = refidx_reg;
    assign beat_first_q[half] = beat_first_reg;
    assign beats_q[half] = beats_reg;
  end

  // Match the return beat against each half's layout. The entries of an
  // unarmed pass match nothing, because their half is still being read.
  logic [BEAT_COL_W-1:0] offset [2];
  logic [1:0]            in_layout;
  logic [ENTRIES-1:0]    hit;
  logic [ENTRIES-1:0]    seen;
  logic [7:0]            hit_word [2];
  logic [1:0]            half_hit;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      offset[half] = ret_i.beat - beat_first_q[half];
      in_layout[half] = ret_i.valid
                     && armed_q[half]
                     && (ret_i.refidx == refidx_q[half])
                     && (ret_i.beat >= beat_first_q[half])
                     && (offset[half] < BEAT_COL_W'(beats_q[half]));
    end
  end

  always_comb begin
    hit_word[0] = '0;
    hit_word[1] = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = in_layout[half_q[entry]] && valid_q[entry] && (row_q[entry] == ret_i.row);
      seen[entry] = mask_q[entry][offset[half_q[entry]][4:0]];
      if (hit[entry]) begin
        hit_word[half_q[entry]] = hit_word[half_q[entry]] | word_q[entry];
      end
    end
  end

  assign half_hit[0] = |(hit & ~seen & ~half_q);
  assign half_hit[1] = |(hit & ~seen & half_q);

  // entries closing on a full mask
  logic [MASK_W-1:0]  full_mask [2];
  logic [ENTRIES-1:0] full;

  assign full_mask[0] = ~(MASK_W'({MASK_W{1'b1}}) << beats_q[0]);
  assign full_mask[1] = ~(MASK_W'({MASK_W{1'b1}}) << beats_q[1]);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      full[entry] = (mask_q[entry] == full_mask[half_q[entry]]);
    end
  end

  // open, fill and close entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (valid_q[entry] && full[entry]) begin
          valid_q[entry] <= 1'b0;
        end
      end
      if (open_i) begin
        valid_q[free_index] <= 1'b1;
      end
    end
  end


  // Clock each entry only when it opens or takes a beat. An entry that opens
  // is free, so it never takes a beat in the same cycle.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic               opening;
    logic               entry_clk;
    logic               half_reg;
    logic [COORD_W-1:0] row_reg;
    logic [7:0]         word_reg;
    logic [MASK_W-1:0]  mask_reg;

    assign opening = open_i && (free_index == INDEX_W'(entry));

    afc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (opening || hit[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (opening) begin
        half_reg <= open_half_i;
        row_reg <= open_row_i;
        word_reg <= open_word_i;
        mask_reg <= '0;
      end else begin
        mask_reg[offset[half_q[entry]][4:0]] <= 1'b1;
      end
    end

    assign half_q[entry] = half_reg;
    assign row_q[entry] = row_reg;
    assign word_q[entry] = word_reg;
    assign mask_q[entry] = mask_reg;
  end

  // write the new beat into each half that takes it
  logic [1:0] write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= half_hit;
    end
  end

  logic beat_clk;

  afc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (|hit),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fill_addr_o[0] <= hit_word[0] + offset[0][7:0];
    fill_addr_o[1] <= hit_word[1] + offset[1][7:0];
    fill_data0_o <= ret_i.data[119:0];
    fill_data1_o <= ret_i.data[247:128];
  end

  assign fill_we_o = write_q;
  assign empty_o[0] = !(|(valid_q & ~half_q)) && !write_q[0];
  assign empty_o[1] = !(|(valid_q & half_q)) && !write_q[1];

  // one row per entry in each half
  only_one_hit_low : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit & ~half_q));
  only_one_hit_high : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit & half_q));
  no_open_when_full : assert property (@(posedge clk) disable iff (!rst_n) open_i |-> free_o);

endmodule

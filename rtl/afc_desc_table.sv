// Row descriptor table with return snoop

module afc_desc_table
  import afc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    open_i,
  input  logic [COORD_W-1:0]      open_row_i,
  input  logic [7:0]              open_word_i,
  output logic                    free_o,
  output logic                    empty_o,

  input  logic [3:0]              refidx_i,
  input  logic                    half_i,
  input  logic [BEAT_COL_W-1:0]   beat_first_i,
  input  logic [NBEATS_W-1:0]     beats_i,

  input  ret_t                    ret_i,

  output logic                    fill_we_o,
  output logic                    fill_half_o,
  output logic [7:0]              fill_addr_o,
  output logic [119:0]            fill_data0_o,
  output logic [119:0]            fill_data1_o
);

  localparam int ENTRIES = AFC_DESC_ENTRIES;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int MASK_W = 28;

  logic [ENTRIES-1:0] valid_q;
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

  // match the return beat
  logic [BEAT_COL_W-1:0] offset;
  logic                  in_layout;
  logic [ENTRIES-1:0]    hit;
  logic [ENTRIES-1:0]    seen;
  logic [7:0]            hit_word;

  assign offset = ret_i.beat - beat_first_i;
  assign in_layout = ret_i.valid
                  && (ret_i.refidx == refidx_i)
                  && (ret_i.beat >= beat_first_i)
                  && (offset < BEAT_COL_W'(beats_i));

  always_comb begin
    hit_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = in_layout && valid_q[entry] && (row_q[entry] == ret_i.row);
      seen[entry] = mask_q[entry][offset[4:0]];
      if (hit[entry]) begin
        hit_word = hit_word | word_q[entry];
      end
    end
  end

  // entries closing on a full mask
  logic [MASK_W-1:0]  full_mask;
  logic [ENTRIES-1:0] full;

  assign full_mask = ~(MASK_W'({MASK_W{1'b1}}) << beats_i);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      full[entry] = (mask_q[entry] == full_mask);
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
        row_reg <= open_row_i;
        word_reg <= open_word_i;
        mask_reg <= '0;
      end else begin
        mask_reg[offset[4:0]] <= 1'b1;
      end
    end

    assign row_q[entry] = row_reg;
    assign word_q[entry] = word_reg;
    assign mask_q[entry] = mask_reg;
  end

  // write the new beat into the fill half
  logic write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= |(hit & ~seen);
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
    fill_addr_o <= hit_word + offset[7:0];
    fill_data0_o <= ret_i.data[119:0];
    fill_data1_o <= ret_i.data[247:128];
    fill_half_o <= half_i;
  end

  assign fill_we_o = write_q;
  assign empty_o = !(|valid_q) && !write_q;

  // one row per entry, one layout per pass
  only_one_hit : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit));
  no_open_when_full : assert property (@(posedge clk) disable iff (!rst_n) open_i |-> free_o);

endmodule

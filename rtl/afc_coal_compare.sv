// Compare against pending bursts

module afc_coal_compare
  import afc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   load_i,

  // joined request
  input  logic                                   req_valid_i,
  input  logic                                   req_first_i,
  input  logic [7:0]                             req_carries_i,
  input  logic [3:0]                             req_refidx_i,
  input  logic [COORD_W-1:0]                     req_row_i,
  input  logic [BEAT_COL_W-1:0]                  req_start_i,
  input  logic [BEAT_COL_W-1:0]                  req_end_i,

  // burst table, and the ID whose beat enters the return broadcast at this edge
  input  logic [AFC_AXI_IDS-1:0]                 table_busy_i,
  input  logic [AFC_AXI_IDS-1:0][3:0]            table_refidx_i,
  input  logic [AFC_AXI_IDS-1:0][COORD_W-1:0]    table_row_i,
  input  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_next_i,
  input  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_end_i,
  input  logic [AFC_AXI_IDS-1:0]                 advance_i,

  // bursts that the trim stage opens at this edge
  input  logic                                   open_a_i,
  input  logic [4:0]                             open_a_id_i,
  input  logic [BEAT_COL_W-1:0]                  open_a_start_i,
  input  logic [BEAT_COL_W-1:0]                  open_a_end_i,
  input  logic                                   open_b_i,
  input  logic [4:0]                             open_b_id_i,
  input  logic [BEAT_COL_W-1:0]                  open_b_start_i,
  input  logic [BEAT_COL_W-1:0]                  open_b_end_i,

  // address inputs
  input  logic [16*40-1:0]                       ref_base_i,
  input  logic [10:0]                            stride_beats_i,

  // compare register
  output logic                                   valid_o,
  output logic                                   first_o,
  output logic [7:0]                             carries_o,
  output logic [3:0]                             refidx_o,
  output logic [COORD_W-1:0]                     row_o,
  output logic [BEAT_COL_W-1:0]                  start_o,
  output logic [BEAT_COL_W-1:0]                  end_o,
  output logic [6:0]                             length_o,
  output logic [34:0]                            base_o,
  output logic [18:0]                            product_low_o,
  output logic [17:0]                            product_high_o,
  output logic [6:0]                             page_offset_o,

  // bursts whose pending interval holds the first or the last beat in this cycle
  output logic [AFC_AXI_IDS-1:0]                 lead_o,
  output logic [AFC_AXI_IDS-1:0]                 trail_o,
  output logic                                   bypass_lead_o,
  output logic [BEAT_COL_W-1:0]                  bypass_lead_end_o,
  output logic                                   bypass_trail_o,
  output logic [BEAT_COL_W-1:0]                  bypass_trail_next_o
);

  logic [AFC_AXI_IDS-1:0] match;
  logic [AFC_AXI_IDS-1:0] lead_new;
  logic [AFC_AXI_IDS-1:0] trail_new;
  logic [AFC_AXI_IDS-1:0] lead_kept;
  logic [AFC_AXI_IDS-1:0] trail_kept;
  logic [AFC_AXI_IDS-1:0] at_start_new;
  logic [AFC_AXI_IDS-1:0] at_last_new;
  logic [AFC_AXI_IDS-1:0] at_start_held;
  logic [AFC_AXI_IDS-1:0] at_last_held;
  logic [AFC_AXI_IDS-1:0] at_start;
  logic [AFC_AXI_IDS-1:0] at_last;
  logic [AFC_AXI_IDS-1:0] advanced;
  logic [AFC_AXI_IDS-1:0] open_a_mask;
  logic [AFC_AXI_IDS-1:0] lead_all;
  logic [AFC_AXI_IDS-1:0] trail_all;
  logic [AFC_AXI_IDS-1:0] open_b_mask;
  logic [BEAT_COL_W-1:0]  req_last;
  logic [BEAT_COL_W-1:0]  last_o;
  logic [BEAT_COL_W-1:0]  start_copy;
  logic                   same_as_ahead;
  logic                   bypass;
  logic                   opened_a;
  logic                   opened_b;
  logic [4:0]             opened_a_id;
  logic [4:0]             opened_b_id;
  logic [BEAT_COL_W-1:0]  opened_a_start;
  logic [BEAT_COL_W-1:0]  opened_a_end;
  logic [BEAT_COL_W-1:0]  opened_b_start;
  logic [BEAT_COL_W-1:0]  opened_b_end;
  logic                   bypass_lead_a;
  logic                   bypass_lead_b;
  logic                   bypass_trail_a;
  logic                   bypass_trail_b;
  logic [6:0]             length;
  logic [34:0]            base;
  logic [18:0]            product_low;
  logic [17:0]            product_high;
  logic [6:0]             page_offset;

  // The covering IDs are registered with the intervals of this cycle, and the
  // trim cycle clears a burst whose next beat was the request's first (or last)
  // beat and entered the return broadcast at the edge between. So the trim sees
  // only beats not yet broadcast, and m_axi_rid reaches a register alone.
  assign req_last = req_end_i - 1'b1;

  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      match[i] = table_busy_i[i] && table_refidx_i[i] == req_refidx_i && table_row_i[i] == req_row_i;
      lead_new[i] = match[i] && table_next_i[i] <= req_start_i && req_start_i < table_end_i[i];
      trail_new[i] = match[i] && table_next_i[i] < req_end_i && req_end_i <= table_end_i[i];
      at_start_new[i] = table_next_i[i] == req_start_i;
      at_last_new[i] = table_next_i[i] == req_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= '0;
    end else begin
      advanced <= advance_i;
    end
  end

  // The request ahead opens its bursts at the same edge, so they are compared in
  // the trim cycle from registered copies of their intervals.
  assign same_as_ahead = valid_o && refidx_o == req_refidx_i && row_o == req_row_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened_a <= 1'b0;
      opened_b <= 1'b0;
    end else begin
      opened_a <= open_a_i;
      opened_b <= open_b_i;
    end
  end

  always_ff @(posedge clk) begin
    opened_a_id <= open_a_id_i;
    opened_b_id <= open_b_id_i;
    opened_a_start <= open_a_start_i;
    opened_a_end <= open_a_end_i;
    opened_b_start <= open_b_start_i;
    opened_b_end <= open_b_end_i;
  end

  assign bypass_lead_a = bypass && opened_a && opened_a_start <= start_o && start_o < opened_a_end;
  assign bypass_lead_b = bypass && opened_b && opened_b_start <= start_o && start_o < opened_b_end;
  assign bypass_trail_a = bypass && opened_a && opened_a_start < end_o && end_o <= opened_a_end;
  assign bypass_trail_b = bypass && opened_b && opened_b_start < end_o && end_o <= opened_b_end;

  // The trim takes a burst that the request ahead opened only where no burst of
  // the table covers, so these compares run beside the table's pick.
  assign bypass_lead_o = bypass_lead_a | bypass_lead_b;
  assign bypass_lead_end_o = bypass_lead_a ? opened_a_end : opened_b_end;
  assign bypass_trail_o = bypass_trail_a | bypass_trail_b;
  assign bypass_trail_next_o = bypass_trail_a ? opened_a_start : opened_b_start;

  assign lead_o = lead_kept & ~(advanced & at_start);
  assign trail_o = trail_kept & ~(advanced & at_last);

  assign open_a_mask = AFC_AXI_IDS'(1) << opened_a_id;
  assign open_b_mask = AFC_AXI_IDS'(1) << opened_b_id;

  // A request that stays takes the opened bursts into its table bits.
  assign lead_all = lead_o | (open_a_mask & {AFC_AXI_IDS{bypass_lead_a}}) | (open_b_mask & {AFC_AXI_IDS{bypass_lead_b}});
  assign trail_all = trail_o | (open_a_mask & {AFC_AXI_IDS{bypass_trail_a}}) | (open_b_mask & {AFC_AXI_IDS{bypass_trail_b}});

  // Update the covering IDs of a request that stays for another cycle. The first
  // beat has a copy of its own here, so that these 32 compares do not load the
  // trim stage's register.
  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      at_start_held[i] = table_next_i[i] == start_copy;
      at_last_held[i] = table_next_i[i] == last_o;
    end
  end

  assign length = 7'(req_end_i - req_start_i);

  // row address in beats, in parallel with the compare
  assign base = ref_base_i[40*req_refidx_i+5 +: 35];
  // The product leaves in two halves of the stride, which the trim stage adds.
  assign product_low = 19'(req_row_i) * 19'(stride_beats_i[5:0]);
  assign product_high = 18'(req_row_i) * 18'(stride_beats_i[10:6]);
  assign page_offset = base[6:0] + 7'(req_row_i[6:0] * stride_beats_i[6:0]) + req_start_i[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_o <= 1'b0;
    end else if (load_i) begin
      valid_o <= req_valid_i;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_kept <= '0;
      trail_kept <= '0;
      at_start <= '0;
      at_last <= '0;
      bypass <= 1'b0;
    end else if (load_i) begin
      lead_kept <= lead_new;
      trail_kept <= trail_new;
      at_start <= at_start_new;
      at_last <= at_last_new;
      bypass <= same_as_ahead;
    end else begin
      lead_kept <= lead_all;
      trail_kept <= trail_all;
      at_start <= at_start_held;
      at_last <= at_last_held;
      bypass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_i && req_valid_i) begin
      first_o <= req_first_i;
      carries_o <= req_carries_i;
      refidx_o <= req_refidx_i;
      row_o <= req_row_i;
      start_o <= req_start_i;
      end_o <= req_end_i;
      last_o <= req_last;
      start_copy <= req_start_i;
      length_o <= length;
      base_o <= base;
      product_low_o <= product_low;
      product_high_o <= product_high;
      page_offset_o <= page_offset;
    end
  end

endmodule

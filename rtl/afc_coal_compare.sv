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
  input  logic [3:0][3:0]                        quarter_refidx_i,
  input  logic [3:0][COORD_W-1:0]                quarter_row_i,
  input  logic [3:0][BEAT_COL_W-1:0]             quarter_start_i,
  input  logic [3:0][BEAT_COL_W-1:0]             quarter_end_i,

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

  // lowest burst of the table whose pending interval holds the first or the
  // last beat in this cycle, with its end or next beat
  output logic                                   lead_hit_o,
  output logic [BEAT_COL_W-1:0]                  lead_end_o,
  output logic                                   trail_hit_o,
  output logic [BEAT_COL_W-1:0]                  trail_next_o,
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
  logic [AFC_AXI_IDS-1:0] lead_now;
  logic [AFC_AXI_IDS-1:0] trail_now;
  logic [AFC_AXI_IDS-1:0] lead_all;
  logic [AFC_AXI_IDS-1:0] trail_all;
  logic [AFC_AXI_IDS-1:0] lead_next;
  logic [AFC_AXI_IDS-1:0] trail_next;
  logic [AFC_AXI_IDS-1:0] lead_first_next;
  logic [AFC_AXI_IDS-1:0] lead_second_next;
  logic [AFC_AXI_IDS-1:0] trail_first_next;
  logic [AFC_AXI_IDS-1:0] trail_second_next;
  logic [AFC_AXI_IDS-1:0] lead_first;
  logic [AFC_AXI_IDS-1:0] trail_first;
  logic                   lead_has_first;
  logic                   lead_has_second;
  logic                   trail_has_first;
  logic                   trail_has_second;
  logic [BEAT_COL_W-1:0]  lead_first_end;
  logic [BEAT_COL_W-1:0]  lead_second_end;
  logic [BEAT_COL_W-1:0]  trail_first_next_beat;
  logic [BEAT_COL_W-1:0]  trail_second_next_beat;
  logic [BEAT_COL_W-1:0]  lead_first_end_next;
  logic [BEAT_COL_W-1:0]  lead_second_end_next;
  logic [BEAT_COL_W-1:0]  trail_first_beat_next;
  logic [BEAT_COL_W-1:0]  trail_second_beat_next;
  logic                   lead_first_cleared;
  logic                   trail_first_cleared;
  logic                   trail_first_advanced;
  logic [AFC_AXI_IDS-1:0] open_b_mask;
  logic [BEAT_COL_W-1:0]  req_last;
  logic [3:0][BEAT_COL_W-1:0] quarter_last;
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

  // Find the lowest and the second lowest set bits with a prefix scan of
  // saturating counts, so that the second pick does not wait for the first.
  function automatic logic [2*AFC_AXI_IDS-1:0] lowest_two(input logic [AFC_AXI_IDS-1:0] ids);
    logic [AFC_AXI_IDS-1:0] one;
    logic [AFC_AXI_IDS-1:0] two;
    logic [AFC_AXI_IDS-1:0] one_next;
    logic [AFC_AXI_IDS-1:0] two_next;
    one = ids;
    two = '0;
    for (int distance = 1; distance < AFC_AXI_IDS; distance = distance * 2) begin
      one_next = one;
      two_next = two;
      for (int i = distance; i < AFC_AXI_IDS; i++) begin
        one_next[i] = one[i] | one[i-distance];
        two_next[i] = two[i] | two[i-distance] | (one[i] & one[i-distance]);
      end
      one = one_next;
      two = two_next;
    end
    lowest_two[2*AFC_AXI_IDS-1 -: AFC_AXI_IDS] = ids & ~(one << 1);
    lowest_two[AFC_AXI_IDS-1:0] = ids & (one << 1) & ~(two << 1);
  endfunction

  // The covering IDs are registered with the intervals of this cycle, and the
  // trim cycle clears a burst whose next beat was the request's first (or last)
  // beat and entered the return broadcast at the edge between. So the trim sees
  // only beats not yet broadcast, and m_axi_rid reaches a register alone.
  assign req_last = req_end_i - 1'b1;

  // Each quarter of the IDs reads its own copy of the request's place.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_last[q] = quarter_end_i[q] - 1'b1;
    end
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      match[i] = table_busy_i[i] && table_refidx_i[i] == quarter_refidx_i[i/8] && table_row_i[i] == quarter_row_i[i/8];
      lead_new[i] = match[i] && table_next_i[i] <= quarter_start_i[i/8] && quarter_start_i[i/8] < table_end_i[i];
      trail_new[i] = match[i] && table_next_i[i] < quarter_end_i[i/8] && quarter_end_i[i/8] <= table_end_i[i];
      at_start_new[i] = table_next_i[i] == quarter_start_i[i/8];
      at_last_new[i] = table_next_i[i] == quarter_last[i/8];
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

  assign lead_now = lead_kept & ~(advanced & at_start);
  assign trail_now = trail_kept & ~(advanced & at_last);

  assign open_a_mask = AFC_AXI_IDS'(1) << opened_a_id;
  assign open_b_mask = AFC_AXI_IDS'(1) << opened_b_id;

  // A request that stays takes the opened bursts into its table bits.
  assign lead_all = lead_now | (open_a_mask & {AFC_AXI_IDS{bypass_lead_a}}) | (open_b_mask & {AFC_AXI_IDS{bypass_lead_b}});
  assign trail_all = trail_now | (open_a_mask & {AFC_AXI_IDS{bypass_trail_a}}) | (open_b_mask & {AFC_AXI_IDS{bypass_trail_b}});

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
      lead_kept <= lead_next;
      trail_kept <= trail_next;
      at_start <= at_start_new;
      at_last <= at_last_new;
      bypass <= same_as_ahead;
    end else begin
      lead_kept <= lead_next;
      trail_kept <= trail_next;
      at_start <= at_start_held;
      at_last <= at_last_held;
      bypass <= 1'b0;
    end
  end

  // Pick the two lowest covering IDs before the register, with their end and
  // next beats. A beat that enters the broadcast at the next edge clears at most
  // one ID, so the trim cycle only chooses between the two.
  assign lead_next = load_i ? lead_new : lead_all;
  assign trail_next = load_i ? trail_new : trail_all;

  always_comb begin
    {lead_first_next, lead_second_next} = lowest_two(lead_next);
    {trail_first_next, trail_second_next} = lowest_two(trail_next);
    lead_first_end_next = '0;
    lead_second_end_next = '0;
    trail_first_beat_next = '0;
    trail_second_beat_next = '0;
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      lead_first_end_next = lead_first_end_next | (table_end_i[i] & {BEAT_COL_W{lead_first_next[i]}});
      lead_second_end_next = lead_second_end_next | (table_end_i[i] & {BEAT_COL_W{lead_second_next[i]}});
      trail_first_beat_next = trail_first_beat_next | (table_next_i[i] & {BEAT_COL_W{trail_first_next[i]}});
      trail_second_beat_next = trail_second_beat_next | (table_next_i[i] & {BEAT_COL_W{trail_second_next[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_has_first <= 1'b0;
      lead_has_second <= 1'b0;
      trail_has_first <= 1'b0;
      trail_has_second <= 1'b0;
    end else begin
      lead_has_first <= |lead_first_next;
      lead_has_second <= |lead_second_next;
      trail_has_first <= |trail_first_next;
      trail_has_second <= |trail_second_next;
    end
  end

  always_ff @(posedge clk) begin
    lead_first <= lead_first_next;
    trail_first <= trail_first_next;
    lead_first_end <= lead_first_end_next;
    lead_second_end <= lead_second_end_next;
    trail_first_next_beat <= trail_first_beat_next;
    trail_second_next_beat <= trail_second_beat_next;
  end

  // The lowest trailing burst moves on by a beat if its beat entered the
  // broadcast and was not the request's last.
  assign lead_first_cleared = |(advanced & at_start & lead_first);
  assign trail_first_cleared = |(advanced & at_last & trail_first);
  assign trail_first_advanced = |(advanced & trail_first);

  always_comb begin
    lead_hit_o = lead_first_cleared ? lead_has_second : lead_has_first;
    lead_end_o = lead_first_cleared ? lead_second_end : lead_first_end;
    trail_hit_o = trail_first_cleared ? trail_has_second : trail_has_first;
    if (trail_first_cleared) begin
      trail_next_o = trail_second_next_beat;
    end else if (trail_first_advanced) begin
      trail_next_o = trail_first_next_beat + 1'b1;
    end else begin
      trail_next_o = trail_first_next_beat;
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

// Trim, 4 KB split and burst issue

module afc_coal_trim
  import afc_pkg::*;
(
  // compare register
  input  logic                                   valid_i,
  input  logic [7:0]                             carries_i,
  input  logic [BEAT_COL_W-1:0]                  start_i,
  input  logic [BEAT_COL_W-1:0]                  end_i,
  input  logic [6:0]                             length_i,
  input  logic [34:0]                            base_i,
  input  logic [18:0]                            product_low_i,
  input  logic [17:0]                            product_high_i,
  input  logic [6:0]                             page_offset_i,

  // covering bursts as they stand in this cycle
  input  logic                                   lead_hit_i,
  input  logic [BEAT_COL_W-1:0]                  lead_end_i,
  input  logic                                   trail_hit_i,
  input  logic [BEAT_COL_W-1:0]                  trail_next_i,
  input  logic                                   bypass_lead_i,
  input  logic [BEAT_COL_W-1:0]                  bypass_lead_end_i,
  input  logic                                   bypass_trail_i,
  input  logic [BEAT_COL_W-1:0]                  bypass_trail_next_i,

  // resources
  input  logic [5:0]                             spare_i,
  input  logic                                   room_i,

  // stage control
  output logic                                   fire_o,
  output logic                                   consume_o,
  output logic                                   id_wait_o,

  // bursts
  output logic                                   push_a_o,
  output logic [39:0]                            addr_a_o,
  output logic [7:0]                             len_a_o,
  output logic [BEAT_COL_W-1:0]                  start_a_o,
  output logic [BEAT_COL_W-1:0]                  end_a_o,
  output logic                                   push_b_o,
  output logic [39:0]                            addr_b_o,
  output logic [7:0]                             len_b_o,
  output logic [BEAT_COL_W-1:0]                  start_b_o,
  output logic [BEAT_COL_W-1:0]                  end_b_o
);

  logic [BEAT_COL_W-1:0]  first_beat;
  logic [BEAT_COL_W-1:0]  end_beat;
  logic [2:0]             first_select;
  logic [2:0]             end_select;
  logic [BEAT_COL_W-1:0]  first_choice [3];
  logic [BEAT_COL_W-1:0]  end_choice [3];
  logic                   first_before_split;
  logic                   end_after_split;
  logic                   empty;
  logic [7:0]             page_room;
  logic [9:0]             split_beat;
  logic                   crosses;
  logic [7:0]             length_to_page;
  logic [7:0]             length_to_end;
  logic [7:0]             length_after_page;
  logic                   may_cross;
  logic                   unit_first;
  logic [5:0]             ids_needed;
  logic                   ids_ok;
  logic [34:0]            row_beats;
  logic [25:0]            row_high_next;
  logic [9:0]             low_sum;
  logic [34:0]            addr_a_beats;
  logic [34:0]            addr_b_beats;

  // Trim one step at each end, against the lowest covering ID of the table, or
  // else against a burst that the request ahead opened. A beat that a second
  // burst also covers is fetched again, and the duplicate is harmless.
  assign first_select = {~lead_hit_i & ~bypass_lead_i, ~lead_hit_i & bypass_lead_i, lead_hit_i};
  assign end_select = {~trail_hit_i & ~bypass_trail_i, ~trail_hit_i & bypass_trail_i, trail_hit_i};
  assign first_choice = '{lead_end_i, bypass_lead_end_i, start_i};
  assign end_choice = '{trail_next_i, bypass_trail_next_i, end_i};

  always_comb begin
    first_beat = '0;
    end_beat = '0;
    for (int k = 0; k < 3; k++) begin
      first_beat = first_beat | (first_choice[k] & {BEAT_COL_W{first_select[k]}});
      end_beat = end_beat | (end_choice[k] & {BEAT_COL_W{end_select[k]}});
    end
  end

  // split at the 4 KB boundary
  assign page_room = 8'd128 - 8'(page_offset_i);
  assign split_beat = 10'(start_i) + 10'(page_room);

  // Compare every pair of candidate ends before the selects, because the
  // bypass hits settle last and the burst push and the AR wait on these results.
  always_comb begin
    empty = 1'b0;
    first_before_split = 1'b0;
    end_after_split = 1'b0;
    for (int k = 0; k < 3; k++) begin
      first_before_split = first_before_split | (first_select[k] & (10'(first_choice[k]) < split_beat));
      end_after_split = end_after_split | (end_select[k] & (10'(end_choice[k]) > split_beat));
      for (int m = 0; m < 3; m++) begin
        empty = empty | (first_select[k] & end_select[m] & (first_choice[k] >= end_choice[m]));
      end
    end
  end

  assign crosses = first_before_split & end_after_split;

  // burst lengths, formed for every candidate before the selects
  always_comb begin
    length_to_page = '0;
    length_to_end = '0;
    length_after_page = '0;
    for (int k = 0; k < 3; k++) begin
      length_to_page = length_to_page | (8'(split_beat - 10'(first_choice[k]) - 10'd1) & {8{first_select[k]}});
      length_after_page = length_after_page | (8'(10'(end_choice[k]) - split_beat - 10'd1) & {8{end_select[k]}});
      for (int m = 0; m < 3; m++) begin
        length_to_end = length_to_end
                      | (8'(end_choice[m] - first_choice[k] - 1'b1) & {8{first_select[k] & end_select[m]}});
      end
    end
  end

  // This bound ignores the trim, so it is known early enough for the stall.
  assign may_cross = 8'(page_offset_i) + 8'(length_i) > 8'd128;

  // The grant leaves an ID for every ordinary request, so only the second burst of
  // a unit's first request can find none.
  assign unit_first = |carries_i;
  assign ids_needed = 6'(may_cross) + 6'(!unit_first);
  assign ids_ok = spare_i >= ids_needed;

  // A request leaves the stage only with room and IDs for a split, also when the
  // trim leaves nothing of it, so that the pipeline enables do not wait for the trim.
  assign fire_o = valid_i & room_i & ids_ok;
  assign consume_o = fire_o & unit_first;
  assign id_wait_o = valid_i & ~empty & ~ids_ok;

  // Add the first beat to the row address with a carry select, because the
  // first beat settles late and the row address is ready at the clock.
  assign row_beats = base_i + 35'(product_low_i) + (35'(product_high_i) << 6);
  assign row_high_next = row_beats[34:9] + 26'd1;
  always_comb begin
    low_sum = '0;
    for (int k = 0; k < 3; k++) begin
      low_sum = low_sum | ((10'(row_beats[8:0]) + 10'(first_choice[k])) & {10{first_select[k]}});
    end
  end
  assign addr_a_beats = {low_sum[9] ? row_high_next : row_beats[34:9], low_sum[8:0]};
  assign addr_b_beats = row_beats + 35'(split_beat);

  assign push_a_o = fire_o & ~empty;
  assign addr_a_o = {addr_a_beats, 5'b0};
  assign len_a_o = crosses ? length_to_page : length_to_end;
  assign start_a_o = first_beat;
  assign end_a_o = crosses ? start_b_o : end_b_o;

  assign push_b_o = push_a_o & crosses;
  assign addr_b_o = {addr_b_beats, 5'b0};
  assign len_b_o = length_after_page;
  assign start_b_o = BEAT_COL_W'(split_beat);
  assign end_b_o = end_beat;

endmodule

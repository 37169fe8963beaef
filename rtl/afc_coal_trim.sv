// Trim, 4 KB split and burst issue

module afc_coal_trim
  import afc_pkg::*;
(
  // compare register
  input  logic                                   valid_i,
  input  logic [7:0]                             carries_i,
  input  logic [BEAT_COL_W-1:0]                  start_i,
  input  logic [6:0]                             length_i,
  input  logic [AFC_AXI_IDS-1:0]                 match_i,
  input  logic [34:0]                            base_i,
  input  logic [24:0]                            product_i,
  input  logic [6:0]                             page_offset_i,

  // pending intervals as they stand in this cycle
  input  logic [AFC_AXI_IDS-1:0]                 table_busy_i,
  input  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_next_i,
  input  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_end_i,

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

  logic [BEAT_COL_W-1:0]  req_end;
  logic [AFC_AXI_IDS-1:0] lead;
  logic [AFC_AXI_IDS-1:0] trail;
  logic [AFC_AXI_IDS-1:0] lead_pick;
  logic [AFC_AXI_IDS-1:0] trail_pick;
  logic [BEAT_COL_W-1:0]  lead_end;
  logic [BEAT_COL_W-1:0]  trail_next;
  logic signed [9:0]      lead_offset;
  logic signed [9:0]      trail_offset;
  logic [6:0]             first_offset;
  logic [6:0]             end_offset;
  logic                   empty;
  logic [7:0]             page_room;
  logic                   crosses;
  logic                   may_cross;
  logic                   unit_first;
  logic [5:0]             ids_needed;
  logic                   ids_ok;
  logic [7:0]             length_to_page;
  logic [7:0]             length_to_end;
  logic [34:0]            addr_a_beats;
  logic [34:0]            addr_b_beats;

  assign req_end = start_i + BEAT_COL_W'(length_i);

  // bursts whose pending interval holds the first or the last beat
  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      lead[i] = match_i[i] && table_busy_i[i] && table_next_i[i] <= start_i && start_i < table_end_i[i];
      trail[i] = match_i[i] && table_busy_i[i] && table_next_i[i] < req_end && req_end <= table_end_i[i];
    end
  end

  // Trim one step at each end, against the lowest covering ID. A beat that a
  // second burst also covers is fetched again, and the duplicate is harmless.
  assign lead_pick = lead & (~lead + 1'b1);
  assign trail_pick = trail & (~trail + 1'b1);

  always_comb begin
    lead_end = '0;
    trail_next = '0;
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      lead_end = lead_end | (table_end_i[i] & {BEAT_COL_W{lead_pick[i]}});
      trail_next = trail_next | (table_next_i[i] & {BEAT_COL_W{trail_pick[i]}});
    end
  end

  assign lead_offset = (|lead) ? 10'(lead_end) - 10'(start_i) : 10'sd0;
  assign trail_offset = (|trail) ? 10'(trail_next) - 10'(start_i) : 10'(length_i);
  assign empty = lead_offset >= trail_offset;
  assign first_offset = 7'(lead_offset);
  assign end_offset = 7'(trail_offset);

  // Split at the 4 KB boundary. Both candidate lengths and ends are formed
  // before the split decision to keep the stage short.
  assign page_room = 8'd128 - 8'(page_offset_i);
  assign crosses = 8'(first_offset) < page_room && 8'(end_offset) > page_room;

  // This bound ignores the trim, so it is known early enough for the stall.
  assign may_cross = 8'(page_offset_i) + 8'(length_i) > 8'd128;

  // The grant leaves an ID for every ordinary request, so only the second burst of
  // a unit's first request can find none.
  assign unit_first = |carries_i;
  assign ids_needed = 6'(may_cross) + 6'(!unit_first);
  assign ids_ok = spare_i >= ids_needed;

  assign fire_o = valid_i & (empty | (room_i & ids_ok));
  assign consume_o = fire_o & unit_first;
  assign id_wait_o = valid_i & ~empty & ~ids_ok;

  // burst addresses in beats
  assign addr_a_beats = base_i + 35'(product_i) + 35'(first_offset);
  assign addr_b_beats = base_i + 35'(product_i) + 35'(page_room);

  assign push_a_o = fire_o & ~empty;
  assign addr_a_o = {addr_a_beats, 5'b0};
  assign length_to_page = page_room - 8'(first_offset) - 8'd1;
  assign length_to_end = 8'(end_offset) - 8'(first_offset) - 8'd1;
  assign len_a_o = crosses ? length_to_page : length_to_end;
  assign start_a_o = start_i + BEAT_COL_W'(first_offset);
  assign end_a_o = crosses ? start_b_o : end_b_o;

  assign push_b_o = push_a_o & crosses;
  assign addr_b_o = {addr_b_beats, 5'b0};
  assign len_b_o = 8'(end_offset) - page_room - 8'd1;
  assign start_b_o = start_i + BEAT_COL_W'(page_room);
  assign end_b_o = start_i + BEAT_COL_W'(end_offset);

endmodule

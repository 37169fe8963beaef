// Trim, 4 KB split and burst issue

module afc_coal_trim
  import afc_pkg::*;
#(
  parameter int COVER_W = 32
) (
  // compare register
  input  logic                  valid_i,
  input  logic                  first_i,
  input  logic [2:0]            tag_i,
  input  logic [BEAT_COL_W-1:0] start_i,
  input  logic [6:0]            length_i,
  input  logic [COVER_W-1:0]    uncovered_i,
  input  logic                  beyond_i,
  input  logic [34:0]           base_i,
  input  logic [24:0]           product_i,
  input  logic [6:0]            page_offset_i,

  // resources
  input  logic [7:0]            awaiting_i,
  input  logic [5:0]            spare_i,
  input  logic                  room_i,

  // stage control
  output logic                  fire_o,
  output logic                  consume_o,

  // bursts
  output logic                  push_a_o,
  output logic [39:0]           addr_a_o,
  output logic [7:0]            len_a_o,
  output logic [BEAT_COL_W-1:0] start_a_o,
  output logic [BEAT_COL_W-1:0] end_a_o,
  output logic                  push_b_o,
  output logic [39:0]           addr_b_o,
  output logic [7:0]            len_b_o,
  output logic [BEAT_COL_W-1:0] start_b_o,
  output logic [BEAT_COL_W-1:0] end_b_o,

  // final range for the bypass
  output logic                  bypass_valid_o,
  output logic [5:0]            bypass_first_o,
  output logic [6:0]            bypass_end_o
);

  logic [5:0]  first_offset;
  logic [5:0]  last_offset;
  logic [6:0]  end_offset;
  logic        empty;
  logic [7:0]  page_room;
  logic        crosses;
  logic        may_cross;
  logic        unit_first;
  logic [5:0]  ids_needed;
  logic        ids_ok;
  logic [7:0]  length_to_page;
  logic [7:0]  length_to_end;
  logic [34:0] addr_a_beats;
  logic [34:0] addr_b_beats;

  // find the first and last beats still to fetch
  always_comb begin
    first_offset = 6'(COVER_W);
    for (int j = COVER_W - 1; j >= 0; j--) begin
      if (uncovered_i[j]) begin
        first_offset = 6'(j);
      end
    end
  end

  always_comb begin
    last_offset = '0;
    for (int j = 0; j < COVER_W; j++) begin
      if (uncovered_i[j]) begin
        last_offset = 6'(j);
      end
    end
  end

  // Positions from COVER_W on are never compared, so a longer request keeps its tail.
  assign end_offset = beyond_i ? length_i : 7'(last_offset) + 7'd1;
  assign empty = ~(|uncovered_i) & ~beyond_i;

  // Split at the 4 KB boundary. Both candidate lengths and ends are formed
  // before the split decision to keep the stage short.
  assign page_room = 8'd128 - 8'(page_offset_i);
  assign crosses = 8'(first_offset) < page_room && 8'(end_offset) > page_room;

  // This bound ignores the trim, so it is known early enough for the stall.
  assign may_cross = 8'(page_offset_i) + 8'(length_i) > 8'd128;

  // ID budget: a unit's first request may use its own reservation
  assign unit_first = first_i & awaiting_i[tag_i];
  assign ids_needed = 6'(may_cross) + 6'(!unit_first);
  assign ids_ok = spare_i >= ids_needed;

  assign fire_o = valid_i & (empty | (room_i & ids_ok));
  assign consume_o = fire_o & unit_first;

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

  assign bypass_valid_o = valid_i & ~empty;
  assign bypass_first_o = first_offset;
  assign bypass_end_o = end_offset;

endmodule

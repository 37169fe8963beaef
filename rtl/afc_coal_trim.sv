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

  // covering bursts and the pending intervals as they stand in this cycle
  input  logic [AFC_AXI_IDS-1:0]                 lead_i,
  input  logic [AFC_AXI_IDS-1:0]                 trail_i,
  input  logic                                   bypass_lead_i,
  input  logic [BEAT_COL_W-1:0]                  bypass_lead_end_i,
  input  logic                                   bypass_trail_i,
  input  logic [BEAT_COL_W-1:0]                  bypass_trail_next_i,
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

  logic [AFC_AXI_IDS-1:0] lead_pick;
  logic [AFC_AXI_IDS-1:0] trail_pick;
  logic [BEAT_COL_W-1:0]  lead_end;
  logic [BEAT_COL_W-1:0]  trail_next;
  logic [BEAT_COL_W-1:0]  first_beat;
  logic [BEAT_COL_W-1:0]  end_beat;
  logic                   empty;
  logic [7:0]             page_room;
  logic [9:0]             split_beat;
  logic                   crosses;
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
  assign lead_pick = lead_i & (~lead_i + 1'b1);
  assign trail_pick = trail_i & (~trail_i + 1'b1);

  always_comb begin
    lead_end = '0;
    trail_next = '0;
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      lead_end = lead_end | (table_end_i[i] & {BEAT_COL_W{lead_pick[i]}});
      trail_next = trail_next | (table_next_i[i] & {BEAT_COL_W{trail_pick[i]}});
    end
  end

  always_comb begin
    if (|lead_i) begin
      first_beat = lead_end;
    end else if (bypass_lead_i) begin
      first_beat = bypass_lead_end_i;
    end else begin
      first_beat = start_i;
    end
    if (|trail_i) begin
      end_beat = trail_next;
    end else if (bypass_trail_i) begin
      end_beat = bypass_trail_next_i;
    end else begin
      end_beat = end_i;
    end
  end
  assign empty = first_beat >= end_beat;

  // split at the 4 KB boundary
  assign page_room = 8'd128 - 8'(page_offset_i);
  assign split_beat = 10'(start_i) + 10'(page_room);
  assign crosses = 10'(first_beat) < split_beat && 10'(end_beat) > split_beat;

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
  assign low_sum = 10'(row_beats[8:0]) + 10'(first_beat);
  assign addr_a_beats = {low_sum[9] ? row_high_next : row_beats[34:9], low_sum[8:0]};
  assign addr_b_beats = row_beats + 35'(split_beat);

  assign push_a_o = fire_o & ~empty;
  assign addr_a_o = {addr_a_beats, 5'b0};
  assign len_a_o = crosses ? 8'(split_beat - 10'(first_beat) - 10'd1) : 8'(end_beat - first_beat - 1'b1);
  assign start_a_o = first_beat;
  assign end_a_o = crosses ? start_b_o : end_b_o;

  assign push_b_o = push_a_o & crosses;
  assign addr_b_o = {addr_b_beats, 5'b0};
  assign len_b_o = 8'(10'(end_beat) - split_beat - 10'd1);
  assign start_b_o = BEAT_COL_W'(split_beat);
  assign end_b_o = end_beat;

endmodule

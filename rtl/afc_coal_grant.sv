// Lane grant and join

module afc_coal_grant
  import afc_pkg::*;
#(
  parameter int AGE_W = 7
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // lane heads
  input  logic [7:0]                       head_valid_i,
  input  logic [7:0]                       head_first_i,
  input  logic [7:0][2:0]                  head_tag_i,
  input  logic [7:0][3:0]                  head_refidx_i,
  input  logic [7:0][COORD_W-1:0]          head_row_i,
  input  logic [7:0][BEAT_COL_W-1:0]       head_start_i,
  input  logic [7:0][BEAT_COL_W-1:0]       head_end_i,
  input  logic [7:0][AGE_W-1:0]            head_age_i,

  // grant conditions
  input  logic [7:0]                       awaiting_i,
  input  logic [2:0]                       next_tag_i,
  input  logic                             ordinary_ok_i,
  input  logic                             load_i,
  output logic [7:0]                       pop_o,

  // joined request register
  output logic                             valid_o,
  output logic                             first_o,
  output logic [7:0]                       carries_o,
  output logic [3:0]                       refidx_o,
  output logic [COORD_W-1:0]               row_o,
  output logic [BEAT_COL_W-1:0]            start_o,
  output logic [BEAT_COL_W-1:0]            end_o,

  // copies of the place for the compares with the burst table, a quarter each
  output logic [3:0][3:0]                  table_refidx_o,
  output logic [3:0][COORD_W-1:0]          table_row_o,
  output logic [3:0][BEAT_COL_W-1:0]       table_start_o,
  output logic [3:0][BEAT_COL_W-1:0]       table_end_o
);

  logic [7:0]      first_eligible;
  logic [7:0][2:0] first_rank;
  logic [7:0]      first_oldest;
  logic [7:0]      eligible;
  logic [7:0]      candidate;
  logic [7:0]      candidate_upper;
  logic [7:0]      winner;
  logic [2:0]      winner_index;
  logic            any_grant;
  logic [7:0][7:0] link;
  logic [7:0][7:0] same_place;
  logic [7:0][7:0] start_before;
  logic [7:0][7:0] end_after;
  logic [7:0][7:0] start_first;
  logic [7:0][7:0] end_last;
  logic [7:0]      join_lane;
  logic [7:0]      is_first_start;
  logic [7:0]      is_last_end;
  logic [7:0]      carries;
  logic [2:0]      pointer;
  logic [2:0]      turn;
  logic            lagging_seen;
  logic [2:0]      lagging_lane;
  logic [7:0][AGE_W-4:0] coarse_age;
  logic [7:0][7:0] older;
  logic [7:0]      lagging;
  logic [2:0]      lagging_index;

  logic [3:0]            pick_refidx;
  logic [COORD_W-1:0]    pick_row;
  logic [BEAT_COL_W-1:0] pick_start;
  logic [BEAT_COL_W-1:0] pick_end;

  // classify heads
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      first_eligible[j] = head_valid_i[j] & head_first_i[j] & awaiting_i[head_tag_i[j]];
      eligible[j] = head_valid_i[j] & (first_eligible[j] | ordinary_ok_i);
    end
  end

  // Rank first requests by acceptance. Tags are given in acceptance order and
  // a tag is free again only after its first request is granted, so the
  // distance from the next tag to be given orders every waiting unit.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      first_rank[j] = head_tag_i[j] - next_tag_i;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      first_oldest[k] = first_eligible[k];
      for (int l = 0; l < 8; l++) begin
        if (l != k) begin
          first_oldest[k] = first_oldest[k] & (~first_eligible[l] | (first_rank[k] <= first_rank[l]));
        end
      end
    end
  end

  // The first requests of the earliest waiting unit go ahead of every other
  // head, so that each unit's first request keeps its latency bound.
  assign candidate = (|first_eligible) ? first_oldest : eligible;
  assign any_grant = |candidate;

  // pick from the pointer upwards
  assign pointer = lagging_seen ? lagging_lane : turn;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      candidate_upper[j] = candidate[j] & (3'(j) >= pointer);
    end
  end

  always_comb begin
    winner = '0;
    winner_index = '0;
    if (|candidate_upper) begin
      for (int j = 7; j >= 0; j--) begin
        if (candidate_upper[j]) begin
          winner = 8'b1 << j;
          winner_index = 3'(j);
        end
      end
    end else begin
      for (int j = 7; j >= 0; j--) begin
        if (candidate[j]) begin
          winner = 8'b1 << j;
          winner_index = 3'(j);
        end
      end
    end
  end

  // A head older than every other head by a step of 8 cycles marks a lane that
  // has fallen behind, and the pick starts at it so that its rows catch up and
  // join those of the other lanes. Heads of about the same age keep the
  // round-robin order, which joins better than a fixed order. The lane is
  // registered, so the ages stay off the grant path.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coarse_age[k] = head_age_i[k][AGE_W-1:3];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        older[k][l] = coarse_age[k] > coarse_age[l];
      end
    end
  end

  always_comb begin
    lagging_index = '0;
    for (int k = 0; k < 8; k++) begin
      lagging[k] = head_valid_i[k];
      for (int l = 0; l < 8; l++) begin
        if (l != k) begin
          lagging[k] = lagging[k] & (~head_valid_i[l] | older[k][l]);
        end
      end
      if (lagging[k]) begin
        lagging_index = 3'(k);
      end
    end
  end

  // Pairwise relations do not depend on the winner, so they are formed in
  // parallel with the pick and only selected by it. Each pair is compared once.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        if (k < l) begin
          same_place[k][l] = head_refidx_i[k] == head_refidx_i[l]
                           && head_row_i[k] == head_row_i[l]
                           && head_start_i[k] <= head_end_i[l]
                           && head_start_i[l] <= head_end_i[k];
          start_before[k][l] = head_start_i[k] <= head_start_i[l];
          end_after[k][l] = head_end_i[k] >= head_end_i[l];
        end else begin
          same_place[k][l] = 1'b1;
          start_before[k][l] = 1'b1;
          end_after[k][l] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        if (k > l) begin
          link[k][l] = same_place[l][k];
          start_first[k][l] = !start_before[l][k];
          end_last[k][l] = !end_after[l][k];
        end else begin
          link[k][l] = same_place[k][l];
          start_first[k][l] = start_before[k][l];
          end_last[k][l] = end_after[k][l];
        end
      end
    end
  end

  // join every head that overlaps or touches the winner
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      join_lane[k] = winner[k];
      for (int l = 0; l < 8; l++) begin
        join_lane[k] = join_lane[k] | (head_valid_i[k] & winner[l] & link[k][l]);
      end
    end
  end

  // find the joined range
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      is_first_start[k] = join_lane[k];
      is_last_end[k] = join_lane[k];
      for (int l = 0; l < 8; l++) begin
        if (l != k) begin
          is_first_start[k] = is_first_start[k] & (~join_lane[l] | start_first[k][l]);
          is_last_end[k] = is_last_end[k] & (~join_lane[l] | end_last[k][l]);
        end
      end
    end
  end

  // units whose first requests ride in the joined request
  always_comb begin
    carries = '0;
    for (int j = 0; j < 8; j++) begin
      carries = carries | ({7'd0, join_lane[j] & first_eligible[j]} << head_tag_i[j]);
    end
  end

  always_comb begin
    pick_refidx = '0;
    pick_row = '0;
    pick_start = '0;
    pick_end = '0;
    for (int j = 0; j < 8; j++) begin
      pick_refidx = pick_refidx | (head_refidx_i[j] & {4{winner[j]}});
      pick_row = pick_row | (head_row_i[j] & {COORD_W{winner[j]}});
      pick_start = pick_start | (head_start_i[j] & {BEAT_COL_W{is_first_start[j]}});
      pick_end = pick_end | (head_end_i[j] & {BEAT_COL_W{is_last_end[j]}});
    end
  end

  assign pop_o = join_lane & {8{load_i}};

  // Joined request register. The place is kept four times more for the 32
  // compares with the burst table, so that no register drives them all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_o <= 1'b0;
      turn <= '0;
      lagging_seen <= 1'b0;
      lagging_lane <= '0;
    end else begin
      lagging_seen <= |lagging;
      lagging_lane <= lagging_index;
      if (load_i) begin
        valid_o <= any_grant;
        if (any_grant) begin
          turn <= winner_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_i && any_grant) begin
      first_o <= |first_eligible;
      carries_o <= carries;
      refidx_o <= pick_refidx;
      row_o <= pick_row;
      start_o <= pick_start;
      end_o <= pick_end;
      table_refidx_o <= {4{pick_refidx}};
      table_row_o <= {4{pick_row}};
      table_start_o <= {4{pick_start}};
      table_end_o <= {4{pick_end}};
    end
  end

endmodule

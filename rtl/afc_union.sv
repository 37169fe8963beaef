// Row union of the filling pass

module afc_union
  import afc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   open_i,
  input  logic [COORD_W-1:0]     open_top_i,
  input  logic [COORD_W-1:0]     open_bottom_i,
  input  logic [7:0]             open_word_i,
  input  logic                   complete_i,
  input  logic [NBEATS_W-1:0]    beats_i,
  input  logic [COORD_W-1:0]     pic_h_m1_i,
  input  logic [COORD_W-1:0]     row_top_i,
  input  logic [COORD_W-1:0]     row_bottom_i,

  input  logic                   row_valid_i,
  input  logic                   row_last_i,
  input  logic signed [15:0]     left_oy_i,
  input  logic signed [15:0]     right_oy_i,

  input  logic                   issue_i,
  output logic                   cand_valid_o,
  output logic [COORD_W-1:0]     cand_row_o,
  output logic [7:0]             cand_word_o,
  output logic                   closed_o,
  output logic                   drained_o
);

  // row box from the end windows
  logic signed [15:0] near_row;
  logic signed [15:0] far_row;
  logic [COORD_W-1:0] near_clamped;
  logic [COORD_W-1:0] far_clamped;

  assign near_row = ((left_oy_i < right_oy_i) ? left_oy_i : right_oy_i) - 16'sd1;
  assign far_row = ((left_oy_i > right_oy_i) ? left_oy_i : right_oy_i) + 16'sd9;

  afc_clamp u_clamp_near (
    .coord   (near_row),
    .limit   (pic_h_m1_i),
    .clamped (near_clamped)
  );

  afc_clamp u_clamp_far (
    .coord   (far_row),
    .limit   (pic_h_m1_i),
    .clamped (far_clamped)
  );

  // keep the box inside the fixed layout
  logic               box_valid_q;
  logic               box_last_q;
  logic [COORD_W-1:0] box_top_q;
  logic [COORD_W-1:0] box_bottom_q;

  always_ff @(posedge clk) begin
    box_top_q <= (near_clamped < row_top_i) ? row_top_i : near_clamped;
    box_bottom_q <= (far_clamped > row_bottom_i) ? row_bottom_i : far_clamped;
    box_last_q <= row_last_i;
  end

  // merge into the requested interval
  logic               active_q;
  logic               closed_q;
  logic [COORD_W-1:0] top_q;
  logic [COORD_W-1:0] bottom_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid_q <= 1'b0;
      active_q <= 1'b0;
      closed_q <= 1'b0;
    end else begin
      box_valid_q <= row_valid_i;
      if (open_i) begin
        active_q <= 1'b1;
        closed_q <= 1'b0;
      end else if (complete_i) begin
        active_q <= 1'b0;
      end else if (box_valid_q && box_last_q) begin
        closed_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_i) begin
      top_q <= open_top_i;
      bottom_q <= open_bottom_i;
    end else if (box_valid_q) begin
      if (box_top_q < top_q) begin
        top_q <= box_top_q;
      end
      if (box_bottom_q > bottom_q) begin
        bottom_q <= box_bottom_q;
      end
    end
  end

  assign closed_o = closed_q;

  // issue pointers below and above the first row
  logic        [COORD_W:0] down_row_q;
  logic signed [COORD_W:0] up_row_q;
  logic [7:0]              down_word_q;
  logic [7:0]              up_word_q;
  logic                    down_left;
  logic                    up_left;

  assign down_left = (down_row_q <= {1'b0, bottom_q});
  assign up_left = (up_row_q >= $signed({1'b0, top_q}));
  assign drained_o = !down_left && !up_left;

  always_comb begin
    cand_valid_o = 1'b0;
    cand_row_o = open_top_i;
    cand_word_o = open_word_i;
    if (open_i) begin
      cand_valid_o = 1'b1;
    end else if (active_q && down_left) begin
      cand_valid_o = 1'b1;
      cand_row_o = down_row_q[COORD_W-1:0];
      cand_word_o = down_word_q;
    end else if (active_q && up_left) begin
      cand_valid_o = 1'b1;
      cand_row_o = up_row_q[COORD_W-1:0];
      cand_word_o = up_word_q;
    end
  end

  // step the pointer of the issued row
  always_ff @(posedge clk) begin
    if (open_i) begin
      up_row_q <= $signed({1'b0, open_top_i}) - 14'sd1;
      up_word_q <= open_word_i - {3'd0, beats_i};
      if (issue_i) begin
        down_row_q <= {1'b0, open_top_i} + 14'd1;
        down_word_q <= open_word_i + {3'd0, beats_i};
      end else begin
        down_row_q <= {1'b0, open_top_i};
        down_word_q <= open_word_i;
      end
    end else if (issue_i && down_left) begin
      down_row_q <= down_row_q + 14'd1;
      down_word_q <= down_word_q + {3'd0, beats_i};
    end else if (issue_i) begin
      up_row_q <= up_row_q - 14'sd1;
      up_word_q <= up_word_q - {3'd0, beats_i};
    end
  end

endmodule

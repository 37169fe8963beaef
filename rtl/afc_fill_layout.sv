// Pass layout from the corner subblocks

module afc_fill_layout
  import afc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       start_i,
  input  logic [COORD_W-1:0]         x_i,
  input  logic [COORD_W-1:0]         y_i,
  input  logic [4:0]                 col_left_i,
  input  logic [4:0]                 col_right_i,
  input  logic [4:0]                 row_first_i,
  input  logic [4:0]                 row_last_i,
  input  logic signed [FIELD_W-1:0]  base_x_i,
  input  logic signed [FIELD_W-1:0]  base_y_i,
  input  logic signed [STEP_W-1:0]   col_x_i,
  input  logic signed [STEP_W-1:0]   col_y_i,
  input  logic signed [STEP_W-1:0]   row_x_i,
  input  logic signed [STEP_W-1:0]   row_y_i,
  input  logic [COORD_W-1:0]         pic_w_m1_i,
  input  logic [COORD_W-1:0]         pic_h_m1_i,

  output logic                       ready_o,
  input  logic                       take_i,
  output logic signed [FIELD_W-1:0]  start_x_o,
  output logic signed [FIELD_W-1:0]  start_y_o,
  output logic [BEAT_COL_W-1:0]      beat_first_o,
  output logic [BEAT_COL_W-1:0]      beat_last_o,
  output logic [COORD_W-1:0]         row_top_o,
  output logic [COORD_W-1:0]         row_bottom_o,
  output logic [COORD_W-1:0]         first_top_o,
  output logic [COORD_W-1:0]         first_bottom_o
);

  function automatic logic signed [31:0] field_at(
    input logic signed [31:0] base,
    input logic signed [25:0] col_step,
    input logic [4:0]         col,
    input logic signed [25:0] row_step,
    input logic [4:0]         row
  );
    field_at = base + 32'(col_step) * $signed({27'd0, col}) + 32'(row_step) * $signed({27'd0, row});
  endfunction

  function automatic logic signed [15:0] smaller(input logic signed [15:0] a, input logic signed [15:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  function automatic logic signed [15:0] larger(input logic signed [15:0] a, input logic signed [15:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // corner fields, top left, top right, bottom left, bottom right
  logic signed [31:0] field_x_q [4];
  logic signed [31:0] field_y_q [4];
  logic signed [15:0] col_near_q [2];
  logic signed [15:0] col_far_q [2];
  logic signed [15:0] row_near_q [2];
  logic signed [15:0] row_far_q [2];
  logic [COORD_W-1:0] pic_w_m1_q;
  logic [COORD_W-1:0] pic_h_m1_q;
  logic [BEAT_COL_W-1:0] beat_limit_q;
  logic               corner_valid_q;

  logic [14:0] left_pos;
  logic [14:0] right_pos;
  logic [14:0] first_pos;
  logic [14:0] last_pos;

  assign left_pos = {2'b00, x_i} + {8'd0, col_left_i, 2'b00};
  assign right_pos = {2'b00, x_i} + {8'd0, col_right_i, 2'b00};
  assign first_pos = {2'b00, y_i} + {8'd0, row_first_i, 2'b00};
  assign last_pos = {2'b00, y_i} + {8'd0, row_last_i, 2'b00};

  // beat of the picture's last column
  logic [BEAT_COL_W-1:0] beat_limit;
  // the offset of the last column is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]            offset_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  afc_div24 u_div_limit (
    .column (pic_w_m1_i),
    .beat   (beat_limit),
    .offset (offset_limit)
  );

  // expand the four corner vectors
  logic corner_clk;

  afc_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (start_i),
    .test_enable (test_enable),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    field_x_q[0] <= field_at(base_x_i, col_x_i, col_left_i, row_x_i, row_first_i);
    field_x_q[1] <= field_at(base_x_i, col_x_i, col_right_i, row_x_i, row_first_i);
    field_x_q[2] <= field_at(base_x_i, col_x_i, col_left_i, row_x_i, row_last_i);
    field_x_q[3] <= field_at(base_x_i, col_x_i, col_right_i, row_x_i, row_last_i);
    field_y_q[0] <= field_at(base_y_i, col_y_i, col_left_i, row_y_i, row_first_i);
    field_y_q[1] <= field_at(base_y_i, col_y_i, col_right_i, row_y_i, row_first_i);
    field_y_q[2] <= field_at(base_y_i, col_y_i, col_left_i, row_y_i, row_last_i);
    field_y_q[3] <= field_at(base_y_i, col_y_i, col_right_i, row_y_i, row_last_i);
    col_near_q[0] <= $signed({1'b0, left_pos}) - 16'sd3;
    col_far_q[0] <= $signed({1'b0, left_pos}) + 16'sd7;
    col_near_q[1] <= $signed({1'b0, right_pos}) - 16'sd3;
    col_far_q[1] <= $signed({1'b0, right_pos}) + 16'sd7;
    row_near_q[0] <= $signed({1'b0, first_pos}) - 16'sd3;
    row_far_q[0] <= $signed({1'b0, first_pos}) + 16'sd7;
    row_near_q[1] <= $signed({1'b0, last_pos}) - 16'sd3;
    row_far_q[1] <= $signed({1'b0, last_pos}) + 16'sd7;
    pic_w_m1_q <= pic_w_m1_i;
    pic_h_m1_q <= pic_h_m1_i;
    beat_limit_q <= beat_limit;
  end

  assign start_x_o = field_x_q[0];
  assign start_y_o = field_y_q[0];

  // window edges with the one-pel margin
  logic signed [15:0] x_near [4];
  logic signed [15:0] x_far [4];
  logic signed [15:0] y_near [4];
  logic signed [15:0] y_far [4];

  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    afc_fill_origin u_origin_x (
      .field     (field_x_q[corner]),
      .near_pos  (col_near_q[corner % 2]),
      .far_pos   (col_far_q[corner % 2]),
      .near_edge (x_near[corner]),
      .far_edge  (x_far[corner])
    );

    afc_fill_origin u_origin_y (
      .field     (field_y_q[corner]),
      .near_pos  (row_near_q[corner / 2]),
      .far_pos   (row_far_q[corner / 2]),
      .near_edge (y_near[corner]),
      .far_edge  (y_far[corner])
    );
  end

  // reduce over each corner pair
  logic signed [15:0] x_near_q [2];
  logic signed [15:0] x_far_q [2];
  logic signed [15:0] y_near_q [2];
  logic signed [15:0] y_far_q [2];
  logic               edge_valid_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      x_near_q[pair] <= smaller(x_near[2 * pair], x_near[2 * pair + 1]);
      x_far_q[pair] <= larger(x_far[2 * pair], x_far[2 * pair + 1]);
      y_near_q[pair] <= smaller(y_near[2 * pair], y_near[2 * pair + 1]);
      y_far_q[pair] <= larger(y_far[2 * pair], y_far[2 * pair + 1]);
    end
  end

  // Divide the outer columns into beats beside the picture compares, so that the
  // division does not wait for the clamp. A column right of the picture takes the
  // beat of its last column.
  logic signed [15:0]    col_left_coord;
  logic signed [15:0]    col_right_coord;
  logic [COORD_W-1:0]    row_top_clamped;
  logic [COORD_W-1:0]    row_bottom_clamped;
  logic [COORD_W-1:0]    first_top_clamped;
  logic [COORD_W-1:0]    first_bottom_clamped;
  logic [BEAT_COL_W-1:0] beat_left_inside;
  logic [BEAT_COL_W-1:0] beat_right_inside;
  logic [BEAT_COL_W-1:0] beat_left;
  logic [BEAT_COL_W-1:0] beat_right;
  // the pel offsets within a beat are not needed for the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]            offset_left;
  logic [4:0]            offset_right;
  /* verilator lint_on UNUSEDSIGNAL */

  assign col_left_coord = smaller(x_near_q[0], x_near_q[1]);
  assign col_right_coord = larger(x_far_q[0], x_far_q[1]);

  afc_div24 u_div_left (
    .column (col_left_coord[COORD_W-1:0]),
    .beat   (beat_left_inside),
    .offset (offset_left)
  );

  afc_div24 u_div_right (
    .column (col_right_coord[COORD_W-1:0]),
    .beat   (beat_right_inside),
    .offset (offset_right)
  );

  always_comb begin
    if (col_left_coord < 16'sd0) begin
      beat_left = '0;
    end else if (col_left_coord > $signed({3'b000, pic_w_m1_q})) begin
      beat_left = beat_limit_q;
    end else begin
      beat_left = beat_left_inside;
    end
  end

  always_comb begin
    if (col_right_coord < 16'sd0) begin
      beat_right = '0;
    end else if (col_right_coord > $signed({3'b000, pic_w_m1_q})) begin
      beat_right = beat_limit_q;
    end else begin
      beat_right = beat_right_inside;
    end
  end

  afc_clamp u_clamp_top (
    .coord   (smaller(y_near_q[0], y_near_q[1])),
    .limit   (pic_h_m1_q),
    .clamped (row_top_clamped)
  );

  afc_clamp u_clamp_bottom (
    .coord   (larger(y_far_q[0], y_far_q[1])),
    .limit   (pic_h_m1_q),
    .clamped (row_bottom_clamped)
  );

  afc_clamp u_clamp_first_top (
    .coord   (y_near_q[0]),
    .limit   (pic_h_m1_q),
    .clamped (first_top_clamped)
  );

  afc_clamp u_clamp_first_bottom (
    .coord   (y_far_q[0]),
    .limit   (pic_h_m1_q),
    .clamped (first_bottom_clamped)
  );

  // register the layout
  logic layout_clk;

  afc_clock_gate u_layout_gate (
    .clk         (clk),
    .enable      (edge_valid_q),
    .test_enable (test_enable),
    .gated_clk   (layout_clk)
  );

  always_ff @(posedge layout_clk) begin
    beat_first_o <= beat_left;
    beat_last_o <= beat_right;
    row_top_o <= row_top_clamped;
    row_bottom_o <= row_bottom_clamped;
    first_top_o <= first_top_clamped;
    first_bottom_o <= first_bottom_clamped;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid_q <= 1'b0;
      edge_valid_q <= 1'b0;
      ready_o <= 1'b0;
    end else begin
      corner_valid_q <= start_i;
      edge_valid_q <= corner_valid_q;
      if (edge_valid_q) begin
        ready_o <= 1'b1;
      end else if (take_i) begin
        ready_o <= 1'b0;
      end
    end
  end

endmodule

// Subblock row windows of the filling pass

module afc_fill_rowbox
  import afc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       open_i,
  input  logic signed [FIELD_W-1:0]  start_x_i,
  input  logic signed [FIELD_W-1:0]  start_y_i,
  input  logic [4:0]                 row_first_i,
  input  logic [5:0]                 row_count_i,

  input  logic [COORD_W-1:0]         x_i,
  input  logic [COORD_W-1:0]         y_i,
  input  logic [4:0]                 col_left_i,
  input  logic [2:0]                 col_count_i,
  input  logic signed [STEP_W-1:0]   col_x_i,
  input  logic signed [STEP_W-1:0]   col_y_i,
  input  logic signed [STEP_W-1:0]   row_x_i,
  input  logic signed [STEP_W-1:0]   row_y_i,
  input  logic [COORD_W-1:0]         pic_w_m1_i,
  input  logic [COORD_W-1:0]         pic_h_m1_i,

  input  logic [BEAT_COL_W-1:0]      beat_first_i,
  input  logic [NBEATS_W-1:0]        beats_i,
  input  logic [COORD_W-1:0]         row_top_i,
  input  logic [COORD_W-1:0]         row_bottom_i,

  output logic                       row_valid_o,
  output logic                       row_last_o,
  output logic signed [15:0]         left_oy_o,
  output logic signed [15:0]         right_oy_o
);

  // emit one subblock row per cycle
  logic [5:0]         rows_left_q;
  logic [COORD_W-1:0] row_pos_q;
  logic               emit;

  assign emit = (rows_left_q != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left_q <= 6'd0;
    end else if (open_i) begin
      rows_left_q <= row_count_i;
    end else if (emit) begin
      rows_left_q <= rows_left_q - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_i) begin
      row_pos_q <= y_i + {6'd0, row_first_i, 2'b00};
    end else if (emit) begin
      row_pos_q <= row_pos_q + 13'd4;
    end
  end

  // expand the row
  logic signed [3:0][FIELD_W-1:0] field_x;
  logic signed [3:0][FIELD_W-1:0] field_y;

  afc_vec_row u_vec_row (
    .clk         (clk),
    .test_enable (test_enable),
    .load_i      (open_i),
    .step_i      (emit),
    .start_x_i   (start_x_i),
    .start_y_i   (start_y_i),
    .col_x_i     (col_x_i),
    .col_y_i     (col_y_i),
    .row_x_i     (row_x_i),
    .row_y_i     (row_y_i),
    .field_x_o   (field_x),
    .field_y_o   (field_y)
  );

  logic               field_valid_q;
  logic               field_last_q;
  logic [COORD_W-1:0] field_pos_q;

  always_ff @(posedge clk) begin
    field_pos_q <= row_pos_q;
    field_last_q <= (rows_left_q == 6'd1);
  end

  // round the vectors
  logic signed [MV_W-1:0] mv_x [4];
  logic signed [MV_W-1:0] mv_y [4];
  logic signed [MV_W-1:0] mv_x_q [4];
  logic signed [MV_W-1:0] mv_y_q [4];
  logic                   mv_valid_q;
  logic                   mv_last_q;
  logic [COORD_W-1:0]     mv_pos_q;

  for (genvar col = 0; col < 4; col++) begin : g_round
    afc_mv_round u_round_x (
      .field (field_x[col]),
      .mv    (mv_x[col])
    );

    afc_mv_round u_round_y (
      .field (field_y[col]),
      .mv    (mv_y[col])
    );
  end

  always_ff @(posedge clk) begin
    mv_x_q <= mv_x;
    mv_y_q <= mv_y;
    mv_pos_q <= field_pos_q;
    mv_last_q <= field_last_q;
  end

  // place the windows
  logic signed [15:0] origin_x [4];
  logic signed [15:0] origin_y [4];
  // phases belong to the reader, which expands its own vectors
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         phase_x [4];
  logic [3:0]         phase_y [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] origin_x_q [4];
  logic signed [15:0] origin_y_q [4];
  logic signed [15:0] right_oy_q;
  logic               origin_valid_q;
  logic               origin_last_q;

  for (genvar col = 0; col < 4; col++) begin : g_origin
    afc_window_origin u_origin (
      .xs (x_i + {6'd0, col_left_i + 5'(col), 2'b00}),
      .ys (mv_pos_q),
      .vx (mv_x_q[col]),
      .vy (mv_y_q[col]),
      .ox (origin_x[col]),
      .oy (origin_y[col]),
      .fx (phase_x[col]),
      .fy (phase_y[col])
    );
  end

  always_ff @(posedge clk) begin
    origin_x_q <= origin_x;
    origin_y_q <= origin_y;
    right_oy_q <= origin_y[2'(col_count_i - 3'd1)];
    origin_last_q <= mv_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid_q <= 1'b0;
      mv_valid_q <= 1'b0;
      origin_valid_q <= 1'b0;
    end else begin
      field_valid_q <= emit;
      mv_valid_q <= field_valid_q;
      origin_valid_q <= mv_valid_q;
    end
  end

  // hand the end windows to the union
  assign row_valid_o = origin_valid_q;
  assign row_last_o = origin_last_q;
  assign left_oy_o = origin_y_q[0];
  assign right_oy_o = right_oy_q;

  // check every window of the row against the layout
  logic [COORD_W-1:0]    win_left [4];
  logic [COORD_W-1:0]    win_right [4];
  logic [COORD_W-1:0]    win_top [4];
  logic [COORD_W-1:0]    win_bottom [4];
  logic [BEAT_COL_W-1:0] win_beat_left [4];
  logic [BEAT_COL_W-1:0] win_beat_right [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]            win_offset_left [4];
  logic [4:0]            win_offset_right [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]            win_inside;

  for (genvar col = 0; col < 4; col++) begin : g_check
    afc_clamp u_left (
      .coord   (origin_x_q[col]),
      .limit   (pic_w_m1_i),
      .clamped (win_left[col])
    );

    afc_clamp u_right (
      .coord   (origin_x_q[col] + 16'sd8),
      .limit   (pic_w_m1_i),
      .clamped (win_right[col])
    );

    afc_clamp u_top (
      .coord   (origin_y_q[col]),
      .limit   (pic_h_m1_i),
      .clamped (win_top[col])
    );

    afc_clamp u_bottom (
      .coord   (origin_y_q[col] + 16'sd8),
      .limit   (pic_h_m1_i),
      .clamped (win_bottom[col])
    );

    afc_div24 u_div_left (
      .column (win_left[col]),
      .beat   (win_beat_left[col]),
      .offset (win_offset_left[col])
    );

    afc_div24 u_div_right (
      .column (win_right[col]),
      .beat   (win_beat_right[col]),
      .offset (win_offset_right[col])
    );

    assign win_inside[col] = (3'(col) >= col_count_i)
                          || (win_beat_left[col] >= beat_first_i
                              && win_beat_right[col] < beat_first_i + BEAT_COL_W'(beats_i)
                              && win_top[col] >= row_top_i
                              && win_bottom[col] <= row_bottom_i);
  end

  window_inside_layout : assert property (@(posedge clk) disable iff (!rst_n)
    origin_valid_q |-> (&win_inside));

endmodule

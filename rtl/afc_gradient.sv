// Affine gradient unit

module afc_gradient
  import afc_pkg::*;
(
  input  logic [1:0]             stripe_offset,
  input  logic [2:0]             lw,
  input  logic [2:0]             lh,
  input  logic                   six,
  input  logic signed [MV_W-1:0] mv0x,
  input  logic signed [MV_W-1:0] mv0y,
  input  logic signed [MV_W-1:0] mv1x,
  input  logic signed [MV_W-1:0] mv1y,
  input  logic signed [MV_W-1:0] mv2x,
  input  logic signed [MV_W-1:0] mv2y,

  output logic signed [22:0]     dhor_x,
  output logic signed [22:0]     dver_x,
  output logic signed [22:0]     dhor_y,
  output logic signed [22:0]     dver_y,
  output logic [22:0]            mag_a,
  output logic [22:0]            mag_b,
  output logic [22:0]            mag_c,
  output logic [22:0]            mag_d,
  output logic [1:0]             col_span
);

  localparam int DIFF_W = MV_W + 2;

  logic [2:0]               shift_w;
  logic [2:0]               shift_h;
  logic signed [DIFF_W-1:0] offset_w;
  logic signed [DIFF_W-1:0] offset_h;

  logic signed [DIFF_W-1:0] diff_1x;
  logic signed [DIFF_W-1:0] diff_1y;
  logic signed [DIFF_W-1:0] diff_2x;
  logic signed [DIFF_W-1:0] diff_2y;
  logic signed [DIFF_W-1:0] back_1y;
  logic signed [DIFF_W-1:0] back_2x;
  logic signed [DIFF_W-1:0] up_a;
  logic signed [DIFF_W-1:0] down_a;
  logic signed [DIFF_W-1:0] up_d;
  logic signed [DIFF_W-1:0] down_d;

  logic [DIFF_W-1:0]        mag_1y;
  logic [DIFF_W-1:0]        mag_2x;
  logic [DIFF_W-1:0]        mag_a_unit;
  logic [DIFF_W-1:0]        mag_d_unit;

  // shifts to the 128-sample gradient scale
  assign shift_w = 3'd7 - lw;
  assign shift_h = 3'd7 - lh;

  // 2048 before the shift, so that a = 2048 + dHorX and d = 2048 + dVerY come from one adder
  assign offset_w = DIFF_W'(1) <<< (5'd4 + 5'(lw));
  assign offset_h = DIFF_W'(1) <<< (5'd4 + 5'(lh));

  // control point differences, both ways for the magnitudes
  assign diff_1x = DIFF_W'(mv1x) - DIFF_W'(mv0x);
  assign diff_1y = DIFF_W'(mv1y) - DIFF_W'(mv0y);
  assign diff_2x = DIFF_W'(mv2x) - DIFF_W'(mv0x);
  assign diff_2y = DIFF_W'(mv2y) - DIFF_W'(mv0y);
  assign back_1y = DIFF_W'(mv0y) - DIFF_W'(mv1y);
  assign back_2x = DIFF_W'(mv0x) - DIFF_W'(mv2x);

  assign up_a = DIFF_W'(mv1x) - DIFF_W'(mv0x) + offset_w;
  assign down_a = DIFF_W'(mv0x) - DIFF_W'(mv1x) - offset_w;
  assign up_d = DIFF_W'(mv2y) - DIFF_W'(mv0y) + offset_h;
  assign down_d = DIFF_W'(mv0y) - DIFF_W'(mv2y) - offset_h;

  assign mag_1y = diff_1y[DIFF_W-1] ? back_1y : diff_1y;
  assign mag_2x = diff_2x[DIFF_W-1] ? back_2x : diff_2x;
  assign mag_a_unit = up_a[DIFF_W-1] ? down_a : up_a;
  assign mag_d_unit = up_d[DIFF_W-1] ? down_d : up_d;

  // gradients
  assign dhor_x = 23'(diff_1x) <<< shift_w;
  assign dver_x = 23'(diff_1y) <<< shift_w;

  always_comb begin
    if (six) begin
      dhor_y = 23'(diff_2x) <<< shift_h;
      dver_y = 23'(diff_2y) <<< shift_h;
    end else begin
      dhor_y = 23'(back_1y) <<< shift_w;
      dver_y = 23'(diff_1x) <<< shift_w;
    end
  end

  // magnitudes of a = 2048 + dHorX, b = dHorY, c = dVerX, d = 2048 + dVerY
  assign mag_a = 23'(mag_a_unit) << shift_w;
  assign mag_c = 23'(mag_1y) << shift_w;

  always_comb begin
    if (six) begin
      mag_b = 23'(mag_2x) << shift_h;
      mag_d = 23'(mag_d_unit) << shift_h;
    end else begin
      mag_b = mag_c;
      mag_d = mag_a;
    end
  end

  // subblock column steps inside one slice: 1, 3, or 31 for a 128-wide unit split over two stripes
  always_comb begin
    if (lw == 3'd3) begin
      col_span = 2'd0;
    end else if ((lw == 3'd7) && (stripe_offset != 2'd0)) begin
      col_span = 2'd2;
    end else begin
      col_span = 2'd1;
    end
  end

endmodule

// Subblock row vector expansion

module afc_vec_row
  import afc_pkg::*;
(
  input  logic                             clk,
  input  logic                             test_enable,
  input  logic                             load_i,
  input  logic                             step_i,
  input  logic signed [FIELD_W-1:0]        start_x_i,
  input  logic signed [FIELD_W-1:0]        start_y_i,
  input  logic signed [STEP_W-1:0]         col_x_i,
  input  logic signed [STEP_W-1:0]         col_y_i,
  input  logic signed [STEP_W-1:0]         row_x_i,
  input  logic signed [STEP_W-1:0]         row_y_i,
  output logic signed [3:0][FIELD_W-1:0]   field_x_o,
  output logic signed [3:0][FIELD_W-1:0]   field_y_o
);

  logic signed [FIELD_W-1:0] row_x_q;
  logic signed [FIELD_W-1:0] row_y_q;
  logic signed [FIELD_W-1:0] col_x;
  logic signed [FIELD_W-1:0] col_y;

  assign col_x = FIELD_W'(col_x_i);
  assign col_y = FIELD_W'(col_y_i);

  // walk down the subblock rows
  logic row_clk;

  afc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_i || step_i),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (load_i) begin
      row_x_q <= start_x_i;
      row_y_q <= start_y_i;
    end else begin
      row_x_q <= row_x_q + FIELD_W'(row_x_i);
      row_y_q <= row_y_q + FIELD_W'(row_y_i);
    end
  end

  // add zero to three column steps
  always_ff @(posedge clk) begin
    field_x_o[0] <= row_x_q;
    field_x_o[1] <= row_x_q + col_x;
    field_x_o[2] <= row_x_q + (col_x <<< 1);
    field_x_o[3] <= row_x_q + (col_x <<< 1) + col_x;
    field_y_o[0] <= row_y_q;
    field_y_o[1] <= row_y_q + col_y;
    field_y_o[2] <= row_y_q + (col_y <<< 1);
    field_y_o[3] <= row_y_q + (col_y <<< 1) + col_y;
  end

endmodule

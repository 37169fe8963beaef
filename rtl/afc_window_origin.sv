// Window origin and phase of one subblock

module afc_window_origin (
  input  logic        [12:0] xs,
  input  logic        [12:0] ys,
  input  logic signed [17:0] vx,
  input  logic signed [17:0] vy,
  output logic signed [15:0] ox,
  output logic signed [15:0] oy,
  output logic        [3:0]  fx,
  output logic        [3:0]  fy
);

  assign fx = vx[3:0];
  assign fy = vy[3:0];

  // six-tap support starts two pixels before the integer position
  assign ox = $signed({3'b000, xs}) + 16'(vx >>> 4) - 16'sd2;
  assign oy = $signed({3'b000, ys}) + 16'(vy >>> 4) - 16'sd2;

endmodule

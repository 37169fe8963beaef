// Window reach of one vector component

module afc_fill_origin (
  input  logic signed [31:0] field,
  input  logic signed [15:0] near_pos,
  input  logic signed [15:0] far_pos,
  output logic signed [15:0] near_edge,
  output logic signed [15:0] far_edge
);

  // the low bits only carry into the integer part
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [32:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] whole;
  logic signed [15:0] whole_clipped;

  // Round to 1/16 pel and floor to whole pels in one add. Adding 63 plus
  // one for a negative field gives the same integer part as the vector
  // rounding, and clipping the integer part matches the 18-bit vector clip.
  assign biased = {field[31], field} + 33'd63 + {32'd0, field[31]};
  assign whole = $signed(biased[32:11]);

  // clip to the vector range
  always_comb begin
    if (whole > 22'sd8191) begin
      whole_clipped = 16'sd8191;
    end else if (whole < -22'sd8192) begin
      whole_clipped = -16'sd8192;
    end else begin
      whole_clipped = whole[15:0];
    end
  end

  // offset both window edges
  assign near_edge = near_pos + whole_clipped;
  assign far_edge = far_pos + whole_clipped;

endmodule

// Subblock vector rounding and clipping

module afc_mv_round (
  input  logic signed [31:0] field,
  output logic signed [17:0] mv
);

  logic signed [31:0] magnitude;
  logic        [24:0] rounded;
  logic signed [25:0] signed_mv;

  // round half away from zero, then shift out the seven gradient bits
  assign magnitude = field[31] ? -field : field;
  assign rounded = 25'((magnitude + 32'sd64) >>> 7);
  assign signed_mv = field[31] ? -$signed({1'b0, rounded}) : $signed({1'b0, rounded});

  // clip to the 18-bit vector range
  always_comb begin
    if (signed_mv > 26'sd131071) begin
      mv = 18'sd131071;
    end else if (signed_mv < -26'sd131072) begin
      mv = -18'sd131072;
    end else begin
      mv = signed_mv[17:0];
    end
  end

endmodule

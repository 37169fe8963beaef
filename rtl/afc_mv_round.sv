// Subblock vector rounding and clipping

module afc_mv_round (
  input  logic signed [31:0] field,
  output logic signed [17:0] mv
);

  // the low bits only carry into the vector
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [32:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [25:0] signed_mv;

  // Round ties toward zero in one add, as the standard rounds subblock
  // vectors: (field + 64 - (field >= 0)) >>> 7.
  assign biased = {field[31], field} + 33'd63 + {32'd0, field[31]};
  assign signed_mv = $signed(biased[32:7]);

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

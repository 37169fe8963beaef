// Affine fallback test

module afc_fallback (
  input  logic [22:0] mag_a,
  input  logic [22:0] mag_b,
  input  logic [22:0] mag_c,
  input  logic [22:0] mag_d,
  input  logic        bi,
  output logic        fallback
);

  // The spread of {0, a, b, a + b} is |a| + |b|, and every term of the standard's test is
  // a multiple of 4, so each block extent is (sum of magnitudes >> 9) + 9. A quotient of
  // 17 or more already fails both thresholds, so each is saturated at 17.
  function automatic logic [4:0] extent(input logic [14:0] quotient);
    extent = (quotient > 15'd16) ? 5'd26 : 5'(quotient) + 5'd9;
  endfunction

  logic [14:0] sum_ab;
  logic [14:0] sum_cd;
  logic [4:0]  width_4;
  logic [4:0]  height_4;
  logic [4:0]  width_h;
  logic [4:0]  height_h;
  logic [4:0]  width_v;
  logic [4:0]  height_v;
  logic [9:0]  area_4;
  logic [9:0]  area_h;
  logic [9:0]  area_v;

  // block extents
  assign sum_ab = 15'((24'(mag_a) + 24'(mag_b)) >> 9);
  assign sum_cd = 15'((24'(mag_c) + 24'(mag_d)) >> 9);
  assign width_4 = extent(sum_ab);
  assign height_4 = extent(sum_cd);
  assign width_h = extent(15'(mag_a[22:9]));
  assign height_h = extent(15'(mag_c[22:9]));
  assign width_v = extent(15'(mag_b[22:9]));
  assign height_v = extent(15'(mag_d[22:9]));

  // areas against the bi and uni thresholds
  assign area_4 = 10'(width_4) * 10'(height_4);
  assign area_h = 10'(width_h) * 10'(height_h);
  assign area_v = 10'(width_v) * 10'(height_v);

  assign fallback = bi ? (area_4 > 10'd225) : ((area_h > 10'd165) | (area_v > 10'd165));

endmodule

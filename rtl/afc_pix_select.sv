// Window row pixel select

module afc_pix_select (
  input  logic [239:0]     pixels_i,
  input  logic [8:0][4:0]  select_i,
  output logic [89:0]      row_o
);

  logic [9:0] pixel [24];

  for (genvar p = 0; p < 24; p++) begin : g_pixel
    assign pixel[p] = pixels_i[10*p +: 10];
  end

  // Pick 9 of the 24 pixels; repeated indices replicate the picture edge
  for (genvar c = 0; c < 9; c++) begin : g_column
    assign row_o[10*c +: 10] = pixel[select_i[c]];
  end

endmodule

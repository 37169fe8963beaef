// Window row pixel select

module afc_pix_select (
  input  logic [239:0]     pixels_i,
  input  logic [8:0][4:0]  select_i,
  output logic [89:0]      row_o
);

  logic [9:0] pixel [3][8];

  for (genvar p = 0; p < 24; p++) begin : g_pixel
    assign pixel[p / 8][p % 8] = pixels_i[10*p +: 10];
  end

  // Pick 9 of the 24 pixels; repeated indices replicate the picture edge
  for (genvar c = 0; c < 9; c++) begin : g_column
    logic [2:0] low;

    // Indices 24 to 31 never occur and read the top group, so that every index is defined
    assign low = select_i[c][2:0];
    assign row_o[10*c +: 10] = select_i[c][4] ? pixel[2][low] : (select_i[c][3] ? pixel[1][low] : pixel[0][low]);
  end

endmodule

// Pixel column to beat column and offset

module afc_div24 (
  input  logic [12:0] column,
  output logic [8:0]  beat,
  output logic [4:0]  offset
);

  // multiply by ceil(2^17 / 24) = 5462; exact for every 13-bit column
  assign beat = 9'((26'(column) * 26'd5462) >> 17);
  assign offset = 5'(column - 13'(beat) * 13'd24);

endmodule

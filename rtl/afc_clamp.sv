// Clamp a signed coordinate to the picture

module afc_clamp (
  input  logic signed [15:0] coord,
  input  logic        [12:0] limit,
  output logic        [12:0] clamped
);

  always_comb begin
    if (coord < 16'sd0) begin
      clamped = 13'd0;
    end else if (coord > $signed({3'b000, limit})) begin
      clamped = limit;
    end else begin
      clamped = coord[12:0];
    end
  end

endmodule

// Configuration registers

module afc_config_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          write,
  input  logic [4:0]    select,
  input  logic [39:0]   data,
  input  logic          units_delivered,
  input  logic          fetch_idle,
  output logic          barrier,
  output logic [16*40-1:0] ref_base,
  output logic [15:0]   stride,
  output logic [12:0]   pic_w_m1,
  output logic [12:0]   pic_h_m1
);

  logic [34:0] base_upper [16];
  logic [10:0] stride_upper;

  // A packet waits until every unit has delivered and the fetch side is empty.
  assign barrier = units_delivered & fetch_idle;

  // reference bases, 32-byte aligned
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      if (!rst_n) begin
        base_upper[r] <= 35'd0;
      end else if (write && (select == 5'(r))) begin
        base_upper[r] <= data[39:5];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      ref_base[40*r +: 40] = {base_upper[r], 5'd0};
    end
  end

  // stride and picture size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride_upper <= 11'd0;
      pic_w_m1 <= 13'd8191;
      pic_h_m1 <= 13'd8191;
    end else if (write) begin
      if (select == 5'd16) begin
        stride_upper <= data[15:5];
      end
      if (select == 5'd17) begin
        pic_w_m1 <= data[12:0];
        pic_h_m1 <= data[28:16];
      end
    end
  end

  assign stride = {stride_upper, 5'd0};

endmodule

// Row attributes aligned to the buffer output

module afc_read_align (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             valid_i,
  input  logic [8:0][4:0]  select_i,
  input  logic [3:0]       fx_i,
  input  logic [3:0]       fy_i,
  input  logic [3:0]       k_i,
  input  logic             first_i,
  input  logic             last_i,

  output logic             valid_o,
  output logic [8:0][4:0]  select_o,
  output logic [3:0]       fx_o,
  output logic [3:0]       fy_o,
  output logic [3:0]       k_o,
  output logic             first_o,
  output logic             last_o
);

  logic             sram_valid;
  logic [8:0][4:0]  sram_select;
  logic [3:0]       sram_fx;
  logic [3:0]       sram_fy;
  logic [3:0]       sram_k;
  logic             sram_first;
  logic             sram_last;

  // Delay by the SRAM access and its output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      valid_o <= 1'b0;
    end else begin
      sram_valid <= valid_i;
      valid_o <= sram_valid;
    end
  end

  logic sram_clk;
  logic out_clk;

  afc_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (valid_i),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  afc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_select <= select_i;
    sram_fx <= fx_i;
    sram_fy <= fy_i;
    sram_k <= k_i;
    sram_first <= first_i;
    sram_last <= last_i;
  end

  always_ff @(posedge out_clk) begin
    select_o <= sram_select;
    fx_o <= sram_fx;
    fy_o <= sram_fy;
    k_o <= sram_k;
    first_o <= sram_first;
    last_o <= sram_last;
  end

endmodule

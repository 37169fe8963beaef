// Ping-pong pixel buffer

module afc_buf_ctrl (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // window reads, both banks of one half
  input  logic           read_valid_i,
  input  logic           read_half_i,
  input  logic [7:0]     read_addr0_i,
  input  logic [7:0]     read_addr1_i,

  // fill writes, both banks of one half
  input  logic           fill_we_i,
  input  logic           fill_half_i,
  input  logic [7:0]     fill_addr_i,
  input  logic [119:0]   fill_data0_i,
  input  logic [119:0]   fill_data1_i,

  // memory BIST
  input  logic           bist_sel_i,
  input  logic [3:0]     bist_ce_i,
  input  logic [3:0]     bist_we_i,
  input  logic [7:0]     bist_addr_i,
  input  logic [127:0]   bist_wdata_i,
  output logic [511:0]   bist_rdata_o,

  // 24 pixels of the last read, bank 0 first
  output logic [239:0]   pixels_o
);

  logic [3:0]         sram_ce;
  logic [3:0]         sram_we;
  logic [7:0]         sram_addr [4];
  logic [127:0]       sram_wdata [4];
  logic [127:0]       sram_rdata [4];

  logic [3:0]         func_ce;
  logic [3:0]         func_we;
  logic [7:0]         func_addr [4];
  logic [127:0]       func_wdata [4];

  logic [3:0]         capture;
  logic [119:0]       hold [4];
  logic               read_half_q;
  logic               hold_half;

  // Functional and BIST inputs per macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic HALF = 1'(m / 2);
    localparam int BANK = m % 2;

    logic fill_hit;
    logic read_hit;

    assign fill_hit = fill_we_i && (fill_half_i == HALF);
    assign read_hit = read_valid_i && (read_half_i == HALF);

    assign func_ce[m] = fill_hit || read_hit;
    assign func_we[m] = fill_hit;
    assign func_addr[m] = fill_hit ? fill_addr_i : ((BANK == 0) ? read_addr0_i : read_addr1_i);
    assign func_wdata[m] = {8'h00, (BANK == 0) ? fill_data0_i : fill_data1_i};

    assign sram_ce[m] = bist_sel_i ? bist_ce_i[m] : func_ce[m];
    assign sram_we[m] = bist_sel_i ? bist_we_i[m] : func_we[m];
    assign sram_addr[m] = bist_sel_i ? bist_addr_i : func_addr[m];
    assign sram_wdata[m] = bist_sel_i ? bist_wdata_i : func_wdata[m];

    assign bist_rdata_o[128*m +: 128] = sram_rdata[m];

    // Mark a window read so that only valid read data is registered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture[m] <= 1'b0;
      end else begin
        capture[m] <= !bist_sel_i && read_hit;
      end
    end

    logic         hold_clk;
    logic [119:0] hold_reg;

    afc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (capture[m]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_reg <= sram_rdata[m][119:0];
    end

    assign hold[m] = hold_reg;
  end

  afc_sram u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  afc_sram u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  afc_sram u_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  afc_sram u_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // Follow the read half to the output registers
  always_ff @(posedge clk) begin
    read_half_q <= read_half_i;
    hold_half <= read_half_q;
  end

  assign pixels_o = hold_half ? {hold[3], hold[2]} : {hold[1], hold[0]};

  // The fill side never writes the half that is being read
  property no_half_conflict;
    @(posedge clk) disable iff (!rst_n)
      !bist_sel_i && fill_we_i && read_valid_i |-> fill_half_i != read_half_i;
  endproperty

  assert property (no_half_conflict);

endmodule

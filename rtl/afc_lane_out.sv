// Lane output register and credit counter

module afc_lane_out
  import afc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // selected row
  input  logic               row_valid_i,
  input  logic [89:0]        row_pixels_i,
  input  logic [3:0]         row_fx_i,
  input  logic [3:0]         row_fy_i,
  input  logic [3:0]         row_k_i,
  input  logic               row_first_i,
  input  logic               row_last_i,

  // credit reservation by the reader
  input  logic               reserve_i,
  output logic               credit_ok_o,

  // window lane
  output logic [LANE_W-1:0]  lane_data_o,
  output logic               lane_valid_o,
  input  logic               lane_credit_i,
  output logic               unit_done_o
);

  localparam int COUNT_W = $clog2(AFC_LANE_CREDITS + 1);

  logic                credit_return;
  logic [COUNT_W-1:0]  credit_count;

  // Register the returned credit, because its input budget leaves no room for logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= lane_credit_i;
    end
  end

  // Count credits not yet reserved by an issued read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= COUNT_W'(AFC_LANE_CREDITS);
    end else begin
      credit_count <= credit_count - COUNT_W'(reserve_i) + COUNT_W'(credit_return);
    end
  end

  assign credit_ok_o = credit_count != '0;

  // Send the row from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_o <= 1'b0;
      unit_done_o <= 1'b0;
    end else begin
      lane_valid_o <= row_valid_i;
      unit_done_o <= row_valid_i && row_last_i;
    end
  end

  logic lane_clk;

  afc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (row_valid_i),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data_o <= {row_first_i, row_last_i, row_k_i, row_fy_i, row_fx_i, row_pixels_i};
  end

  // Check that a read is issued only on a credit and that no extra credit returns
  property reserve_on_credit;
    @(posedge clk) disable iff (!rst_n)
      reserve_i |-> credit_count != '0;
  endproperty

  property credit_bound;
    @(posedge clk) disable iff (!rst_n)
      credit_count <= COUNT_W'(AFC_LANE_CREDITS);
  endproperty

  assert property (reserve_on_credit);
  assert property (credit_bound);

endmodule

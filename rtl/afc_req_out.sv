// Row request register and request credits

module afc_req_out
  import afc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cand_valid_i,
  input  logic                    entry_free_i,
  input  logic                    first_i,
  input  logic [2:0]              tag_i,
  input  logic [3:0]              refidx_i,
  input  logic [COORD_W-1:0]      row_i,
  input  logic [BEAT_COL_W-1:0]   beat_i,
  input  logic [NBEATS_W-1:0]     beats_i,
  input  logic                    credit_i,

  output logic                    issue_o,
  output logic                    credits_full_o,
  output req_t                    req_o
);

  localparam int CREDIT_W = $clog2(AFC_REQ_CREDITS + 1);

  logic [CREDIT_W-1:0] credits_q;

  assign issue_o = cand_valid_i && entry_free_i && (credits_q != '0);
  assign credits_full_o = (credits_q == CREDIT_W'(AFC_REQ_CREDITS));

  // count request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(AFC_REQ_CREDITS);
    end else if (issue_o && !credit_i) begin
      credits_q <= credits_q - CREDIT_W'(1);
    end else if (credit_i && !issue_o) begin
      credits_q <= credits_q + CREDIT_W'(1);
    end
  end

  // place the request for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_o.valid <= 1'b0;
    end else begin
      req_o.valid <= issue_o;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_o) begin
      req_o.first <= first_i;
      req_o.tag <= tag_i;
      req_o.refidx <= refidx_i;
      req_o.row <= row_i;
      req_o.beat <= beat_i;
      req_o.nbeats <= beats_i;
    end
  end

  credit_never_exceeds : assert property (@(posedge clk) disable iff (!rst_n)
    credits_q <= CREDIT_W'(AFC_REQ_CREDITS));

endmodule

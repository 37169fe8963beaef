// Compare against pending bursts

module afc_coal_compare
  import afc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   load_i,

  // joined request
  input  logic                                   req_valid_i,
  input  logic                                   req_first_i,
  input  logic [7:0]                             req_carries_i,
  input  logic [3:0]                             req_refidx_i,
  input  logic [COORD_W-1:0]                     req_row_i,
  input  logic [BEAT_COL_W-1:0]                  req_start_i,
  input  logic [BEAT_COL_W-1:0]                  req_end_i,

  // burst table
  input  logic [AFC_AXI_IDS-1:0]                 table_busy_i,
  input  logic [AFC_AXI_IDS-1:0][3:0]            table_refidx_i,
  input  logic [AFC_AXI_IDS-1:0][COORD_W-1:0]    table_row_i,

  // IDs that the request in the trim stage takes at this edge
  input  logic [AFC_AXI_IDS-1:0]                 bypass_ids_i,

  // address inputs
  input  logic [16*40-1:0]                       ref_base_i,
  input  logic [10:0]                            stride_beats_i,

  // compare register
  output logic                                   valid_o,
  output logic                                   first_o,
  output logic [7:0]                             carries_o,
  output logic [3:0]                             refidx_o,
  output logic [COORD_W-1:0]                     row_o,
  output logic [BEAT_COL_W-1:0]                  start_o,
  output logic [6:0]                             length_o,
  output logic [AFC_AXI_IDS-1:0]                 match_o,
  output logic [34:0]                            base_o,
  output logic [24:0]                            product_o,
  output logic [6:0]                             page_offset_o
);

  logic [AFC_AXI_IDS-1:0] match;
  logic                   same_as_ahead;
  logic [6:0]             length;
  logic [34:0]            base;
  logic [24:0]            product;
  logic [6:0]             page_offset;

  // The ranges are left to the trim stage, which reads the pending intervals of
  // the matching bursts in its own cycle. A beat that enters the broadcast in
  // between then no longer covers.
  assign same_as_ahead = valid_o && refidx_o == req_refidx_i && row_o == req_row_i;

  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      match[i] = (table_busy_i[i] && table_refidx_i[i] == req_refidx_i && table_row_i[i] == req_row_i)
               || (same_as_ahead && bypass_ids_i[i]);
    end
  end

  assign length = 7'(req_end_i - req_start_i);

  // row address in beats, in parallel with the compare
  assign base = ref_base_i[40*req_refidx_i+5 +: 35];
  assign product = 25'(req_row_i) * 25'(stride_beats_i) + 25'(req_start_i);
  assign page_offset = base[6:0] + 7'(req_row_i[6:0] * stride_beats_i[6:0]) + req_start_i[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_o <= 1'b0;
    end else if (load_i) begin
      valid_o <= req_valid_i;
    end
  end

  always_ff @(posedge clk) begin
    if (load_i && req_valid_i) begin
      first_o <= req_first_i;
      carries_o <= req_carries_i;
      refidx_o <= req_refidx_i;
      row_o <= req_row_i;
      start_o <= req_start_i;
      length_o <= length;
      match_o <= match;
      base_o <= base;
      product_o <= product;
      page_offset_o <= page_offset;
    end
  end

endmodule

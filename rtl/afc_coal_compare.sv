// Compare against pending bursts

module afc_coal_compare
  import afc_pkg::*;
#(
  parameter int COVER_W = 32
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   load_i,

  // joined request
  input  logic                                   req_valid_i,
  input  logic                                   req_first_i,
  input  logic [2:0]                             req_tag_i,
  input  logic [3:0]                             req_refidx_i,
  input  logic [COORD_W-1:0]                     req_row_i,
  input  logic [BEAT_COL_W-1:0]                  req_start_i,
  input  logic [BEAT_COL_W-1:0]                  req_end_i,

  // burst table
  input  logic [AFC_AXI_IDS-1:0]                 table_busy_i,
  input  logic [AFC_AXI_IDS-1:0][3:0]            table_refidx_i,
  input  logic [AFC_AXI_IDS-1:0][COORD_W-1:0]    table_row_i,
  input  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_next_i,
  input  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_end_i,

  // request in the trim stage
  input  logic                                   bypass_valid_i,
  input  logic [3:0]                             bypass_refidx_i,
  input  logic [COORD_W-1:0]                     bypass_row_i,
  input  logic [BEAT_COL_W-1:0]                  bypass_start_i,
  input  logic [5:0]                             bypass_first_i,
  input  logic [6:0]                             bypass_end_i,

  // address inputs
  input  logic [16*40-1:0]                       ref_base_i,
  input  logic [10:0]                            stride_beats_i,

  // compare register
  output logic                                   valid_o,
  output logic                                   first_o,
  output logic [2:0]                             tag_o,
  output logic [3:0]                             refidx_o,
  output logic [COORD_W-1:0]                     row_o,
  output logic [BEAT_COL_W-1:0]                  start_o,
  output logic [6:0]                             length_o,
  output logic [COVER_W-1:0]                     uncovered_o,
  output logic                                   beyond_o,
  output logic [34:0]                            base_o,
  output logic [24:0]                            product_o,
  output logic [6:0]                             page_offset_o
);

  logic [AFC_AXI_IDS-1:0][COVER_W-1:0] entry_cover;
  logic [COVER_W-1:0]                   bypass_cover;
  logic [COVER_W-1:0]                   covered;
  logic [COVER_W-1:0]                   uncovered;
  logic [6:0]                           length;
  logic signed [10:0]                   bypass_offset;
  logic [34:0]                          base;
  logic [24:0]                          product;
  logic [6:0]                           page_offset;

  // limit an offset from the request start to 0..COVER_W
  function automatic logic [5:0] clamp_offset(input logic signed [10:0] offset);
    logic [5:0] clamped;
    if (offset < 0) begin
      clamped = 6'd0;
    end else if (offset > 11'(COVER_W)) begin
      clamped = 6'(COVER_W);
    end else begin
      clamped = offset[5:0];
    end
    return clamped;
  endfunction

  // mark request positions (beat start + j) in [low, high)
  function automatic logic [COVER_W-1:0] span(input logic signed [10:0] low, input logic signed [10:0] high);
    logic [5:0]         low_clamped;
    logic [5:0]         high_clamped;
    logic [COVER_W-1:0] mask;
    low_clamped = clamp_offset(low);
    high_clamped = clamp_offset(high);
    for (int j = 0; j < COVER_W; j++) begin
      mask[j] = (low_clamped <= 6'(j)) && (6'(j) < high_clamped);
    end
    return mask;
  endfunction

  // compare with every busy ID
  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      if (table_busy_i[i] && table_refidx_i[i] == req_refidx_i && table_row_i[i] == req_row_i) begin
        entry_cover[i] = span(11'(table_next_i[i]) - 11'(req_start_i), 11'(table_end_i[i]) - 11'(req_start_i));
      end else begin
        entry_cover[i] = '0;
      end
    end
  end

  // The bypass takes the trim stage's final range, which is known only as offsets
  // from that request's start, so the start difference is formed first.
  assign bypass_offset = 11'(bypass_start_i) - 11'(req_start_i);

  always_comb begin
    if (bypass_valid_i && bypass_refidx_i == req_refidx_i && bypass_row_i == req_row_i) begin
      bypass_cover = span(bypass_offset + 11'(bypass_first_i), bypass_offset + 11'(bypass_end_i));
    end else begin
      bypass_cover = '0;
    end
  end

  always_comb begin
    covered = bypass_cover;
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      covered = covered | entry_cover[i];
    end
  end

  // keep only positions inside the request
  assign length = 7'(req_end_i - req_start_i);

  always_comb begin
    for (int j = 0; j < COVER_W; j++) begin
      uncovered[j] = (7'(j) < length) & ~covered[j];
    end
  end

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
      tag_o <= req_tag_i;
      refidx_o <= req_refidx_i;
      row_o <= req_row_i;
      start_o <= req_start_i;
      length_o <= length;
      uncovered_o <= uncovered;
      beyond_o <= length > 7'(COVER_W);
      base_o <= base;
      product_o <= product;
      page_offset_o <= page_offset;
    end
  end

endmodule

// Command parser

module afc_cmd_parser
  import afc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [127:0]              cmd_data,

  input  logic                      bist_run,
  input  logic [AFC_SLICES-1:0]     slice_ready,
  input  logic                      id_available,
  input  logic                      barrier,

  // unit as seen from the registered copy
  output logic                      view_load,
  output logic [COORD_W-1:0]        view_x,
  output logic [COORD_W-1:0]        view_y,
  output logic [2:0]                view_lw,
  output logic [2:0]                view_lh,
  output logic [3:0]                view_refidx,
  output logic                      view_bi,
  output logic                      view_six,
  output logic signed [MV_W-1:0]    view_mv0x,
  output logic signed [MV_W-1:0]    view_mv0y,
  output logic signed [MV_W-1:0]    view_mv1x,
  output logic signed [MV_W-1:0]    view_mv1y,
  output logic signed [MV_W-1:0]    view_mv2x,
  output logic signed [MV_W-1:0]    view_mv2y,
  output logic [AFC_SLICES-1:0]     view_cover,

  output logic                      unit_accept,
  output logic [2:0]                unit_tag,

  output logic                      config_write,
  output logic [4:0]                config_select,
  output logic [39:0]               config_data
);

  localparam logic [1:0] KIND_FOUR = 2'b00;
  localparam logic [1:0] KIND_SIX = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;

  logic [1:0]             copy_kind;
  logic [4:0]             copy_select;
  logic [39:0]            copy_low;
  logic                   pending;
  logic                   ready_q;
  logic                   second;
  logic                   transfer;

  logic [COORD_W-1:0]     unit_x;
  logic [COORD_W-1:0]     unit_y;
  logic [2:0]             unit_lw;
  logic [2:0]             unit_lh;
  logic [3:0]             unit_refidx;
  logic                   unit_bi;
  logic signed [MV_W-1:0] unit_mv0x;
  logic signed [MV_W-1:0] unit_mv0y;
  logic signed [MV_W-1:0] unit_mv1x;
  logic signed [MV_W-1:0] unit_mv1y;

  logic [1:0]             kind;
  logic                   last_beat;
  logic                   slices_free;
  logic                   beat_ok;
  logic [5:0]             stripe_reach;
  logic [2:0]             stripe_extra;
  logic [AFC_SLICES-1:0]  stripe_run;

  // registered copy of the stream
  // The copy follows the port every cycle, so cmd_valid enables no register. A beat
  // that was not taken stays on the port, so while pending is set the copy equals
  // the beat on the port. Nothing reads the copy in other cycles.
  always_ff @(posedge clk) begin
    copy_kind <= cmd_data[127:126];
    copy_select <= cmd_data[124:120];
    copy_low <= cmd_data[39:0];
  end

  // Take the unit fields with every beat but a second beat, which leaves those of
  // the first beat in place. The unit view then needs no select behind the register.
  always_ff @(posedge clk) begin
    if (!second) begin
      unit_x <= cmd_data[125:113];
      unit_y <= cmd_data[112:100];
      unit_lw <= cmd_data[99:97];
      unit_lh <= cmd_data[96:94];
      unit_refidx <= cmd_data[93:90];
      unit_bi <= cmd_data[89];
      unit_mv0x <= cmd_data[88:71];
      unit_mv0y <= cmd_data[70:53];
      unit_mv1x <= cmd_data[52:35];
      unit_mv1y <= cmd_data[34:17];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= cmd_valid & ~cmd_ready;
    end
  end

  assign kind = copy_kind;
  assign last_beat = second | (kind == KIND_FOUR);

  // unit fields, first beat held for six-parameter units
  assign view_x = unit_x & 13'h1ffc;
  assign view_y = unit_y & 13'h1ffc;
  assign view_lw = unit_lw;
  assign view_lh = unit_lh;
  assign view_refidx = unit_refidx;
  assign view_bi = unit_bi;
  assign view_mv0x = unit_mv0x;
  assign view_mv0y = unit_mv0y;
  assign view_mv1x = unit_mv1x;
  assign view_mv1y = unit_mv1y;

  assign view_six = second;
  assign view_mv2x = copy_low[35:18];
  assign view_mv2y = copy_low[17:0];
  assign view_load = pending;

  // slices covered by the unit
  // Stripe s is covered when a subblock column lands in it modulo 128 pels. The run of
  // covered stripes starts at the first stripe and wraps around.
  assign stripe_reach = (6'(view_x[3:2]) + 6'((9'd1 << view_lw) >> 2) - 6'd1) >> 2;
  assign stripe_extra = (stripe_reach > 6'd7) ? 3'd7 : stripe_reach[2:0];

  always_comb begin
    for (int s = 0; s < AFC_SLICES; s++) begin
      stripe_run[s] = (3'(s) <= stripe_extra);
    end
  end

  assign view_cover = (stripe_run << view_x[6:4]) | (stripe_run >> (4'd8 - 4'(view_x[6:4])));

  // acceptance of the beat in the copy
  assign slices_free = &(slice_ready | ~view_cover);

  always_comb begin
    if (last_beat) begin
      beat_ok = slices_free & id_available;
    end else if (kind == KIND_CONFIG) begin
      beat_ok = barrier;
    end else begin
      beat_ok = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= pending & beat_ok & ~cmd_ready & ~bist_run;
    end
  end

  // Gate the ready register with the synchronized reset so that it falls in the
  // cycle the reset is asserted, and with the BIST run so that no beat enters during a run.
  assign cmd_ready = ready_q & rst_n & ~bist_run;

  // Take the transfer as cmd_ready alone, which keeps the late cmd_valid out of the
  // acceptance. Ready rises only for a beat that was seen pending, and the sender
  // must hold valid until the beat is taken, so valid is high whenever ready is.
  assign transfer = cmd_ready;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_ready && !cmd_valid))
        else $error("cmd_valid withdrawn before the beat was taken");
    end
  end

  // hold the first beat of a six-parameter unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else if (transfer & second) begin
      second <= 1'b0;
    end else if (transfer & (kind == KIND_SIX)) begin
      second <= 1'b1;
    end
  end

  // unit acceptance and tags
  assign unit_accept = transfer & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_tag <= 3'd0;
    end else if (unit_accept) begin
      unit_tag <= unit_tag + 3'd1;
    end
  end

  // Write a configuration packet in the cycle after its transfer, so that the
  // write enable of the registers starts at a flop. The copy then holds the
  // packet, which the port still carried in the transfer cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= transfer & ~second & (kind == KIND_CONFIG);
    end
  end

  assign config_select = copy_select;
  assign config_data = copy_low;

endmodule

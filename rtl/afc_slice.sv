// Becard-AFC slice partition

module afc_slice
  import afc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           slice_id,
  input  logic                 scan_en,
  input  logic                 test_mode,
  // scan chains are stitched by the flow, so the input has no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  // dispatch and return buses, west to east
  input  logic [DSP_W-1:0]     dsp_west_i,
  output logic [DSP_W-1:0]     dsp_east_o,
  input  logic [RET_W-1:0]     ret_west_i,
  output logic [RET_W-1:0]     ret_east_o,

  // request and start lanes, east to west
  input  logic [7*REQ_W-1:0]   req_east_i,
  output logic [8*REQ_W-1:0]   req_west_o,
  input  logic [7*DCR_W-1:0]   dcr_east_i,
  output logic [8*DCR_W-1:0]   dcr_west_o,

  // request credit lanes, west to east
  input  logic [8*RCR_W-1:0]   rcr_west_i,
  output logic [7*RCR_W-1:0]   rcr_east_o,

  // window lane, south edge
  output logic [LANE_W-1:0]    lane_data,
  output logic                 lane_valid,
  input  logic                 lane_credit
);

  // bus feedthroughs, no registers
  assign dsp_east_o = dsp_west_i;
  assign ret_east_o = ret_west_i;
  assign rcr_east_o = rcr_west_i[8*RCR_W-1:RCR_W];

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

  // input registers of the buses this slice uses
  dsp_t      dsp_bus;
  dsp_t      dsp_q;
  logic      dsp_valid_q;
  bist_ctl_t bist_ctl_q;
  dsp_t      dsp_unit;
  ret_t      ret_snoop;
  ret_t      ret_bus;
  ret_t      ret_q;
  logic      ret_valid_q;
  rcr_t      rcr_bus;
  rcr_t      rcr_q;

  assign dsp_bus = dsp_t'(dsp_west_i);
  assign ret_bus = ret_t'(ret_west_i);
  assign rcr_bus = rcr_t'(rcr_west_i[RCR_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid_q <= 1'b0;
      bist_ctl_q <= '0;
      ret_valid_q <= 1'b0;
      rcr_q <= '0;
    end else begin
      dsp_valid_q <= dsp_bus.valid;
      bist_ctl_q <= dsp_bus.bist;
      ret_valid_q <= ret_bus.valid;
      rcr_q <= rcr_bus;
    end
  end

  // Gate the bus input registers on the incoming valids, so that each valid
  // drives one gate instead of the enables of every field at the port.
  logic test_enable;
  logic dsp_clk;
  logic ret_clk;

  assign test_enable = scan_en | test_mode;

  afc_clock_gate u_dsp_gate (
    .clk         (clk),
    .enable      (dsp_bus.valid),
    .test_enable (test_enable),
    .gated_clk   (dsp_clk)
  );

  afc_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_bus.valid),
    .test_enable (test_enable),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge dsp_clk) begin
    dsp_q <= dsp_bus;
  end

  always_ff @(posedge ret_clk) begin
    ret_q <= ret_bus;
  end

  always_comb begin
    dsp_unit = dsp_q;
    dsp_unit.valid = dsp_valid_q;
    dsp_unit.bist = bist_ctl_q;
  end

  always_comb begin
    ret_snoop = ret_q;
    ret_snoop.valid = ret_valid_q;
  end

  // unit register and pass sequencing, which use only some fields of each structure
  /* verilator lint_off UNUSEDSIGNAL */
  dsp_t                  unit;
  dsp_t                  layout_unit;
  pass_t                 fill_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]            col_left;
  logic [2:0]            col_count;
  logic                  unit_first;
  logic                  ready;
  logic                  credits_full;
  logic                  layout_start;
  logic [COORD_W-1:0]    layout_x;
  logic [COORD_W-1:0]    layout_y;
  logic [4:0]            layout_col_left;
  logic [4:0]            layout_col_right;
  logic [4:0]            layout_row_first;
  logic [4:0]            layout_row_last;
  logic                  layout_ready;
  logic signed [FIELD_W-1:0] layout_start_x;
  logic signed [FIELD_W-1:0] layout_start_y;
  logic [BEAT_COL_W-1:0] layout_beat_first;
  logic [BEAT_COL_W-1:0] layout_beat_last;
  logic [COORD_W-1:0]    layout_row_top;
  logic [COORD_W-1:0]    layout_row_bottom;
  logic [COORD_W-1:0]    layout_first_top;
  logic [COORD_W-1:0]    layout_first_bottom;
  logic                  open;
  logic [7:0]            open_word;
  logic [4:0]            open_row_first;
  logic [5:0]            open_row_count;
  logic [BEAT_COL_W-1:0] req_beat;
  logic [NBEATS_W-1:0]   req_beats;
  logic [COORD_W-1:0]    fill_bottom;
  logic                  closed;
  logic                  drained;
  logic                  table_empty;
  logic                  table_free;
  logic                  complete;
  logic                  issue;
  logic                  pass_valid;
  pass_t                 pass;
  logic                  pass_filled;
  logic                  pass_take;
  logic                  half_release;
  logic                  half_id;

  afc_slice_unit u_unit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .slice_id              (slice_id),
    .dsp_bus_i             (dsp_bus),
    .dsp_i                 (dsp_unit),
    .credits_full_i        (credits_full),
    .ready_o               (ready),
    .unit_o                (unit),
    .col_left_o            (col_left),
    .col_count_o           (col_count),
    .first_o               (unit_first),
    .issue_i               (issue),
    .layout_start_o        (layout_start),
    .layout_x_o            (layout_x),
    .layout_y_o            (layout_y),
    .layout_col_left_o     (layout_col_left),
    .layout_col_right_o    (layout_col_right),
    .layout_row_first_o    (layout_row_first),
    .layout_row_last_o     (layout_row_last),
    .layout_unit_o         (layout_unit),
    .layout_ready_i        (layout_ready),
    .layout_beat_first_i   (layout_beat_first),
    .layout_beat_last_i    (layout_beat_last),
    .layout_row_top_i      (layout_row_top),
    .layout_row_bottom_i   (layout_row_bottom),
    .layout_first_top_i    (layout_first_top),
    .open_o                (open),
    .open_word_o           (open_word),
    .open_row_first_o      (open_row_first),
    .open_row_count_o      (open_row_count),
    .req_beat_o            (req_beat),
    .req_beats_o           (req_beats),
    .fill_o                (fill_pass),
    .fill_bottom_o         (fill_bottom),
    .closed_i              (closed),
    .drained_i             (drained),
    .table_empty_i         (table_empty),
    .complete_o            (complete),
    .pass_valid_o          (pass_valid),
    .pass_o                (pass),
    .pass_filled_o         (pass_filled),
    .pass_take_i           (pass_take),
    .half_release_i        (half_release),
    .half_id_i             (half_id)
  );

  // pass layout
  afc_fill_layout u_layout (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start_i        (layout_start),
    .x_i            (layout_x),
    .y_i            (layout_y),
    .col_left_i     (layout_col_left),
    .col_right_i    (layout_col_right),
    .row_first_i    (layout_row_first),
    .row_last_i     (layout_row_last),
    .base_x_i       (layout_unit.base_x),
    .base_y_i       (layout_unit.base_y),
    .col_x_i        (layout_unit.col_x),
    .col_y_i        (layout_unit.col_y),
    .row_x_i        (layout_unit.row_x),
    .row_y_i        (layout_unit.row_y),
    .pic_w_m1_i     (layout_unit.pic_w_m1),
    .pic_h_m1_i     (layout_unit.pic_h_m1),
    .ready_o        (layout_ready),
    .take_i         (open),
    .start_x_o      (layout_start_x),
    .start_y_o      (layout_start_y),
    .beat_first_o   (layout_beat_first),
    .beat_last_o    (layout_beat_last),
    .row_top_o      (layout_row_top),
    .row_bottom_o   (layout_row_bottom),
    .first_top_o    (layout_first_top),
    .first_bottom_o (layout_first_bottom)
  );

  // subblock rows of the filling pass
  logic               row_valid;
  logic               row_last;
  logic signed [15:0] left_oy;
  logic signed [15:0] right_oy;

  afc_fill_rowbox u_rowbox (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .open_i       (open),
    .start_x_i    (layout_start_x),
    .start_y_i    (layout_start_y),
    .row_first_i  (open_row_first),
    .row_count_i  (open_row_count),
    .x_i          (unit.x),
    .y_i          (unit.y),
    .col_left_i   (col_left),
    .col_count_i  (col_count),
    .col_x_i      (unit.col_x),
    .col_y_i      (unit.col_y),
    .row_x_i      (unit.row_x),
    .row_y_i      (unit.row_y),
    .pic_w_m1_i   (unit.pic_w_m1),
    .pic_h_m1_i   (unit.pic_h_m1),
    .beat_first_i (fill_pass.b0),
    .beats_i      (fill_pass.nb),
    .row_top_i    (fill_pass.y_top),
    .row_bottom_i (fill_bottom),
    .row_valid_o  (row_valid),
    .row_last_o   (row_last),
    .left_oy_o    (left_oy),
    .right_oy_o   (right_oy)
  );

  // row union and issue order
  logic               cand_valid;
  logic [COORD_W-1:0] cand_row;
  logic [7:0]         cand_word;

  afc_union u_union (
    .clk           (clk),
    .rst_n         (rst_n),
    .open_i        (open),
    .open_top_i    (layout_first_top),
    .open_bottom_i (layout_first_bottom),
    .open_word_i   (open_word),
    .complete_i    (complete),
    .beats_i       (req_beats),
    .pic_h_m1_i    (unit.pic_h_m1),
    .row_top_i     (fill_pass.y_top),
    .row_bottom_i  (fill_bottom),
    .row_valid_i   (row_valid),
    .row_last_i    (row_last),
    .left_oy_i     (left_oy),
    .right_oy_i    (right_oy),
    .issue_i       (issue),
    .cand_valid_o  (cand_valid),
    .cand_row_o    (cand_row),
    .cand_word_o   (cand_word),
    .closed_o      (closed),
    .drained_o     (drained)
  );

  // descriptors and fill writes
  logic         fill_we;
  logic         fill_half;
  logic [7:0]   fill_addr;
  logic [119:0] fill_data0;
  logic [119:0] fill_data1;

  afc_desc_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .open_i       (issue),
    .open_row_i   (cand_row),
    .open_word_i  (cand_word),
    .free_o       (table_free),
    .empty_o      (table_empty),
    .refidx_i     (unit.refidx),
    .half_i       (fill_pass.half),
    .beat_first_i (fill_pass.b0),
    .beats_i      (fill_pass.nb),
    .ret_i        (ret_snoop),
    .fill_we_o    (fill_we),
    .fill_half_o  (fill_half),
    .fill_addr_o  (fill_addr),
    .fill_data0_o (fill_data0),
    .fill_data1_o (fill_data1)
  );

  // request register
  req_t req;

  afc_req_out u_req (
    .clk            (clk),
    .rst_n          (rst_n),
    .cand_valid_i   (cand_valid),
    .entry_free_i   (table_free),
    .first_i        (unit_first),
    .tag_i          (unit.tag),
    .refidx_i       (unit.refidx),
    .row_i          (cand_row),
    .beat_i         (req_beat),
    .beats_i        (req_beats),
    .credit_i       (rcr_q.credit),
    .issue_o        (issue),
    .credits_full_o (credits_full),
    .req_o          (req)
  );

  assign req_west_o = {req_east_i, REQ_W'(req)};

  // memory BIST
  logic         bist_sel;
  logic [3:0]   bist_ce;
  logic [3:0]   bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [511:0] bist_rdata;
  logic         bist_hold;
  logic         bist_so;

  // Register the engine's reset, because the engine lies too far from the reset
  // pin to take it within the input budget. The engine therefore enters and
  // leaves reset one cycle after the rest of the slice.
  logic bist_rst_n;

  always_ff @(posedge clk) begin
    bist_rst_n <= rst_n;
  end

  afc_mbist u_mbist (
    .clk         (clk),
    .rst_n       (bist_rst_n),
    .test_enable (test_enable),
    .slice_id    (slice_id),
    .ctl_i       (bist_ctl_q),
    .shift_i     (rcr_q.bist_shift),
    .next_i      (rcr_q.bist_next),
    .hold_o      (bist_hold),
    .so_o        (bist_so),
    .bist_sel_o  (bist_sel),
    .ce_o        (bist_ce),
    .we_o        (bist_we),
    .addr_o      (bist_addr),
    .wdata_o     (bist_wdata),
    .rdata_i     (bist_rdata)
  );

  // window reader and buffer
  logic unit_done;

  afc_slice_read u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .pass_valid_i   (pass_valid),
    .pass_i         (pass),
    .pass_filled_i  (pass_filled),
    .pass_take_o    (pass_take),
    .half_release_o (half_release),
    .half_id_o      (half_id),
    .fill_we_i      (fill_we),
    .fill_half_i    (fill_half),
    .fill_addr_i    (fill_addr),
    .fill_data0_i   (fill_data0),
    .fill_data1_i   (fill_data1),
    .bist_sel_i     (bist_sel),
    .bist_ce_i      (bist_ce),
    .bist_we_i      (bist_we),
    .bist_addr_i    (bist_addr),
    .bist_wdata_i   (bist_wdata),
    .bist_rdata_o   (bist_rdata),
    .lane_data_o    (lane_data),
    .lane_valid_o   (lane_valid),
    .lane_credit_i  (lane_credit),
    .unit_done_o    (unit_done)
  );

  // start lane of this slice
  logic done_q;
  dcr_t dcr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= unit_done;
    end
  end

  assign dcr.ready = ready;
  assign dcr.done = done_q;
  assign dcr.bist_hold = bist_hold;
  assign dcr.bist_so = bist_so;
  assign dcr_west_o = {dcr_east_i, DCR_W'(dcr)};

endmodule

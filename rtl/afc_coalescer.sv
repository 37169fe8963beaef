// Request coalescer

module afc_coalescer
  import afc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // request lanes and credits
  input  logic [8*REQ_W-1:0] req_lanes_i,
  output logic [7:0]         req_credit_o,

  // unit reservations and status
  input  logic               unit_accept_i,
  output logic               id_available_o,
  output logic               idle_o,

  // configuration
  input  logic [16*40-1:0]   ref_base_i,
  input  logic [15:0]        stride_i,

  // AXI read address
  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [39:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  output logic [4:0]         m_axi_arid,

  // AXI read data
  input  logic               m_axi_rvalid,
  input  logic [255:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,
  input  logic [4:0]         m_axi_rid,
  output logic               rready_o,

  // return broadcast
  output logic [RET_W-1:0]   ret_o,

  // registered read beat for the read status
  output logic               beat_valid_o,
  output logic [4:0]         beat_id_o,
  output logic [1:0]         beat_resp_o,
  output logic               beat_last_o
);

  localparam int LANE_DATA_W = 1 + 3 + 4 + COORD_W + 2 * BEAT_COL_W;
  localparam int LANE_AGE_W = 7;

  // Beats in flight east of the return broadcast register: stages 0 to 3 and the
  // slice's own register
  localparam int RETURN_DEPTH = 5;

  // lane buffers
  req_t [7:0]                   lane_req;
  logic [7:0]                   lane_push;
  logic [7:0][LANE_DATA_W-1:0]  lane_push_data;
  logic [7:0]                   lane_pop;
  logic [7:0]                   lane_empty;
  logic [7:0][LANE_DATA_W-1:0]  head_data;
  logic [7:0]                   head_valid;
  logic [7:0]                   head_first;
  logic [7:0][2:0]              head_tag;
  logic [7:0][3:0]              head_refidx;
  logic [7:0][COORD_W-1:0]      head_row;
  logic [7:0][BEAT_COL_W-1:0]   head_start;
  logic [7:0][BEAT_COL_W-1:0]   head_end;
  logic [7:0][LANE_AGE_W-1:0]   head_age;

  // joined request register
  logic                  grant_valid;
  logic                  grant_first;
  logic [7:0]            grant_carries;
  logic [7:0]            open_units;
  logic [3:0]            grant_refidx;
  logic [COORD_W-1:0]    grant_row;
  logic [BEAT_COL_W-1:0] grant_start;
  logic [BEAT_COL_W-1:0] grant_end;
  logic [3:0][3:0]       quarter_refidx;
  logic [3:0][COORD_W-1:0] quarter_row;
  logic [3:0][BEAT_COL_W-1:0] quarter_start;
  logic [3:0][BEAT_COL_W-1:0] quarter_end;
  logic                  grant_load;
  logic                  ordinary_ok;
  logic [5:0]            committed;

  // compare register
  logic                  compare_valid;
  logic                  compare_first;
  logic [7:0]            compare_carries;
  logic [3:0]            compare_refidx;
  logic [COORD_W-1:0]    compare_row;
  logic [BEAT_COL_W-1:0] compare_start;
  logic [BEAT_COL_W-1:0] compare_end;
  logic [6:0]            compare_length;
  logic                  lead_hit;
  logic [BEAT_COL_W-1:0] lead_end;
  logic                  trail_hit;
  logic [BEAT_COL_W-1:0] trail_next;
  logic                  bypass_lead;
  logic [BEAT_COL_W-1:0] bypass_lead_end;
  logic                  bypass_trail;
  logic [BEAT_COL_W-1:0] bypass_trail_next;
  logic [34:0]           compare_base;
  logic [18:0]           compare_product_low;
  logic [17:0]           compare_product_high;
  logic [6:0]            compare_page_offset;
  logic                  compare_load;

  // trim stage
  logic                  trim_fire;
  logic                  trim_consume;
  logic                  trim_id_wait;
  logic                  push_a;
  logic [39:0]           addr_a;
  logic [7:0]            len_a;
  logic [BEAT_COL_W-1:0] start_a;
  logic [BEAT_COL_W-1:0] end_a;
  logic                  push_b;
  logic [39:0]           addr_b;
  logic [7:0]            len_b;
  logic [BEAT_COL_W-1:0] start_b;
  logic [BEAT_COL_W-1:0] end_b;

  // ID pool and burst table
  logic [4:0]            id_low;
  logic [4:0]            id_high;
  logic [5:0]            spare;
  logic [7:0]            awaiting;
  logic [2:0]            next_tag;
  logic                  all_free;
  logic                  queue_room;
  logic                  queue_empty;
  logic                  release_valid;
  logic [AFC_AXI_IDS-1:0] release_ids;

  logic [AFC_AXI_IDS-1:0]                 table_busy;
  logic [AFC_AXI_IDS-1:0][3:0]            table_refidx;
  logic [AFC_AXI_IDS-1:0][COORD_W-1:0]    table_row;
  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_next;
  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] table_end;
  logic [AFC_AXI_IDS-1:0]                 table_advance;

  logic [7:0] credit;
  logic [2:0] return_quiet;
  logic       return_valid;
  logic       unused_inputs;

  // unpack the lanes and store each request with its end beat
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_req[j] = req_t'(req_lanes_i[REQ_W*j +: REQ_W]);
      lane_push[j] = lane_req[j].valid;
      lane_push_data[j] = {lane_req[j].first,
                           lane_req[j].tag,
                           lane_req[j].refidx,
                           lane_req[j].row,
                           lane_req[j].beat,
                           lane_req[j].beat + BEAT_COL_W'(lane_req[j].nbeats)};
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_lane
    afc_coal_lane_buffer #(
      .WIDTH (LANE_DATA_W),
      .DEPTH (AFC_REQ_CREDITS),
      .AGE_W (LANE_AGE_W)
    ) u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .push_i       (lane_push[j]),
      .push_data_i  (lane_push_data[j]),
      .pop_i        (lane_pop[j]),
      .head_valid_o (head_valid[j]),
      .head_data_o  (head_data[j]),
      .head_age_o   (head_age[j]),
      .empty_o      (lane_empty[j])
    );

    assign head_first[j] = head_data[j][LANE_DATA_W-1];
    assign head_tag[j] = head_data[j][LANE_DATA_W-2 -: 3];
    assign head_refidx[j] = head_data[j][LANE_DATA_W-5 -: 4];
    assign head_row[j] = head_data[j][2*BEAT_COL_W +: COORD_W];
    assign head_start[j] = head_data[j][BEAT_COL_W +: BEAT_COL_W];
    assign head_end[j] = head_data[j][0 +: BEAT_COL_W];
  end

  // return one credit per popped head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= lane_pop;
    end
  end

  assign req_credit_o = credit;

  // Ordinary heads are granted only while the IDs left after every request already
  // in the pipeline still cover a split burst, so they do not stall a first request
  // behind them at the trim stage.
  always_comb begin
    committed = '0;
    if (grant_valid) begin
      committed = committed + (grant_first ? 6'd1 : 6'd2);
    end
    if (compare_valid) begin
      committed = committed + (compare_first ? 6'd1 : 6'd2);
    end
  end

  // A unit accepted in this cycle takes one more.
  assign ordinary_ok = spare >= committed + 6'd2 + 6'(unit_accept_i);

  // A unit counts as issued for the grant from the cycle its first request is granted.
  always_comb begin
    open_units = awaiting;
    if (grant_valid) begin
      open_units = open_units & ~grant_carries;
    end
    if (compare_valid) begin
      open_units = open_units & ~compare_carries;
    end
  end

  // pipeline enables
  assign compare_load = ~compare_valid | trim_fire;
  assign grant_load = ~grant_valid | compare_load;

  afc_coal_grant #(
    .AGE_W (LANE_AGE_W)
  ) u_grant (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid_i  (head_valid),
    .head_first_i  (head_first),
    .head_tag_i    (head_tag),
    .head_refidx_i (head_refidx),
    .head_row_i    (head_row),
    .head_start_i  (head_start),
    .head_end_i    (head_end),
    .head_age_i    (head_age),
    .awaiting_i    (open_units),
    .next_tag_i    (next_tag),
    .ordinary_ok_i (ordinary_ok),
    .load_i        (grant_load),
    .pop_o         (lane_pop),
    .valid_o       (grant_valid),
    .first_o       (grant_first),
    .carries_o     (grant_carries),
    .refidx_o      (grant_refidx),
    .row_o         (grant_row),
    .start_o       (grant_start),
    .end_o         (grant_end),
    .table_refidx_o (quarter_refidx),
    .table_row_o   (quarter_row),
    .table_start_o (quarter_start),
    .table_end_o   (quarter_end)
  );

  afc_coal_compare u_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_i          (compare_load),
    .req_valid_i     (grant_valid),
    .req_first_i     (grant_first),
    .req_carries_i   (grant_carries),
    .req_refidx_i    (grant_refidx),
    .req_row_i       (grant_row),
    .req_start_i     (grant_start),
    .req_end_i       (grant_end),
    .quarter_refidx_i (quarter_refidx),
    .quarter_row_i   (quarter_row),
    .quarter_start_i (quarter_start),
    .quarter_end_i   (quarter_end),
    .table_busy_i    (table_busy),
    .table_refidx_i  (table_refidx),
    .table_row_i     (table_row),
    .table_next_i    (table_next),
    .table_end_i     (table_end),
    .advance_i       (table_advance),
    .open_a_i        (push_a),
    .open_a_id_i     (id_low),
    .open_a_start_i  (start_a),
    .open_a_end_i    (end_a),
    .open_b_i        (push_b),
    .open_b_id_i     (id_high),
    .open_b_start_i  (start_b),
    .open_b_end_i    (end_b),
    .ref_base_i      (ref_base_i),
    .stride_beats_i  (stride_i[15:5]),
    .valid_o         (compare_valid),
    .first_o         (compare_first),
    .carries_o       (compare_carries),
    .refidx_o        (compare_refidx),
    .row_o           (compare_row),
    .start_o         (compare_start),
    .end_o           (compare_end),
    .length_o        (compare_length),
    .base_o          (compare_base),
    .product_low_o   (compare_product_low),
    .product_high_o  (compare_product_high),
    .page_offset_o   (compare_page_offset),
    .lead_hit_o      (lead_hit),
    .lead_end_o      (lead_end),
    .trail_hit_o     (trail_hit),
    .trail_next_o    (trail_next),
    .bypass_lead_o   (bypass_lead),
    .bypass_lead_end_o (bypass_lead_end),
    .bypass_trail_o  (bypass_trail),
    .bypass_trail_next_o (bypass_trail_next)
  );

  afc_coal_trim u_trim (
    .valid_i        (compare_valid),
    .carries_i      (compare_carries),
    .start_i        (compare_start),
    .end_i          (compare_end),
    .length_i       (compare_length),
    .base_i         (compare_base),
    .product_low_i  (compare_product_low),
    .product_high_i (compare_product_high),
    .page_offset_i  (compare_page_offset),
    .lead_hit_i     (lead_hit),
    .lead_end_i     (lead_end),
    .trail_hit_i    (trail_hit),
    .trail_next_i   (trail_next),
    .bypass_lead_i       (bypass_lead),
    .bypass_lead_end_i   (bypass_lead_end),
    .bypass_trail_i      (bypass_trail),
    .bypass_trail_next_i (bypass_trail_next),
    .spare_i        (spare),
    .room_i         (queue_room),
    .fire_o         (trim_fire),
    .consume_o      (trim_consume),
    .id_wait_o      (trim_id_wait),
    .push_a_o       (push_a),
    .addr_a_o       (addr_a),
    .len_a_o        (len_a),
    .start_a_o      (start_a),
    .end_a_o        (end_a),
    .push_b_o       (push_b),
    .addr_b_o       (addr_b),
    .len_b_o        (len_b),
    .start_b_o      (start_b),
    .end_b_o        (end_b)
  );

  afc_coal_id_pool u_id_pool (
    .clk             (clk),
    .rst_n           (rst_n),
    .accept_i        (unit_accept_i),
    .committed_i     (committed),
    .alloc_i         (push_a),
    .alloc_two_i     (push_b),
    .consume_i       (trim_consume),
    .consume_units_i (compare_carries),
    .id_low_o        (id_low),
    .id_high_o       (id_high),
    .release_i       (release_valid),
    .release_ids_i   (release_ids),
    .spare_o         (spare),
    .awaiting_o      (awaiting),
    .next_tag_o      (next_tag),
    .all_free_o      (all_free),
    .id_available_o  (id_available_o)
  );

  afc_coal_ar_queue u_ar_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_a_i      (push_a),
    .push_a_addr_i (addr_a),
    .push_a_len_i  (len_a),
    .push_a_id_i   (id_low),
    .push_b_i      (push_b),
    .push_b_addr_i (addr_b),
    .push_b_len_i  (len_b),
    .push_b_id_i   (id_high),
    .room_o        (queue_room),
    .empty_o       (queue_empty),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid)
  );

  afc_return_router u_return_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .open_a_i       (push_a),
    .open_a_id_i    (id_low),
    .open_b_i       (push_b),
    .open_b_id_i    (id_high),
    .open_refidx_i  (compare_refidx),
    .open_row_i     (compare_row),
    .open_a_start_i (start_a),
    .open_a_end_i   (end_a),
    .open_b_start_i (start_b),
    .open_b_end_i   (end_b),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rid      (m_axi_rid),
    .rready_o       (rready_o),
    .busy_o         (table_busy),
    .refidx_o       (table_refidx),
    .row_o          (table_row),
    .next_o         (table_next),
    .end_o          (table_end),
    .advance_o      (table_advance),
    .release_o      (release_valid),
    .release_ids_o  (release_ids),
    .ret_o          (ret_o),
    .beat_valid_o   (beat_valid_o),
    .beat_id_o      (beat_id_o),
    .beat_resp_o    (beat_resp_o),
    .beat_last_o    (beat_last_o)
  );

  // stride bits 4:0 are ignored
  assign unused_inputs = ^stride_i[4:0];

  // count the cycles since the last beat entered the return broadcast
  // valid is the top field of ret_t
  assign return_valid = ret_o[RET_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_quiet <= 3'(RETURN_DEPTH);
    end else if (return_valid) begin
      return_quiet <= '0;
    end else if (return_quiet != 3'(RETURN_DEPTH)) begin
      return_quiet <= return_quiet + 3'd1;
    end
  end

  // Idle also waits until the last beat has passed every slice, so that a
  // configuration packet cannot change a base under a beat still on the bus.
  always_comb begin
    idle_o = &lane_empty;
    idle_o = idle_o & ~grant_valid & ~compare_valid;
    idle_o = idle_o & queue_empty & all_free;
    idle_o = idle_o & (return_quiet == 3'(RETURN_DEPTH));
    for (int j = 0; j < 8; j++) begin
      idle_o = idle_o & ~lane_req[j].valid;
    end
  end

  // An ordinary request always finds its ID at the grant.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(trim_id_wait && compare_carries == '0))
        else $error("ordinary request waits for an ID in the trim stage");
    end
  end

endmodule

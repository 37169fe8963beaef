// Becard-AFC top level

module afc
  import afc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // command stream
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [4:0]    m_axi_arid,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic [4:0]    m_axi_rid,

  // window lanes
  output logic [103:0]  lane0_data,
  output logic          lane0_valid,
  input  logic          lane0_credit,
  output logic [103:0]  lane1_data,
  output logic          lane1_valid,
  input  logic          lane1_credit,
  output logic [103:0]  lane2_data,
  output logic          lane2_valid,
  input  logic          lane2_credit,
  output logic [103:0]  lane3_data,
  output logic          lane3_valid,
  input  logic          lane3_credit,
  output logic [103:0]  lane4_data,
  output logic          lane4_valid,
  input  logic          lane4_credit,
  output logic [103:0]  lane5_data,
  output logic          lane5_valid,
  input  logic          lane5_credit,
  output logic [103:0]  lane6_data,
  output logic          lane6_valid,
  input  logic          lane6_credit,
  output logic [103:0]  lane7_data,
  output logic          lane7_valid,
  input  logic          lane7_credit,

  // test access port
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int LANES = AFC_SLICES;

  logic                   rst_core_n;
  logic                   test_enable;

  // read status
  logic                   beat_valid;
  logic [4:0]             beat_id;
  logic [1:0]             beat_resp;
  logic                   beat_last;
  logic                   error_seen;
  logic                   error_more;
  logic [4:0]             error_id;
  logic [1:0]             error_resp;
  logic                   seen_echo;

  // command side
  bist_ctl_t              bist_ctl;
  logic [LANES-1:0]       slice_ready;
  logic [LANES-1:0]       slice_done;
  logic [LANES-1:0]       slice_free;
  logic                   units_delivered;
  logic                   id_available;
  logic                   fetch_idle;
  logic                   barrier;
  logic                   parser_ready;

  logic                   view_load;
  logic [COORD_W-1:0]     view_x;
  logic [COORD_W-1:0]     view_y;
  logic [2:0]             view_lw;
  logic [2:0]             view_lh;
  logic [3:0]             view_refidx;
  logic                   view_bi;
  logic                   view_six;
  logic signed [MV_W-1:0] view_mv0x;
  logic signed [MV_W-1:0] view_mv0y;
  logic signed [MV_W-1:0] view_mv1x;
  logic signed [MV_W-1:0] view_mv1y;
  logic signed [MV_W-1:0] view_mv2x;
  logic signed [MV_W-1:0] view_mv2y;
  logic [LANES-1:0]       view_cover;
  logic                   unit_accept;
  logic [2:0]             unit_tag;

  logic                   config_write;
  logic [4:0]             config_select;
  logic [39:0]            config_data;
  logic [16*40-1:0]       ref_base;
  logic [15:0]            stride;
  logic [COORD_W-1:0]     pic_w_m1;
  logic [COORD_W-1:0]     pic_h_m1;

  // fetch side
  logic [LANES-1:0]       req_credit;
  logic                   rready;
  logic [LANES-1:0]       bist_hold;
  logic [LANES-1:0]       bist_so;
  logic [LANES-1:0]       bist_shift;
  logic [LANES-1:0]       bist_next;

  // buses at the top's east edge
  logic [DSP_W-1:0]       dsp_top;
  logic [RET_W-1:0]       ret_top;
  logic [LANES*RCR_W-1:0] rcr_top;
  logic [LANES*REQ_W-1:0] req_top;
  logic [LANES*DCR_W-1:0] dcr_top;

  // buses between stages and slices, indexed by slice
  logic [DSP_W-1:0]       dsp_west [LANES];
  logic [DSP_W-1:0]       dsp_east [LANES];
  logic [RET_W-1:0]       ret_west [LANES];
  logic [RET_W-1:0]       ret_east [LANES];
  logic [LANES*RCR_W-1:0] rcr_west [LANES];
  logic [(LANES-1)*RCR_W-1:0] rcr_east [LANES];
  logic [(LANES-1)*REQ_W-1:0] req_east [LANES];
  logic [LANES*REQ_W-1:0] req_west [LANES];
  logic [(LANES-1)*DCR_W-1:0] dcr_east [LANES];
  logic [LANES*DCR_W-1:0] dcr_west [LANES];
  logic                   slice_rst_n [LANES];
  logic [31:0]            slice_scan_in;
  logic [31:0]            slice_scan_out;


  // reset synchronizer
  afc_sync_reset u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_core_n)
  );

  // open the top logic's clock gates for test
  assign test_enable = scan_en | test_mode;

  // command parser and configuration
  afc_cmd_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (parser_ready),
    .cmd_data      (cmd_data),
    .bist_run      (bist_ctl.run),
    .slice_ready   (slice_free),
    .id_available  (id_available),
    .barrier       (barrier),
    .view_load     (view_load),
    .view_x        (view_x),
    .view_y        (view_y),
    .view_lw       (view_lw),
    .view_lh       (view_lh),
    .view_refidx   (view_refidx),
    .view_bi       (view_bi),
    .view_six      (view_six),
    .view_mv0x     (view_mv0x),
    .view_mv0y     (view_mv0y),
    .view_mv1x     (view_mv1x),
    .view_mv1y     (view_mv1y),
    .view_mv2x     (view_mv2x),
    .view_mv2y     (view_mv2y),
    .view_cover    (view_cover),
    .unit_accept   (unit_accept),
    .unit_tag      (unit_tag),
    .config_write  (config_write),
    .config_select (config_select),
    .config_data   (config_data)
  );

  assign cmd_ready = parser_ready;

  afc_config_regs u_config (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_enable     (test_enable),
    .write           (config_write),
    .select          (config_select),
    .data            (config_data),
    .units_delivered (units_delivered),
    .fetch_idle      (fetch_idle),
    .barrier         (barrier),
    .ref_base        (ref_base),
    .stride          (stride),
    .pic_w_m1        (pic_w_m1),
    .pic_h_m1        (pic_h_m1)
  );

  afc_slice_tracker u_tracker (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .unit_accept   (unit_accept),
    .unit_cover    (view_cover),
    .slice_ready   (slice_ready),
    .slice_done    (slice_done),
    .slice_free    (slice_free),
    .all_delivered (units_delivered)
  );

  // gradients, fallback, pass plan and the dispatch register
  afc_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (test_enable),
    .view_load   (view_load),
    .view_x      (view_x),
    .view_y      (view_y),
    .view_lw     (view_lw),
    .view_lh     (view_lh),
    .view_refidx (view_refidx),
    .view_bi     (view_bi),
    .view_six    (view_six),
    .view_mv0x   (view_mv0x),
    .view_mv0y   (view_mv0y),
    .view_mv1x   (view_mv1x),
    .view_mv1y   (view_mv1y),
    .view_mv2x   (view_mv2x),
    .view_mv2y   (view_mv2y),
    .unit_accept (unit_accept),
    .unit_tag    (unit_tag),
    .pic_w_m1    (pic_w_m1),
    .pic_h_m1    (pic_h_m1),
    .bist        (bist_ctl),
    .dsp_o       (dsp_top)
  );

  // AXI read master and return broadcast
  afc_coalescer u_coalescer (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_enable    (test_enable),
    .req_lanes_i    (req_top),
    .req_credit_o   (req_credit),
    .unit_accept_i  (unit_accept),
    .id_available_o (id_available),
    .idle_o         (fetch_idle),
    .ref_base_i     (ref_base),
    .stride_i       (stride),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rid      (m_axi_rid),
    .rready_o       (rready),
    .ret_o          (ret_top),
    .beat_valid_o   (beat_valid),
    .beat_id_o      (beat_id),
    .beat_resp_o    (beat_resp),
    .beat_last_o    (beat_last)
  );

  // first read error and later ones, read by the TAP
  afc_axi_status u_axi_status (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .beat_valid_i (beat_valid),
    .beat_id_i    (beat_id),
    .beat_resp_i  (beat_resp),
    .beat_last_i  (beat_last),
    .seen_echo_i  (seen_echo),
    .error_seen_o (error_seen),
    .error_more_o (error_more),
    .error_id_o   (error_id),
    .error_resp_o (error_resp)
  );

  // Force rready low from the asynchronously asserted reset.
  assign m_axi_rready = rready & rst_core_n;

  // BIST access, sequencing and readout
  afc_bist_top u_bist (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (test_enable),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .ctl_o       (bist_ctl),
    .hold_i      (bist_hold),
    .so_i        (bist_so),
    .shift_o     (bist_shift),
    .next_o      (bist_next),
    .error_seen_i (error_seen),
    .error_more_i (error_more),
    .error_id_i   (error_id),
    .error_resp_i (error_resp),
    .seen_echo_o  (seen_echo)
  );

  // lanes at the east edge: lane j belongs to slice j
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dcr_t start;
      rcr_t credit;
      start = dcr_t'(dcr_top[lane*DCR_W +: DCR_W]);
      slice_ready[lane] = start.ready;
      slice_done[lane] = start.done;
      bist_hold[lane] = start.bist_hold;
      bist_so[lane] = start.bist_so;
      credit.credit = req_credit[lane];
      credit.bist_shift = bist_shift[lane];
      credit.bist_next = bist_next[lane];
      rcr_top[lane*RCR_W +: RCR_W] = credit;
    end
  end

  // stage 0 at the east edge, feeding slices 0 and 1
  afc_bus_stage #(
    .LANES (8)
  ) u_stage0 (
    .clk        (clk),
    .rst_n_i    (rst_core_n),
    .rst_n_o    (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .dsp_west_i (dsp_top),
    .dsp_east_o (dsp_west[0]),
    .ret_west_i (ret_top),
    .ret_east_o (ret_west[0]),
    .rcr_west_i (rcr_top),
    .rcr_east_o (rcr_west[0]),
    .req_east_i (req_west[0]),
    .req_west_o (req_top),
    .dcr_east_i (dcr_west[0]),
    .dcr_west_o (dcr_top)
  );

  // stage 1 in the channel between slices 1 and 2
  afc_bus_stage #(
    .LANES (6)
  ) u_stage1 (
    .clk        (clk),
    .rst_n_i    (slice_rst_n[0]),
    .rst_n_o    (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .dsp_west_i (dsp_east[1]),
    .dsp_east_o (dsp_west[2]),
    .ret_west_i (ret_east[1]),
    .ret_east_o (ret_west[2]),
    .rcr_west_i (rcr_east[1][6*RCR_W-1:0]),
    .rcr_east_o (rcr_west[2][6*RCR_W-1:0]),
    .req_east_i (req_west[2][6*REQ_W-1:0]),
    .req_west_o (req_east[1][6*REQ_W-1:0]),
    .dcr_east_i (dcr_west[2][6*DCR_W-1:0]),
    .dcr_west_o (dcr_east[1][6*DCR_W-1:0])
  );

  // stage 2 in the channel between slices 3 and 4
  afc_bus_stage #(
    .LANES (4)
  ) u_stage2 (
    .clk        (clk),
    .rst_n_i    (slice_rst_n[2]),
    .rst_n_o    (slice_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .dsp_west_i (dsp_east[3]),
    .dsp_east_o (dsp_west[4]),
    .ret_west_i (ret_east[3]),
    .ret_east_o (ret_west[4]),
    .rcr_west_i (rcr_east[3][4*RCR_W-1:0]),
    .rcr_east_o (rcr_west[4][4*RCR_W-1:0]),
    .req_east_i (req_west[4][4*REQ_W-1:0]),
    .req_west_o (req_east[3][4*REQ_W-1:0]),
    .dcr_east_i (dcr_west[4][4*DCR_W-1:0]),
    .dcr_west_o (dcr_east[3][4*DCR_W-1:0])
  );

  // stage 3 in the channel between slices 5 and 6
  afc_bus_stage #(
    .LANES (2)
  ) u_stage3 (
    .clk        (clk),
    .rst_n_i    (slice_rst_n[4]),
    .rst_n_o    (slice_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .dsp_west_i (dsp_east[5]),
    .dsp_east_o (dsp_west[6]),
    .ret_west_i (ret_east[5]),
    .ret_east_o (ret_west[6]),
    .rcr_west_i (rcr_east[5][2*RCR_W-1:0]),
    .rcr_east_o (rcr_west[6][2*RCR_W-1:0]),
    .req_east_i (req_west[6][2*REQ_W-1:0]),
    .req_west_o (req_east[5][2*REQ_W-1:0]),
    .dcr_east_i (dcr_west[6][2*DCR_W-1:0]),
    .dcr_west_o (dcr_east[5][2*DCR_W-1:0])
  );

  // lanes beyond the last slice east of each stage are empty
  assign rcr_west[2][LANES*RCR_W-1:6*RCR_W] = '0;
  assign rcr_west[4][LANES*RCR_W-1:4*RCR_W] = '0;
  assign rcr_west[6][LANES*RCR_W-1:2*RCR_W] = '0;
  assign req_east[1][(LANES-1)*REQ_W-1:6*REQ_W] = '0;
  assign req_east[3][(LANES-1)*REQ_W-1:4*REQ_W] = '0;
  assign req_east[5][(LANES-1)*REQ_W-1:2*REQ_W] = '0;
  assign dcr_east[1][(LANES-1)*DCR_W-1:6*DCR_W] = '0;
  assign dcr_east[3][(LANES-1)*DCR_W-1:4*DCR_W] = '0;
  assign dcr_east[5][(LANES-1)*DCR_W-1:2*DCR_W] = '0;
  assign req_east[7] = '0;
  assign dcr_east[7] = '0;

  // slice pairs joined without a stage
  assign slice_rst_n[1] = slice_rst_n[0];
  assign slice_rst_n[3] = slice_rst_n[2];
  assign slice_rst_n[5] = slice_rst_n[4];
  assign slice_rst_n[7] = slice_rst_n[6];

  for (genvar pair = 0; pair < LANES; pair += 2) begin : g_pair
    assign dsp_west[pair+1] = dsp_east[pair];
    assign ret_west[pair+1] = ret_east[pair];
    assign rcr_west[pair+1] = {{RCR_W{1'b0}}, rcr_east[pair]};
    assign req_east[pair] = req_west[pair+1][(LANES-1)*REQ_W-1:0];
    assign dcr_east[pair] = dcr_west[pair+1][(LANES-1)*DCR_W-1:0];
  end

  // slices, west to east
  afc_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .slice_id    (3'd0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[3:0]),
    .scan_out    (slice_scan_out[3:0]),
    .dsp_west_i  (dsp_west[0]),
    .dsp_east_o  (dsp_east[0]),
    .ret_west_i  (ret_west[0]),
    .ret_east_o  (ret_east[0]),
    .req_east_i  (req_east[0]),
    .req_west_o  (req_west[0]),
    .dcr_east_i  (dcr_east[0]),
    .dcr_west_o  (dcr_west[0]),
    .rcr_west_i  (rcr_west[0]),
    .rcr_east_o  (rcr_east[0]),
    .lane_data   (lane0_data),
    .lane_valid  (lane0_valid),
    .lane_credit (lane0_credit)
  );

  afc_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .slice_id    (3'd1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[7:4]),
    .scan_out    (slice_scan_out[7:4]),
    .dsp_west_i  (dsp_west[1]),
    .dsp_east_o  (dsp_east[1]),
    .ret_west_i  (ret_west[1]),
    .ret_east_o  (ret_east[1]),
    .req_east_i  (req_east[1]),
    .req_west_o  (req_west[1]),
    .dcr_east_i  (dcr_east[1]),
    .dcr_west_o  (dcr_west[1]),
    .rcr_west_i  (rcr_west[1]),
    .rcr_east_o  (rcr_east[1]),
    .lane_data   (lane1_data),
    .lane_valid  (lane1_valid),
    .lane_credit (lane1_credit)
  );

  afc_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .slice_id    (3'd2),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[11:8]),
    .scan_out    (slice_scan_out[11:8]),
    .dsp_west_i  (dsp_west[2]),
    .dsp_east_o  (dsp_east[2]),
    .ret_west_i  (ret_west[2]),
    .ret_east_o  (ret_east[2]),
    .req_east_i  (req_east[2]),
    .req_west_o  (req_west[2]),
    .dcr_east_i  (dcr_east[2]),
    .dcr_west_o  (dcr_west[2]),
    .rcr_west_i  (rcr_west[2]),
    .rcr_east_o  (rcr_east[2]),
    .lane_data   (lane2_data),
    .lane_valid  (lane2_valid),
    .lane_credit (lane2_credit)
  );

  afc_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .slice_id    (3'd3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[15:12]),
    .scan_out    (slice_scan_out[15:12]),
    .dsp_west_i  (dsp_west[3]),
    .dsp_east_o  (dsp_east[3]),
    .ret_west_i  (ret_west[3]),
    .ret_east_o  (ret_east[3]),
    .req_east_i  (req_east[3]),
    .req_west_o  (req_west[3]),
    .dcr_east_i  (dcr_east[3]),
    .dcr_west_o  (dcr_west[3]),
    .rcr_west_i  (rcr_west[3]),
    .rcr_east_o  (rcr_east[3]),
    .lane_data   (lane3_data),
    .lane_valid  (lane3_valid),
    .lane_credit (lane3_credit)
  );

  afc_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .slice_id    (3'd4),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[19:16]),
    .scan_out    (slice_scan_out[19:16]),
    .dsp_west_i  (dsp_west[4]),
    .dsp_east_o  (dsp_east[4]),
    .ret_west_i  (ret_west[4]),
    .ret_east_o  (ret_east[4]),
    .req_east_i  (req_east[4]),
    .req_west_o  (req_west[4]),
    .dcr_east_i  (dcr_east[4]),
    .dcr_west_o  (dcr_west[4]),
    .rcr_west_i  (rcr_west[4]),
    .rcr_east_o  (rcr_east[4]),
    .lane_data   (lane4_data),
    .lane_valid  (lane4_valid),
    .lane_credit (lane4_credit)
  );

  afc_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .slice_id    (3'd5),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[23:20]),
    .scan_out    (slice_scan_out[23:20]),
    .dsp_west_i  (dsp_west[5]),
    .dsp_east_o  (dsp_east[5]),
    .ret_west_i  (ret_west[5]),
    .ret_east_o  (ret_east[5]),
    .req_east_i  (req_east[5]),
    .req_west_o  (req_west[5]),
    .dcr_east_i  (dcr_east[5]),
    .dcr_west_o  (dcr_west[5]),
    .rcr_west_i  (rcr_west[5]),
    .rcr_east_o  (rcr_east[5]),
    .lane_data   (lane5_data),
    .lane_valid  (lane5_valid),
    .lane_credit (lane5_credit)
  );

  afc_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .slice_id    (3'd6),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[27:24]),
    .scan_out    (slice_scan_out[27:24]),
    .dsp_west_i  (dsp_west[6]),
    .dsp_east_o  (dsp_east[6]),
    .ret_west_i  (ret_west[6]),
    .ret_east_o  (ret_east[6]),
    .req_east_i  (req_east[6]),
    .req_west_o  (req_west[6]),
    .dcr_east_i  (dcr_east[6]),
    .dcr_west_o  (dcr_west[6]),
    .rcr_west_i  (rcr_west[6]),
    .rcr_east_o  (rcr_east[6]),
    .lane_data   (lane6_data),
    .lane_valid  (lane6_valid),
    .lane_credit (lane6_credit)
  );

  afc_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .slice_id    (3'd7),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[31:28]),
    .scan_out    (slice_scan_out[31:28]),
    .dsp_west_i  (dsp_west[7]),
    .dsp_east_o  (dsp_east[7]),
    .ret_west_i  (ret_west[7]),
    .ret_east_o  (ret_east[7]),
    .req_east_i  (req_east[7]),
    .req_west_o  (req_west[7]),
    .dcr_east_i  (dcr_east[7]),
    .dcr_west_o  (dcr_west[7]),
    .rcr_west_i  (rcr_west[7]),
    .rcr_east_o  (rcr_east[7]),
    .lane_data   (lane7_data),
    .lane_valid  (lane7_valid),
    .lane_credit (lane7_credit)
  );

  // Gate the slices' scan pins with scan_en. A slice's scan pins lie up to
  // 1,100 um from the west edge and can only be timed at the shift period, so
  // they must hold still while the core clock runs at speed.
  assign slice_scan_in = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0] = slice_scan_out & {32{scan_en}};

  // The top's own chains are stitched by the flow, so their ports are open here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[35:32];
  assign scan_out[35:32] = 4'd0;

endmodule

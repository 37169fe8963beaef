// Burst table and return router

module afc_return_router
  import afc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // burst openings from the trim stage
  input  logic                              open_a_i,
  input  logic [4:0]                        open_a_id_i,
  input  logic                              open_b_i,
  input  logic [4:0]                        open_b_id_i,
  input  logic [3:0]                        open_refidx_i,
  input  logic [COORD_W-1:0]                open_row_i,
  input  logic [BEAT_COL_W-1:0]             open_a_start_i,
  input  logic [BEAT_COL_W-1:0]             open_a_end_i,
  input  logic [BEAT_COL_W-1:0]             open_b_start_i,
  input  logic [BEAT_COL_W-1:0]             open_b_end_i,

  // AXI read data
  input  logic                              m_axi_rvalid,
  input  logic [255:0]                      m_axi_rdata,
  input  logic [1:0]                        m_axi_rresp,
  input  logic                              m_axi_rlast,
  input  logic [4:0]                        m_axi_rid,
  output logic                              rready_o,

  // table contents for the compare stage
  output logic [AFC_AXI_IDS-1:0]                 busy_o,
  output logic [AFC_AXI_IDS-1:0][3:0]            refidx_o,
  output logic [AFC_AXI_IDS-1:0][COORD_W-1:0]    row_o,
  output logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] next_o,
  output logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] end_o,
  output logic [AFC_AXI_IDS-1:0]                 advance_o,

  // ID release
  output logic                              release_o,
  output logic [AFC_AXI_IDS-1:0]            release_ids_o,

  // return broadcast register
  output logic [RET_W-1:0]                  ret_o,

  // registered beat for the read status
  output logic                              beat_valid_o,
  output logic [4:0]                        beat_id_o,
  output logic [1:0]                        beat_resp_o,
  output logic                              beat_last_o
);

  logic [AFC_AXI_IDS-1:0]                 busy;
  logic [AFC_AXI_IDS-1:0][3:0]            refidx;
  logic [AFC_AXI_IDS-1:0][COORD_W-1:0]    row;
  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] next_beat;
  logic [AFC_AXI_IDS-1:0][BEAT_COL_W-1:0] end_beat;

  logic                  beat_fire;
  logic [4:0]            beat_id;
  logic                  beat_last;
  logic [1:0]            beat_resp;
  logic [255:0]          beat_data;
  logic [AFC_AXI_IDS-1:0] beat_select;
  logic [3:0]            beat_refidx;
  logic [COORD_W-1:0]    beat_row;
  logic [BEAT_COL_W-1:0] beat_current;
  logic                  ret_valid;
  logic [3:0]            ret_refidx;
  logic [COORD_W-1:0]    ret_row;
  logic [BEAT_COL_W-1:0] ret_beat;
  logic [255:0]          ret_data;
  ret_t                  ret_word;

  assign rready_o = rst_n;

  // Register the read data channel before the table lookup, because the AXI input
  // budget leaves too little of the cycle for the ID's fan-out into the table. Every
  // beat is taken, so no skid buffer is needed. The beat still counts as pending
  // while it sits here, and its interval shrinks as it enters ret_o.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_fire <= 1'b0;
    end else begin
      beat_fire <= m_axi_rvalid & rready_o;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= m_axi_rid;
    beat_last <= m_axi_rlast;
    beat_resp <= m_axi_rresp;
    beat_data <= m_axi_rdata;
  end

  assign beat_valid_o = beat_fire;
  assign beat_id_o = beat_id;
  assign beat_resp_o = beat_resp;
  assign beat_last_o = beat_last;

  // decode the registered ID
  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      beat_select[i] = beat_id == 5'(i);
    end
  end

  always_comb begin
    beat_refidx = '0;
    beat_row = '0;
    beat_current = '0;
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      beat_refidx = beat_refidx | (refidx[i] & {4{beat_select[i]}});
      beat_row = beat_row | (row[i] & {COORD_W{beat_select[i]}});
      beat_current = beat_current | (next_beat[i] & {BEAT_COL_W{beat_select[i]}});
    end
  end

  // ID whose beat enters the return broadcast at this edge
  always_comb begin
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      advance_o[i] = beat_fire && beat_select[i];
      release_ids_o[i] = advance_o[i] && beat_last;
    end
  end

  // burst state per ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < AFC_AXI_IDS; i++) begin
        busy[i] <= (open_a_i && open_a_id_i == 5'(i)) || (open_b_i && open_b_id_i == 5'(i))
                 || (busy[i] && !release_ids_o[i]);
      end
    end
  end

  // The next-beat pointer moves in the same cycle as the beat enters ret_o, so the
  // compare stage never counts a beat that is already on the return bus. Each ID
  // has its own incrementer, and its beat is tested first, so that the ID meets
  // only the last select.
  // An idle entry takes the trim stage's bursts whether they open or not, so that
  // the late open decision reaches only the busy bits. Nothing reads the fields
  // of an idle entry, and no beat comes for it.
  for (genvar i = 0; i < AFC_AXI_IDS; i++) begin : g_entry
    logic                  take_a;
    logic                  take_b;
    logic                  fields_clk;
    logic                  beat_clk;
    logic [3:0]            refidx_reg;
    logic [COORD_W-1:0]    row_reg;
    logic [BEAT_COL_W-1:0] end_reg;
    logic [BEAT_COL_W-1:0] next_reg;

    assign take_a = !busy[i] && (open_a_id_i == 5'(i));
    assign take_b = !busy[i] && (open_b_id_i == 5'(i));

    // clock the fields only when the entry takes a burst
    afc_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (take_a || take_b),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      refidx_reg <= open_refidx_i;
      row_reg <= open_row_i;
      if (take_a) begin
        end_reg <= open_a_end_i;
      end else begin
        end_reg <= open_b_end_i;
      end
    end

    // clock the pointer when it takes a burst or a beat
    afc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (advance_o[i] || take_a || take_b),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (advance_o[i]) begin
        next_reg <= next_reg + 1'b1;
      end else if (take_a) begin
        next_reg <= open_a_start_i;
      end else begin
        next_reg <= open_b_start_i;
      end
    end

    assign refidx[i] = refidx_reg;
    assign row[i] = row_reg;
    assign end_beat[i] = end_reg;
    assign next_beat[i] = next_reg;
  end

  // return broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= beat_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      ret_refidx <= beat_refidx;
      ret_row <= beat_row;
      ret_beat <= beat_current;
      ret_data <= beat_data;
    end
  end

  always_comb begin
    ret_word.valid = ret_valid;
    ret_word.refidx = ret_refidx;
    ret_word.row = ret_row;
    ret_word.beat = ret_beat;
    ret_word.data = ret_data;
  end

  assign ret_o = ret_word;

  assign release_o = beat_fire & beat_last;

  assign busy_o = busy;
  assign refidx_o = refidx;
  assign row_o = row;
  assign next_o = next_beat;
  assign end_o = end_beat;

  // AXI return checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_fire && !busy[beat_id]))
        else $error("read beat for an idle ID");
      assert (!(beat_fire && busy[beat_id] && beat_last != (beat_current + 1'b1 == end_beat[beat_id])))
        else $error("rlast does not match the burst length");
      assert (!(open_a_i && busy[open_a_id_i]))
        else $error("burst opened on a busy ID");
      assert (!(open_b_i && (busy[open_b_id_i] || (open_a_i && open_a_id_i == open_b_id_i))))
        else $error("second burst opened on a busy ID");
    end
  end

endmodule

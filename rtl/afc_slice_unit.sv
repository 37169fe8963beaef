// Slice unit register and pass sequencing

module afc_slice_unit
  import afc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic [2:0]                 slice_id,

  // the dispatch bus ahead of the input register, of which only the unit's
  // position, size and pass rows are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  dsp_t                       dsp_bus_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  dsp_t                       dsp_i,
  input  logic                       credits_full_i,
  output logic                       ready_o,

  output dsp_t                       unit_o,
  output logic [4:0]                 col_left_o,
  output logic [2:0]                 col_count_o,
  output logic                       first_o,
  input  logic                       issue_i,

  output logic                       layout_start_o,
  output logic [COORD_W-1:0]         layout_x_o,
  output logic [COORD_W-1:0]         layout_y_o,
  output logic [4:0]                 layout_col_left_o,
  output logic [4:0]                 layout_col_right_o,
  output logic [4:0]                 layout_row_first_o,
  output logic [4:0]                 layout_row_last_o,
  output dsp_t                       layout_unit_o,
  input  logic                       layout_ready_i,
  input  logic [BEAT_COL_W-1:0]      layout_beat_first_i,
  input  logic [BEAT_COL_W-1:0]      layout_beat_last_i,
  input  logic [COORD_W-1:0]         layout_row_top_i,
  input  logic [COORD_W-1:0]         layout_row_bottom_i,
  input  logic [COORD_W-1:0]         layout_first_top_i,

  output logic                       open_o,
  output logic [7:0]                 open_word_o,
  output logic [4:0]                 open_row_first_o,
  output logic [5:0]                 open_row_count_o,
  output logic [BEAT_COL_W-1:0]      req_beat_o,
  output logic [NBEATS_W-1:0]        req_beats_o,
  output pass_t                      fill_o,
  output logic [COORD_W-1:0]         fill_bottom_o,

  input  logic                       closed_i,
  input  logic                       drained_i,
  input  logic                       table_empty_i,
  output logic                       complete_o,

  output logic                       pass_valid_o,
  output pass_t                      pass_o,
  output logic                       pass_filled_o,
  input  logic                       pass_take_i,
  input  logic                       half_release_i,
  input  logic                       half_id_i
);

  typedef enum logic [1:0] {
    HALF_FREE    = 2'd0,
    HALF_FILLING = 2'd1,
    HALF_FULL    = 2'd2,
    HALF_READING = 2'd3
  } half_state_t;

  // register the slice index, which never changes after reset
  logic [2:0] stripe_q;

  always_ff @(posedge clk) begin
    stripe_q <= slice_id;
  end

  // columns of this stripe in the unit on the bus
  logic [4:0] stripe_gap;
  logic       in_stripe;
  logic [5:0] unit_cols;
  logic [5:0] unit_rows;
  logic [4:0] stripe_last;
  logic [4:0] unit_col_last;
  logic [4:0] col_left;
  logic [4:0] col_right;
  logic       owned;
  logic [5:0] first_count;
  logic [4:0] unit_row_last;
  logic [4:0] pass_row_last;
  logic [4:0] first_last;

  assign stripe_gap = {stripe_q, 2'b00} - dsp_bus_i.x[6:2];
  assign in_stripe = (dsp_bus_i.x[6:4] == stripe_q);
  assign unit_cols = 6'd1 << (dsp_bus_i.lw - 3'd2);
  assign unit_rows = 6'd1 << (dsp_bus_i.lh - 3'd2);
  assign stripe_last = {stripe_q, 2'b11} - dsp_bus_i.x[6:2];
  assign unit_col_last = 5'(unit_cols - 6'd1);

  assign col_left = in_stripe ? 5'd0 : stripe_gap;

  // the last column is the smaller of the stripe's and the unit's last
  always_comb begin
    if (in_stripe) begin
      col_right = ({3'd0, ~dsp_bus_i.x[3:2]} < unit_col_last) ? {3'd0, ~dsp_bus_i.x[3:2]} : unit_col_last;
    end else begin
      col_right = (stripe_last < unit_col_last) ? stripe_last : unit_col_last;
    end
  end

  assign owned = in_stripe || ({1'b0, stripe_gap} < unit_cols);
  assign first_count = (dsp_bus_i.pass_rows < unit_rows) ? dsp_bus_i.pass_rows : unit_rows;
  assign unit_row_last = 5'(unit_rows - 6'd1);
  assign pass_row_last = 5'(dsp_bus_i.pass_rows - 6'd1);
  assign first_last = (dsp_bus_i.pass_rows < unit_rows) ? pass_row_last : unit_row_last;

  // Decode the columns and the first pass while the unit enters the input
  // register, so that the corner expansion at the take starts from flops.
  logic       take_q;
  logic [4:0] decode_col_left_q;
  logic [4:0] decode_col_right_q;
  logic [5:0] decode_unit_rows_q;
  logic [5:0] decode_first_count_q;
  logic [4:0] decode_row_last_q;

  logic decode_clk;

  afc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (dsp_bus_i.valid),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_col_left_q <= col_left;
    decode_col_right_q <= col_right;
    decode_unit_rows_q <= unit_rows;
    decode_first_count_q <= first_count;
    decode_row_last_q <= first_last;
  end

  // Take the unit in the cycle after it enters the input register, which also
  // registers its valid and the BIST controls. A single flop drives the many
  // selects of the layout inputs.
  logic take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= dsp_bus_i.valid && owned && !dsp_bus_i.bist.run;
    end
  end

  assign take = take_q;

  // unit register
  dsp_t       unit_q;
  logic [4:0] col_left_q;
  logic [4:0] col_right_q;
  logic [2:0] col_count_q;
  logic [5:0] unit_rows_q;
  logic       busy_q;
  logic       first_q;

  logic unit_clk;

  afc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit_q <= dsp_i;
    unit_q.x <= {dsp_i.x[12:2], 2'b00};
    unit_q.y <= {dsp_i.y[12:2], 2'b00};
    col_left_q <= decode_col_left_q;
    col_right_q <= decode_col_right_q;
    col_count_q <= 3'(decode_col_right_q - decode_col_left_q + 5'd1);
    unit_rows_q <= decode_unit_rows_q;
  end

  assign unit_o = unit_q;
  assign col_left_o = col_left_q;
  assign col_count_o = col_count_q;
  assign first_o = first_q;

  // plan the next pass of the unit
  logic [5:0] next_row_q;
  logic [5:0] next_count_q;
  logic [4:0] next_last_q;
  logic [5:0] take_rows_after;
  logic [5:0] take_count;
  logic [5:0] step_row;
  logic [5:0] step_rows_after;
  logic [5:0] step_count;
  logic [4:0] plan_row_first_q;
  logic [5:0] plan_row_count_q;
  logic       plan_unit_first_q;
  logic       plan_unit_last_q;
  logic       fill_open_q;
  logic       any_free;
  logic       open_half;
  logic       complete;

  half_state_t half_q [2];
  pass_t       fill_q;
  logic        offer_valid_q;

  // Keep the pass after the one being laid out in registers, so that the
  // corner expansion does not wait on the row arithmetic.
  assign take_rows_after = decode_unit_rows_q - decode_first_count_q;
  assign take_count = (dsp_i.pass_rows < take_rows_after) ? dsp_i.pass_rows : take_rows_after;
  assign step_row = next_row_q + next_count_q;
  assign step_rows_after = unit_rows_q - step_row;
  assign step_count = (unit_q.pass_rows < step_rows_after) ? unit_q.pass_rows : step_rows_after;

  // start the layout at capture and at each open
  assign layout_start_o = take || (open_o && !plan_unit_last_q);

  always_comb begin
    if (take) begin
      layout_unit_o = dsp_i;
      layout_x_o = {dsp_i.x[12:2], 2'b00};
      layout_y_o = {dsp_i.y[12:2], 2'b00};
      layout_col_left_o = decode_col_left_q;
      layout_col_right_o = decode_col_right_q;
      layout_row_first_o = 5'd0;
      layout_row_last_o = decode_row_last_q;
    end else begin
      layout_unit_o = unit_q;
      layout_x_o = unit_q.x;
      layout_y_o = unit_q.y;
      layout_col_left_o = col_left_q;
      layout_col_right_o = col_right_q;
      layout_row_first_o = next_row_q[4:0];
      layout_row_last_o = next_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      plan_row_first_q <= 5'd0;
      plan_row_count_q <= decode_first_count_q;
      plan_unit_first_q <= 1'b1;
      plan_unit_last_q <= (decode_first_count_q == decode_unit_rows_q);
      next_row_q <= decode_first_count_q;
      next_count_q <= take_count;
      next_last_q <= 5'(decode_first_count_q + take_count - 6'd1);
    end else if (layout_start_o) begin
      plan_row_first_q <= next_row_q[4:0];
      plan_row_count_q <= next_count_q;
      plan_unit_first_q <= 1'b0;
      plan_unit_last_q <= (step_row == unit_rows_q);
      next_row_q <= step_row;
      next_count_q <= step_count;
      next_last_q <= 5'(step_row + step_count - 6'd1);
    end
  end

  // open a pass into a free half
  logic [BEAT_COL_W-1:0] open_span;
  logic [NBEATS_W-1:0]   open_beats;
  logic [COORD_W-1:0]    open_rows;
  logic [7:0]          first_offset;

  assign any_free = (half_q[0] == HALF_FREE) || (half_q[1] == HALF_FREE);
  assign open_half = (half_q[0] != HALF_FREE);
  assign complete = fill_open_q && closed_i && drained_i && table_empty_i;
  assign open_o = layout_ready_i && any_free && (!fill_open_q || complete);
  assign complete_o = complete;

  assign open_span = layout_beat_last_i - layout_beat_first_i + 9'd1;
  assign open_beats = open_span[NBEATS_W-1:0];
  assign open_rows = layout_row_bottom_i - layout_row_top_i + 13'd1;
  assign first_offset = 8'(layout_first_top_i - layout_row_top_i);
  assign open_word_o = 8'(first_offset * open_beats);
  assign open_row_first_o = plan_row_first_q;
  assign open_row_count_o = plan_row_count_q;

  assign req_beat_o = open_o ? layout_beat_first_i : fill_q.b0;
  assign req_beats_o = open_o ? open_beats : fill_q.nb;

  // register the open pass
  logic fill_clk;

  afc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (open_o),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q.half <= open_half;
    fill_q.unit_first <= plan_unit_first_q;
    fill_q.unit_last <= plan_unit_last_q;
    fill_q.x <= unit_q.x;
    fill_q.y <= unit_q.y;
    fill_q.lw <= unit_q.lw;
    fill_q.base_x <= unit_q.base_x;
    fill_q.base_y <= unit_q.base_y;
    fill_q.col_x <= unit_q.col_x;
    fill_q.col_y <= unit_q.col_y;
    fill_q.row_x <= unit_q.row_x;
    fill_q.row_y <= unit_q.row_y;
    fill_q.pic_w_m1 <= unit_q.pic_w_m1;
    fill_q.pic_h_m1 <= unit_q.pic_h_m1;
    fill_q.col_first <= col_left_q;
    fill_q.col_count <= col_count_q;
    fill_q.row_first <= plan_row_first_q;
    fill_q.row_count <= plan_row_count_q;
    fill_q.b0 <= layout_beat_first_i;
    fill_q.nb <= open_beats;
    fill_q.y_top <= layout_row_top_i;
    fill_bottom_o <= layout_row_bottom_i;
  end

  assign fill_o = fill_q;

  // Offer each pass to the reader from the cycle after it opens, so that the
  // reader's setup and window stages run while the pass fills. The reader
  // issues no read of the pass before it has filled.
  logic offer_load;
  logic offer_pending_q;

  assign offer_load = offer_pending_q && (!offer_valid_q || pass_take_i);

  logic offer_clk;

  afc_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    pass_o <= fill_q;
  end

  assign pass_valid_o = offer_valid_q;
  assign pass_filled_o = offer_valid_q && (half_q[pass_o.half] == HALF_FULL);

  // half, unit and start-ready state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q[0] <= HALF_FREE;
      half_q[1] <= HALF_FREE;
      offer_valid_q <= 1'b0;
      offer_pending_q <= 1'b0;
      fill_open_q <= 1'b0;
      busy_q <= 1'b0;
      first_q <= 1'b0;
      ready_o <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (open_o && open_half == half[0]) begin
          half_q[half] <= HALF_FILLING;
        end else if (complete && fill_q.half == half[0]) begin
          half_q[half] <= HALF_FULL;
        end else if (pass_take_i && pass_o.half == half[0]) begin
          half_q[half] <= HALF_READING;
        end else if (half_release_i && half_id_i == half[0]) begin
          half_q[half] <= HALF_FREE;
        end
      end

      if (open_o) begin
        offer_pending_q <= 1'b1;
      end else if (offer_load) begin
        offer_pending_q <= 1'b0;
      end

      if (offer_load) begin
        offer_valid_q <= 1'b1;
      end else if (pass_take_i) begin
        offer_valid_q <= 1'b0;
      end

      if (open_o) begin
        fill_open_q <= 1'b1;
      end else if (complete) begin
        fill_open_q <= 1'b0;
      end

      if (take) begin
        busy_q <= 1'b1;
      end else if (complete && fill_q.unit_last) begin
        busy_q <= 1'b0;
      end

      if (take) begin
        first_q <= 1'b1;
      end else if (issue_i) begin
        first_q <= 1'b0;
      end

      // Start only with every request credit back, so that the next unit's first
      // request cannot queue behind an older request of this slice. A half being
      // released counts as free, because it is free before any capture can follow.
      ready_o <= !busy_q && (any_free || half_release_i) && !take && credits_full_i;
    end
  end

  // the dispatcher waits for ready, and the top plans passes that fit a half
  take_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> !busy_q && any_free);
  pass_fits_half : assert property (@(posedge clk) disable iff (!rst_n)
    open_o |-> (open_span != '0) && (open_span <= 9'd28) && (32'(open_rows) * 32'(open_span) <= 32'd256));
  take_only_offered : assert property (@(posedge clk) disable iff (!rst_n)
    pass_take_i |-> pass_filled_o);
  open_after_offer : assert property (@(posedge clk) disable iff (!rst_n)
    open_o |-> !offer_pending_q);
  release_only_reading : assert property (@(posedge clk) disable iff (!rst_n)
    half_release_i |-> half_q[half_id_i] == HALF_READING);

endmodule

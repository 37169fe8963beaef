// Window reader

module afc_win_reader
  import afc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // pass handoff, lw unused
  input  logic         pass_valid_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_t        pass_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pass_filled_i,
  output logic         pass_take_o,
  output logic         half_release_o,
  output logic         half_id_o,

  // lane credits
  input  logic         credit_ok_i,
  output logic         reserve_o,

  // buffer read and its row
  output logic         read_valid_o,
  output logic         read_half_o,
  output logic [7:0]   read_addr0_o,
  output logic [7:0]   read_addr1_o,
  output logic [8:0][4:0] read_select_o,
  output logic [3:0]   read_fx_o,
  output logic [3:0]   read_fy_o,
  output logic [3:0]   read_k_o,
  output logic         read_first_o,
  output logic         read_last_o
);

  logic                  advance;

  // Pass setup

  logic                  setup_owed;
  logic                  setup_open;
  logic [2:0]            setup_step;
  logic                  setup_ready;
  logic [3:0]            setup_col_bits;
  logic [3:0]            setup_row_bits;
  logic                  col_first_bit;
  logic                  row_first_bit;
  logic [31:0]           col_x_wide;
  logic [31:0]           col_y_wide;
  logic [31:0]           row_x_wide;
  logic [31:0]           row_y_wide;
  logic [31:0]           term_x;
  logic [31:0]           term_y;
  logic [31:0]           setup_scaled_x;
  logic [31:0]           setup_scaled_y;
  logic [12:0]           setup_xs;
  logic [12:0]           setup_ys;

  logic                  walk_valid;
  logic                  walk_last;
  logic                  walk_load;

  // A waiting pass stays stable until it is taken, so its setup runs on pass_i directly
  assign setup_open = pass_valid_i && !setup_owed;
  assign setup_ready = setup_open && (setup_step == 3'd5);

  assign col_x_wide = {{(32 - STEP_W){pass_i.col_x[STEP_W-1]}}, pass_i.col_x};
  assign col_y_wide = {{(32 - STEP_W){pass_i.col_y[STEP_W-1]}}, pass_i.col_y};
  assign row_x_wide = {{(32 - STEP_W){pass_i.row_x[STEP_W-1]}}, pass_i.row_x};
  assign row_y_wide = {{(32 - STEP_W){pass_i.row_y[STEP_W-1]}}, pass_i.row_y};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_step <= 3'd0;
      setup_owed <= 1'b0;
    end else begin
      if (!setup_open || walk_load) begin
        setup_step <= 3'd0;
      end else if (setup_step != 3'd5) begin
        setup_step <= setup_step + 3'd1;
      end
      setup_owed <= walk_load || (setup_owed && !pass_take_o);
    end
  end

  // Scale the steps to the first subblock, one bit of col_first and row_first per cycle from the top.
  // The lower bits wait in shift registers, so that no bit is picked by the step count.
  always_ff @(posedge clk) begin
    if (setup_step == 3'd0) begin
      setup_col_bits <= pass_i.col_first[3:0];
      setup_row_bits <= pass_i.row_first[3:0];
    end else begin
      setup_col_bits <= {setup_col_bits[2:0], 1'b0};
      setup_row_bits <= {setup_row_bits[2:0], 1'b0};
    end
  end

  assign col_first_bit = (setup_step == 3'd0) ? pass_i.col_first[4] : setup_col_bits[3];
  assign row_first_bit = (setup_step == 3'd0) ? pass_i.row_first[4] : setup_row_bits[3];
  assign term_x = (col_first_bit ? col_x_wide : 32'd0) + (row_first_bit ? row_x_wide : 32'd0);
  assign term_y = (col_first_bit ? col_y_wide : 32'd0) + (row_first_bit ? row_y_wide : 32'd0);

  logic scale_clk;

  afc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (setup_step != 3'd5),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (setup_step == 3'd0) begin
      setup_scaled_x <= term_x;
      setup_scaled_y <= term_y;
    end else begin
      setup_scaled_x <= {setup_scaled_x[30:0], 1'b0} + term_x;
      setup_scaled_y <= {setup_scaled_y[30:0], 1'b0} + term_y;
    end
  end

  // Check that an offered pass stays up and unchanged until it is taken, because its setup reads pass_i
  property pass_held;
    @(posedge clk) disable iff (!rst_n)
      pass_valid_i && !pass_take_o |=> pass_valid_i && $stable(pass_i);
  endproperty

  assert property (pass_held);

  always_ff @(posedge clk) begin
    setup_xs <= pass_i.x + {6'd0, pass_i.col_first, 2'b00};
    setup_ys <= pass_i.y + {6'd0, pass_i.row_first, 2'b00};
  end

  // Subblock walk and vector expansion

  logic [31:0]           field_x;
  logic [31:0]           field_y;
  logic                  walk_first;
  logic [31:0]           walk_u_x;
  logic [31:0]           walk_u_y;
  logic [31:0]           walk_row_u_x;
  logic [31:0]           walk_row_u_y;
  logic [31:0]           walk_col_x;
  logic [31:0]           walk_col_y;
  logic [31:0]           walk_row_x;
  logic [31:0]           walk_row_y;
  logic [12:0]           walk_xs;
  logic [12:0]           walk_ys;
  logic [12:0]           walk_row_xs;
  logic [2:0]            walk_col_count;
  logic [2:0]            walk_col_left;
  logic [5:0]            walk_row_left;
  logic                  walk_unit_first;
  logic                  walk_unit_last;
  logic                  walk_half;
  logic [COORD_W-1:0]    walk_w_m1;
  logic [COORD_W-1:0]    walk_h_m1;
  logic [BEAT_COL_W-1:0] walk_b0;
  logic [NBEATS_W-1:0]   walk_nb;
  logic [COORD_W-1:0]    walk_y_top;

  assign walk_last = (walk_col_left == 3'd1) && (walk_row_left == 6'd1);
  assign walk_load = setup_ready && (!walk_valid || (advance && walk_last));

  // Add the base to give the field of the first subblock
  assign field_x = pass_i.base_x + setup_scaled_x;
  assign field_y = pass_i.base_y + setup_scaled_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
    end else if (advance && walk_last) begin
      walk_valid <= 1'b0;
    end
  end

  // Gate the pass constants on the load, and the walk position on the load or a step
  logic pass_clk;
  logic walk_clk;

  afc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  afc_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load || advance),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge pass_clk) begin
    walk_col_x <= col_x_wide;
    walk_col_y <= col_y_wide;
    walk_row_x <= row_x_wide;
    walk_row_y <= row_y_wide;
    walk_col_count <= pass_i.col_count;
    walk_unit_first <= pass_i.unit_first;
    walk_unit_last <= pass_i.unit_last;
    walk_half <= pass_i.half;
    walk_w_m1 <= pass_i.pic_w_m1;
    walk_h_m1 <= pass_i.pic_h_m1;
    walk_b0 <= pass_i.b0;
    walk_nb <= pass_i.nb;
    walk_y_top <= pass_i.y_top;
  end

  always_ff @(posedge walk_clk) begin
    if (walk_load) begin
      walk_first <= 1'b1;
      walk_u_x <= field_x;
      walk_u_y <= field_y;
      walk_row_u_x <= field_x;
      walk_row_u_y <= field_y;
      walk_xs <= setup_xs;
      walk_ys <= setup_ys;
      walk_row_xs <= setup_xs;
      walk_col_left <= pass_i.col_count;
      walk_row_left <= pass_i.row_count;
    end else begin
      walk_first <= 1'b0;

      // step right within the subblock row, else down to the next row
      if (walk_col_left != 3'd1) begin
        walk_u_x <= walk_u_x + walk_col_x;
        walk_u_y <= walk_u_y + walk_col_y;
        walk_xs <= walk_xs + 13'd4;
        walk_col_left <= walk_col_left - 3'd1;
      end else begin
        walk_u_x <= walk_row_u_x + walk_row_x;
        walk_u_y <= walk_row_u_y + walk_row_y;
        walk_row_u_x <= walk_row_u_x + walk_row_x;
        walk_row_u_y <= walk_row_u_y + walk_row_y;
        walk_xs <= walk_row_xs;
        walk_ys <= walk_ys + 13'd4;
        walk_col_left <= walk_col_count;
        walk_row_left <= walk_row_left - 6'd1;
      end
    end
  end

  // Vector rounding

  logic                  round_valid;
  logic signed [17:0]    round_vx_next;
  logic signed [17:0]    round_vy_next;
  logic signed [17:0]    round_vx;
  logic signed [17:0]    round_vy;
  logic [12:0]           round_xs;
  logic [12:0]           round_ys;
  logic [3:0]            round_flags;
  logic                  round_half;
  logic [COORD_W-1:0]    round_w_m1;
  logic [COORD_W-1:0]    round_h_m1;
  logic [BEAT_COL_W-1:0] round_b0;
  logic [NBEATS_W-1:0]   round_nb;
  logic [COORD_W-1:0]    round_y_top;

  afc_mv_round u_round_x (
    .field (walk_u_x),
    .mv    (round_vx_next)
  );

  afc_mv_round u_round_y (
    .field (walk_u_y),
    .mv    (round_vy_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (advance) begin
      round_valid <= walk_valid;
    end
  end

  // One gate clocks the data of every stage from rounding to the word addresses,
  // which all move on advance.
  logic stage_clk;

  afc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // Flags are pass first, pass last, unit first and unit last subblock
  always_ff @(posedge stage_clk) begin
    round_vx <= round_vx_next;
    round_vy <= round_vy_next;
    round_xs <= walk_xs;
    round_ys <= walk_ys;
    round_flags[0] <= walk_first;
    round_flags[1] <= walk_last;
    round_flags[2] <= walk_first && walk_unit_first;
    round_flags[3] <= walk_last && walk_unit_last;
    round_half <= walk_half;
    round_w_m1 <= walk_w_m1;
    round_h_m1 <= walk_h_m1;
    round_b0 <= walk_b0;
    round_nb <= walk_nb;
    round_y_top <= walk_y_top;
  end

  // Window origin and phase

  logic                  origin_valid;
  logic signed [15:0]    origin_ox_next;
  logic signed [15:0]    origin_oy_next;
  logic [3:0]            origin_fx_next;
  logic [3:0]            origin_fy_next;
  logic signed [15:0]    origin_ox;
  logic signed [15:0]    origin_oy;
  logic [3:0]            origin_fx;
  logic [3:0]            origin_fy;
  logic [3:0]            origin_flags;
  logic                  origin_half;
  logic [COORD_W-1:0]    origin_w_m1;
  logic [COORD_W-1:0]    origin_h_m1;
  logic [BEAT_COL_W-1:0] origin_b0;
  logic [NBEATS_W-1:0]   origin_nb;
  logic [COORD_W-1:0]    origin_y_top;

  afc_window_origin u_origin (
    .xs (round_xs),
    .ys (round_ys),
    .vx (round_vx),
    .vy (round_vy),
    .ox (origin_ox_next),
    .oy (origin_oy_next),
    .fx (origin_fx_next),
    .fy (origin_fy_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_valid <= 1'b0;
    end else if (advance) begin
      origin_valid <= round_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    origin_ox <= origin_ox_next;
    origin_oy <= origin_oy_next;
    origin_fx <= origin_fx_next;
    origin_fy <= origin_fy_next;
    origin_flags <= round_flags;
    origin_half <= round_half;
    origin_w_m1 <= round_w_m1;
    origin_h_m1 <= round_h_m1;
    origin_b0 <= round_b0;
    origin_nb <= round_nb;
    origin_y_top <= round_y_top;
  end

  // Picture clamps

  logic                  clamp_valid;
  logic [12:0]           column_clamped [9];
  logic [12:0]           row_clamped;
  logic [7:0]            row_step_next;
  logic [12:0]           clamp_col0;
  logic [7:0][3:0]       delta_next;
  logic [7:0][3:0]       clamp_delta;
  logic [12:0]           clamp_row0;
  logic [7:0]            clamp_row_step;
  logic [3:0]            clamp_fx;
  logic [3:0]            clamp_fy;
  logic [3:0]            clamp_flags;
  logic                  clamp_half;
  logic [BEAT_COL_W-1:0] clamp_b0;
  logic [NBEATS_W-1:0]   clamp_nb;
  logic [COORD_W-1:0]    clamp_y_top;

  for (genvar c = 0; c < 9; c++) begin : g_column
    afc_clamp u_clamp (
      .coord   (origin_ox + 16'(c)),
      .limit   (origin_w_m1),
      .clamped (column_clamped[c])
    );
  end

  afc_clamp u_clamp_row (
    .coord   (origin_oy),
    .limit   (origin_h_m1),
    .clamped (row_clamped)
  );

  // Row k moves down from row k-1 only while oy + k lies inside the picture
  for (genvar k = 1; k < 9; k++) begin : g_row_step
    logic signed [15:0] row_unclamped;

    assign row_unclamped = origin_oy + 16'(k);
    assign row_step_next[k-1] = (row_unclamped >= 16'sd1) && (row_unclamped <= $signed({3'b000, origin_h_m1}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else if (advance) begin
      clamp_valid <= origin_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    clamp_col0 <= column_clamped[0];
    clamp_delta <= delta_next;
    clamp_row0 <= row_clamped;
    clamp_row_step <= row_step_next;
    clamp_fx <= origin_fx;
    clamp_fy <= origin_fy;
    clamp_flags <= origin_flags;
    clamp_half <= origin_half;
    clamp_b0 <= origin_b0;
    clamp_nb <= origin_nb;
    clamp_y_top <= origin_y_top;
  end

  // Column c lies 0 to 8 pixels right of the clamped first column
  for (genvar c = 1; c < 9; c++) begin : g_delta
    assign delta_next[c-1] = column_clamped[c][3:0] - column_clamped[0][3:0];
  end

  // Beat column of the first pixel

  logic                  beat_valid;
  logic [8:0]            beat_next;
  logic [4:0]            offset_next;
  logic [8:0]            beat_beat;
  logic [4:0]            beat_offset;
  logic [7:0][3:0]       beat_delta;
  logic [12:0]           beat_row0;
  logic [7:0]            beat_row_step;
  logic [3:0]            beat_fx;
  logic [3:0]            beat_fy;
  logic [3:0]            beat_flags;
  logic                  beat_half;
  logic [BEAT_COL_W-1:0] beat_b0;
  logic [NBEATS_W-1:0]   beat_nb;
  logic [COORD_W-1:0]    beat_y_top;

  afc_div24 u_div24 (
    .column (clamp_col0),
    .beat   (beat_next),
    .offset (offset_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= clamp_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    beat_beat <= beat_next;
    beat_offset <= offset_next;
    beat_delta <= clamp_delta;
    beat_row0 <= clamp_row0;
    beat_row_step <= clamp_row_step;
    beat_fx <= clamp_fx;
    beat_fy <= clamp_fy;
    beat_flags <= clamp_flags;
    beat_half <= clamp_half;
    beat_b0 <= clamp_b0;
    beat_nb <= clamp_nb;
    beat_y_top <= clamp_y_top;
  end

  // Pixel indices and layout-relative position

  logic                  index_valid;
  logic                  swap;
  logic [4:0]            lead;
  logic [8:0]            column1;
  logic [8:0]            column1_next;
  logic                  bank0_next_beat;
  logic [12:0]           row_relative;
  logic [8:0][4:0]       select_next;
  logic [8:0][4:0]       index_select;
  logic [4:0]            index_col0;
  logic [4:0]            index_col1;
  logic [7:0]            index_row;
  logic [7:0]            index_row_step;
  logic [3:0]            index_fx;
  logic [3:0]            index_fy;
  logic [3:0]            index_flags;
  logic                  index_half;
  logic [NBEATS_W-1:0]   index_nb;

  // With the first pixel in bank 1, bank 0 supplies the next beat's pixels 0..11
  assign swap = beat_offset >= 5'd12;
  assign lead = swap ? beat_offset - 5'd12 : beat_offset;
  assign column1 = beat_beat - beat_b0;
  assign column1_next = column1 + 9'd1;
  assign row_relative = beat_row0 - beat_y_top;

  // Keep bank 0 on the same beat when the next one lies outside the layout, because no
  // selected pixel can come from it then
  assign bank0_next_beat = swap && (column1_next < {4'd0, beat_nb});

  for (genvar c = 0; c < 9; c++) begin : g_select
    logic [4:0] position;

    if (c == 0) begin : g_lead
      assign position = lead;
    end else begin : g_rest
      assign position = lead + {1'b0, beat_delta[c-1]};
    end

    always_comb begin
      if (!swap) begin
        select_next[c] = position;
      end else if (position >= 5'd12) begin
        select_next[c] = position - 5'd12;
      end else begin
        select_next[c] = position + 5'd12;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else if (advance) begin
      index_valid <= beat_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    index_select <= select_next;
    index_col0 <= bank0_next_beat ? column1_next[4:0] : column1[4:0];
    index_col1 <= column1[4:0];
    index_row <= row_relative[7:0];
    index_row_step <= beat_row_step;
    index_fx <= beat_fx;
    index_fy <= beat_fy;
    index_flags <= beat_flags;
    index_half <= beat_half;
    index_nb <= beat_nb;
  end

  // Check that every row and beat read by the window lies inside the pass layout
  property window_in_layout;
    @(posedge clk) disable iff (!rst_n)
      beat_valid |->
        (beat_row0 >= beat_y_top)
        && ((18'(row_relative) + 18'($countones(beat_row_step)) + 18'd1) * 18'(beat_nb) <= 18'(WORDS_PER_HALF))
        && (beat_beat >= beat_b0)
        && (column1 < {4'd0, beat_nb})
        && (bank0_next_beat || !swap || (lead + {1'b0, beat_delta[7]} < 5'd12));
  endproperty

  assert property (window_in_layout);

  // Word addresses of row 0

  logic                  word_valid;
  logic [7:0]            row_word;
  logic [7:0]            word_addr0;
  logic [7:0]            word_addr1;
  logic [8:0][4:0]       word_select;
  logic [7:0]            word_row_step;
  logic [3:0]            word_fx;
  logic [3:0]            word_fy;
  logic [3:0]            word_flags;
  logic                  word_half;
  logic [NBEATS_W-1:0]   word_nb;

  assign row_word = 8'(index_row * {3'd0, index_nb});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= index_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    word_addr0 <= row_word + {3'd0, index_col0};
    word_addr1 <= row_word + {3'd0, index_col1};
    word_select <= index_select;
    word_row_step <= index_row_step;
    word_fx <= index_fx;
    word_fy <= index_fy;
    word_flags <= index_flags;
    word_half <= index_half;
    word_nb <= index_nb;
  end

  // Row issue, one window row per cycle while credits last

  logic                  win_valid;
  logic                  win_load;
  logic                  win_end;
  logic                  issue;
  logic [3:0]            win_k;
  logic [7:0]            win_addr0;
  logic [7:0]            win_addr1;
  logic [8:0][4:0]       win_select;
  logic [7:0]            win_row_step;
  logic [3:0]            win_fx;
  logic [3:0]            win_fy;
  logic [3:0]            win_flags;
  logic                  win_half;
  logic [NBEATS_W-1:0]   win_nb;

  // The offered pass is set up and walked while it still fills. Hold its first
  // row here until every burst of the pass has landed, because the rows of the
  // pass that follow are issued only after this one.
  logic win_held;

  assign win_held = win_flags[0] && (win_k == 4'd0) && !pass_filled_i;
  assign issue = win_valid && credit_ok_i && !win_held;
  assign win_end = issue && (win_k == 4'd8);
  assign win_load = word_valid && (!win_valid || win_end);
  assign advance = !word_valid || win_load;
  assign reserve_o = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (win_load) begin
      win_valid <= 1'b1;
    end else if (win_end) begin
      win_valid <= 1'b0;
    end
  end

  logic window_clk;

  afc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_load || issue),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (win_load) begin
      win_k <= 4'd0;
      win_addr0 <= word_addr0;
      win_addr1 <= word_addr1;
      win_select <= word_select;
      win_row_step <= word_row_step;
      win_fx <= word_fx;
      win_fy <= word_fy;
      win_flags <= word_flags;
      win_half <= word_half;
      win_nb <= word_nb;
    end else begin
      win_k <= win_k + 4'd1;
      win_row_step <= {1'b0, win_row_step[7:1]};
      if (win_row_step[0]) begin
        win_addr0 <= win_addr0 + {3'd0, win_nb};
        win_addr1 <= win_addr1 + {3'd0, win_nb};
      end
    end
  end

  // Read register, drives the buffer

  logic                  read_take;
  logic                  read_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_o <= 1'b0;
      read_take <= 1'b0;
      read_release <= 1'b0;
      read_half_o <= 1'b0;
    end else begin
      read_valid_o <= issue;
      read_take <= issue && win_flags[0] && (win_k == 4'd0);
      read_release <= win_end && win_flags[1];
      if (issue) begin
        read_half_o <= win_half;
      end
    end
  end

  logic read_clk;

  afc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr0_o <= win_addr0;
    read_addr1_o <= win_addr1;
    read_select_o <= win_select;
    read_fx_o <= win_fx;
    read_fy_o <= win_fy;
    read_k_o <= win_k;
    read_first_o <= win_flags[2] && (win_k == 4'd0);
    read_last_o <= win_flags[3] && (win_k == 4'd8);
  end

  assign pass_take_o = read_take;
  assign half_release_o = read_release;
  assign half_id_o = read_half_o;

endmodule

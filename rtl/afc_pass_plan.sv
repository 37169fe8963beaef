// Pass planner

module afc_pass_plan (
  input  logic        clk,
  input  logic [22:0] mag_a,
  input  logic [22:0] mag_b,
  input  logic [22:0] mag_c,
  input  logic [22:0] mag_d,
  input  logic [1:0]  col_span,
  input  logic        fallback,
  input  logic [2:0]  lh,
  output logic [5:0]  pass_rows
);

  // Candidate pass heights are ceil(N / P) for N = 2, 4, 8, 16, 32 subblock rows.
  localparam int CANDIDATES = 10;
  localparam int TERM_W = 12;
  localparam int SUM_W = 13;
  localparam int BEAT_LIMITS = 19;

  typedef int candidate_list_t [CANDIDATES];
  typedef int limit_list_t [BEAT_LIMITS];

  localparam candidate_list_t PASS_HEIGHT = '{2, 3, 4, 5, 6, 7, 8, 11, 16, 32};

  // beats per row k = 2..19 and 21, with the row limit floor(256 / k)
  localparam limit_list_t BEATS = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21};

  function automatic int span_x_limit(input int beats);
    span_x_limit = 192 * beats - 273;
  endfunction

  function automatic int span_y_limit(input int beats);
    span_y_limit = 8 * (256 / beats) - 89;
  endfunction

  function automatic logic [CANDIDATES-1:0] allowed_for(input int unit_rows);
    int passes;
    for (int c = 0; c < CANDIDATES; c++) begin
      passes = (unit_rows + PASS_HEIGHT[c] - 1) / PASS_HEIGHT[c];
      allowed_for[c] = (PASS_HEIGHT[c] <= unit_rows) && ((unit_rows + passes - 1) / passes == PASS_HEIGHT[c]);
    end
  endfunction

  // bound terms in 1/8 pel, rounded up and saturated
  function automatic logic [TERM_W-1:0] eighths(input logic [22:0] magnitude);
    logic [17:0] rounded;
    rounded = 18'((24'(magnitude) + 24'd63) >> 6);
    eighths = (rounded > 18'd4095) ? 12'd4095 : rounded[11:0];
  endfunction

  function automatic logic [TERM_W-1:0] times_span(input logic [TERM_W-1:0] term, input logic [1:0] span);
    logic [16:0] product;
    case (span)
      2'd0: product = 17'(term);
      2'd1: product = 17'(term) * 17'd3;
      default: product = 17'(term) * 17'd31;
    endcase
    times_span = (product > 17'd4095) ? 12'd4095 : product[TERM_W-1:0];
  endfunction

  function automatic logic fits_half(input logic [SUM_W-1:0] total_x, input logic [SUM_W-1:0] total_y);
    fits_half = 1'b0;
    for (int k = 0; k < BEAT_LIMITS; k++) begin
      if ((total_x <= SUM_W'(span_x_limit(BEATS[k]))) && (total_y <= SUM_W'(span_y_limit(BEATS[k])))) begin
        fits_half = 1'b1;
      end
    end
  endfunction

  logic [TERM_W-1:0]     base_x_next;
  logic [TERM_W-1:0]     step_x_next;
  logic [TERM_W-1:0]     base_y_next;
  logic [TERM_W-1:0]     step_y_next;
  logic [TERM_W-1:0]     fallback_base_x;
  logic [SUM_W-1:0]      total_x_next [CANDIDATES];
  logic [SUM_W-1:0]      total_y_next [CANDIDATES];
  logic [CANDIDATES-1:0] step_over_next;
  logic [SUM_W-1:0]      total_x [CANDIDATES];
  logic [SUM_W-1:0]      total_y [CANDIDATES];
  logic [CANDIDATES-1:0] step_over;
  logic                  unit_fallback;
  logic [1:0]            unit_col_span;
  logic [2:0]            unit_lh;

  logic [CANDIDATES-1:0] fits;
  logic [CANDIDATES-1:0] fits_fallback;
  logic [CANDIDATES-1:0] allowed;

  // span terms: columns grow by |a| per subblock column and |b| per row, rows by |c| and |d|
  assign base_x_next = times_span(eighths(mag_a), col_span);
  assign step_x_next = eighths(mag_b);
  assign base_y_next = times_span(eighths(mag_c), col_span);
  assign step_y_next = eighths(mag_d);

  // Form the candidates' sums in the acceptance cycle and leave only the compares
  // to the next one. The fallback field is constant, so its candidates are
  // formed after the register and the fallback test stays out of both sums.
  // A step too large for the widest limit can never fit, which keeps each sum in 13 bits.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      total_x_next[c] = SUM_W'(base_x_next) + SUM_W'(TERM_W'(step_x_next * TERM_W'(PASS_HEIGHT[c] - 1)));
      total_y_next[c] = SUM_W'(base_y_next) + SUM_W'(TERM_W'(step_y_next * TERM_W'(PASS_HEIGHT[c] - 1)));
      step_over_next[c] = (step_x_next > TERM_W'(span_x_limit(21) / (PASS_HEIGHT[c] - 1))) |
                          (step_y_next > TERM_W'(span_y_limit(2) / (PASS_HEIGHT[c] - 1)));
    end
  end

  // The sums are taken every cycle, and only the cycle after an acceptance reads them.
  always_ff @(posedge clk) begin
    total_x <= total_x_next;
    total_y <= total_y_next;
    step_over <= step_over_next;
    unit_fallback <= fallback;
    unit_col_span <= col_span;
    unit_lh <= lh;
  end

  // check every candidate height against the half buffer
  assign fallback_base_x = times_span(12'd32, unit_col_span);

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      fits[c] = ~step_over[c] & fits_half(total_x[c], total_y[c]);
      fits_fallback[c] = (32 <= span_y_limit(2) / (PASS_HEIGHT[c] - 1))
                       & fits_half(SUM_W'(fallback_base_x), SUM_W'(32 * (PASS_HEIGHT[c] - 1)));
    end
  end

  // tallest allowed candidate that fits
  always_comb begin
    case (unit_lh)
      3'd3: allowed = allowed_for(2);
      3'd4: allowed = allowed_for(4);
      3'd5: allowed = allowed_for(8);
      3'd6: allowed = allowed_for(16);
      3'd7: allowed = allowed_for(32);
      default: allowed = '0;
    endcase
    if (unit_fallback) begin
      allowed = allowed & fits_fallback;
    end else begin
      allowed = allowed & fits;
    end
  end

  always_comb begin
    pass_rows = 6'd1;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (allowed[c]) begin
        pass_rows = 6'(PASS_HEIGHT[c]);
      end
    end
  end

endmodule

// Pass planner

module afc_pass_plan (
  input  logic        clk,
  input  logic        load,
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

  logic [TERM_W-1:0] base_x_next;
  logic [TERM_W-1:0] step_x_next;
  logic [TERM_W-1:0] base_y_next;
  logic [TERM_W-1:0] step_y_next;
  logic [TERM_W-1:0] base_x;
  logic [TERM_W-1:0] step_x;
  logic [TERM_W-1:0] base_y;
  logic [TERM_W-1:0] step_y;
  logic [2:0]        unit_lh;

  logic [SUM_W-1:0]      total_x [CANDIDATES];
  logic [SUM_W-1:0]      total_y [CANDIDATES];
  logic [CANDIDATES-1:0] step_over;
  logic [CANDIDATES-1:0] fits;
  logic [CANDIDATES-1:0] allowed;

  // span terms: columns grow by |a| per subblock column and |b| per row, rows by |c| and |d|
  always_comb begin
    if (fallback) begin
      base_x_next = times_span(12'd32, col_span);
      step_x_next = 12'd0;
      base_y_next = 12'd0;
      step_y_next = 12'd32;
    end else begin
      base_x_next = times_span(eighths(mag_a), col_span);
      step_x_next = eighths(mag_b);
      base_y_next = times_span(eighths(mag_c), col_span);
      step_y_next = eighths(mag_d);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      base_x <= base_x_next;
      step_x <= step_x_next;
      base_y <= base_y_next;
      step_y <= step_y_next;
      unit_lh <= lh;
    end
  end

  // check every candidate height against the half buffer
  // A step too large for the widest limit can never fit, which keeps each sum in 13 bits.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      step_over[c] = (step_x > TERM_W'(span_x_limit(21) / (PASS_HEIGHT[c] - 1))) |
                     (step_y > TERM_W'(span_y_limit(2) / (PASS_HEIGHT[c] - 1)));
      total_x[c] = SUM_W'(base_x) + SUM_W'(TERM_W'(step_x * TERM_W'(PASS_HEIGHT[c] - 1)));
      total_y[c] = SUM_W'(base_y) + SUM_W'(TERM_W'(step_y * TERM_W'(PASS_HEIGHT[c] - 1)));
      fits[c] = 1'b0;
      for (int k = 0; k < BEAT_LIMITS; k++) begin
        if ((total_x[c] <= SUM_W'(span_x_limit(BEATS[k]))) && (total_y[c] <= SUM_W'(span_y_limit(BEATS[k])))) begin
          fits[c] = ~step_over[c];
        end
      end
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
  end

  always_comb begin
    pass_rows = 6'd1;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (allowed[c] & fits[c]) begin
        pass_rows = 6'(PASS_HEIGHT[c]);
      end
    end
  end

endmodule

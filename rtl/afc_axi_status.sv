// AXI read error status

module afc_axi_status (
  input  logic       clk,
  input  logic       rst_n,

  // registered read beat
  input  logic       beat_valid_i,
  input  logic [4:0] beat_id_i,
  input  logic [1:0] beat_resp_i,
  input  logic       beat_last_i,

  // the TAP's copy of error_seen, back in clk
  input  logic       seen_echo_i,

  output logic       error_seen_o,
  output logic       error_more_o,
  output logic [4:0] error_id_o,
  output logic [1:0] error_resp_o
);

  logic       error_beat;
  logic       armed;
  logic       load;
  logic       first_open;
  logic       error_seen;
  logic       error_more;
  logic [4:0] error_id;
  logic [1:0] error_resp;

  // SLVERR and DECERR both have rresp[1] set
  assign error_beat = beat_valid_i & beat_resp_i[1];

  // The fields may change only once the TAP side reads the flag as 0, so that
  // a capture never mixes two errors, or an error and a core reset.
  assign armed = ~seen_echo_i;
  assign load = error_beat & armed & ~error_seen;

  // flags, cleared by the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      error_more <= 1'b0;
      first_open <= 1'b0;
    end else begin
      if (load) begin
        error_seen <= 1'b1;
        first_open <= ~beat_last_i;
      end else if (beat_valid_i && beat_last_i && beat_id_i == error_id) begin
        first_open <= 1'b0;
      end
      if (error_seen && error_beat && (beat_id_i != error_id || !first_open)) begin
        error_more <= 1'b1;
      end
    end
  end

  // first error beat's fields, kept through the core reset
  always_ff @(posedge clk) begin
    if (load) begin
      error_id <= beat_id_i;
      error_resp <= beat_resp_i;
    end
  end

  assign error_seen_o = error_seen;
  assign error_more_o = error_more;
  assign error_id_o = error_id;
  assign error_resp_o = error_resp;

endmodule

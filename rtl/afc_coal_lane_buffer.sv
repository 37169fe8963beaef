// Request lane buffer

module afc_coal_lane_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_i,
  input  logic [WIDTH-1:0] push_data_i,
  input  logic             pop_i,
  output logic             head_valid_o,
  output logic [WIDTH-1:0] head_data_o,
  output logic             empty_o
);

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_shifted;
  logic [DEPTH-1:0] write_slot;
  logic [WIDTH-1:0] entry [DEPTH];

  // shift down on pop, then fill the lowest free slot
  assign occupied_shifted = pop_i ? (occupied >> 1) : occupied;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_slot[i] = push_i & ~occupied_shifted[i];
      end else begin
        write_slot[i] = push_i & ~occupied_shifted[i] & occupied_shifted[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_shifted | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        entry[i] <= push_data_i;
      end else if (pop_i && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid_o = occupied[0];
  assign head_data_o = entry[0];
  assign empty_o = ~occupied[0];

  // A slice sends only while it holds a credit, so a full buffer never sees a push.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_i && occupied[DEPTH-1] && !pop_i))
        else $error("request lane buffer overflow");
      assert (!(pop_i && !occupied[0]))
        else $error("request lane buffer underflow");
    end
  end

endmodule

// Read address queue

module afc_coal_ar_queue (
  input  logic        clk,
  input  logic        rst_n,

  // one or two bursts from the trim stage
  input  logic        push_a_i,
  input  logic [39:0] push_a_addr_i,
  input  logic [7:0]  push_a_len_i,
  input  logic [4:0]  push_a_id_i,
  input  logic        push_b_i,
  input  logic [39:0] push_b_addr_i,
  input  logic [7:0]  push_b_len_i,
  input  logic [4:0]  push_b_id_i,
  output logic        room_o,
  output logic        empty_o,

  // AXI read address
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [39:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic [4:0]  m_axi_arid
);

  localparam int DEPTH = 3;
  localparam int ENTRY_W = 53;

  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   occupied_shifted;
  logic [DEPTH-1:0]   slot_a;
  logic [DEPTH-1:0]   slot_b;
  logic               pop;
  logic [ENTRY_W-1:0] entry [DEPTH];

  assign pop = occupied[0] & m_axi_arready;
  assign occupied_shifted = pop ? (occupied >> 1) : occupied;

  // Place the first burst in the lowest free slot and the second above it. Free
  // slots take the data whether or not a burst comes, so that the late push
  // reaches only the occupancy.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        slot_a[i] = ~occupied_shifted[i];
        slot_b[i] = 1'b0;
      end else begin
        slot_a[i] = ~occupied_shifted[i] & occupied_shifted[i-1];
        slot_b[i] = slot_a[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_shifted | (slot_a & {DEPTH{push_a_i}}) | (slot_b & {DEPTH{push_b_i}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_a[i]) begin
        entry[i] <= {push_a_addr_i, push_a_len_i, push_a_id_i};
      end else if (slot_b[i]) begin
        entry[i] <= {push_b_addr_i, push_b_len_i, push_b_id_i};
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  // Room is judged from the registered count so that m_axi_arready never reaches
  // the pipeline enables. Two free slots always take a split request.
  assign room_o = ~occupied[1];
  assign empty_o = ~occupied[0];

  assign m_axi_arvalid = occupied[0];
  assign m_axi_araddr = entry[0][52:13];
  assign m_axi_arlen = entry[0][12:5];
  assign m_axi_arid = entry[0][4:0];
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_a_i && occupied[1]))
        else $error("read address queue pushed without room");
      assert (!(push_b_i && !push_a_i))
        else $error("second burst pushed alone");
    end
  end

endmodule

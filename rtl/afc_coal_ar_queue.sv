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

  logic [DEPTH-1:0]   read_slot;
  logic [DEPTH-1:0]   write_slot;
  logic [DEPTH-1:0]   second_slot;
  logic [1:0]         count;
  logic               pop;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [ENTRY_W-1:0] head;

  // The queue is a ring with one-hot pointers, so m_axi_arready moves only the
  // read pointer and the count, never the entries.
  assign pop = (count != 2'd0) & m_axi_arready;
  assign second_slot = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_slot <= DEPTH'(1);
      write_slot <= DEPTH'(1);
    end else begin
      count <= count + 2'(push_a_i) + 2'(push_b_i) - 2'(pop);
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (push_b_i) begin
        write_slot <= {second_slot[DEPTH-2:0], second_slot[DEPTH-1]};
      end else if (push_a_i) begin
        write_slot <= second_slot;
      end
    end
  end

  // Free slots take the data whether or not a burst comes, so that the late push
  // reaches only the pointer and the count. Both slots are free while there is room.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i] && count != 2'(DEPTH)) begin
        entry[i] <= {push_a_addr_i, push_a_len_i, push_a_id_i};
      end else if (second_slot[i] && count <= 2'd1) begin
        entry[i] <= {push_b_addr_i, push_b_len_i, push_b_id_i};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_slot[i]}});
    end
  end

  // Room is judged from the registered count so that m_axi_arready never reaches
  // the pipeline enables. Two free slots always take a split request.
  assign room_o = count <= 2'd1;
  assign empty_o = count == 2'd0;

  assign m_axi_arvalid = count != 2'd0;
  assign m_axi_araddr = head[52:13];
  assign m_axi_arlen = head[12:5];
  assign m_axi_arid = head[4:0];
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_a_i && !room_o))
        else $error("read address queue pushed without room");
      assert (!(push_b_i && !push_a_i))
        else $error("second burst pushed alone");
    end
  end

endmodule

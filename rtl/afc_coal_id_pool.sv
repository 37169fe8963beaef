// AXI ID pool and first-request reservations

module afc_coal_id_pool
  import afc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // unit acceptance, and the IDs that granted requests may still take
  input  logic       accept_i,
  input  logic [5:0] committed_i,

  // allocation at the trim stage
  input  logic       alloc_i,
  input  logic       alloc_two_i,
  input  logic       consume_i,
  input  logic [7:0] consume_units_i,
  output logic [4:0] id_low_o,
  output logic [4:0] id_high_o,

  // release at the last beat of a burst
  input  logic       release_i,
  input  logic [AFC_AXI_IDS-1:0] release_ids_i,

  // state
  output logic [5:0] spare_o,
  output logic [7:0] awaiting_o,
  output logic [2:0] next_tag_o,
  output logic       all_free_o,
  output logic       id_available_o
);

  logic [AFC_AXI_IDS-1:0] free_ids;
  logic [AFC_AXI_IDS-1:0] free_next;
  logic [5:0]             spare;
  logic [5:0]             spare_next;
  logic [7:0]             awaiting;
  logic [7:0]             awaiting_next;
  logic [2:0]             accept_tag;
  logic [5:0]             spare_kept;
  logic [3:0]             consumed;

  // pick the lowest and the highest free ID
  always_comb begin
    id_low_o = '0;
    for (int i = AFC_AXI_IDS - 1; i >= 0; i--) begin
      if (free_ids[i]) begin
        id_low_o = 5'(i);
      end
    end
  end

  always_comb begin
    id_high_o = '0;
    for (int i = 0; i < AFC_AXI_IDS; i++) begin
      if (free_ids[i]) begin
        id_high_o = 5'(i);
      end
    end
  end

  // update the free mask
  always_comb begin
    free_next = free_ids;
    if (alloc_i) begin
      free_next[id_low_o] = 1'b0;
    end
    if (alloc_two_i) begin
      free_next[id_high_o] = 1'b0;
    end
    free_next = free_next | release_ids_i;
  end

  // Spare counts free IDs minus reserved ones, so it moves with every allocation,
  // release, acceptance and consumed reservation.
  // The allocations and the release come late in the cycle, so they select
  // among finished sums.
  always_comb begin
    consumed = '0;
    for (int u = 0; u < 8; u++) begin
      consumed = consumed + 4'(consume_i & consume_units_i[u]);
    end
    spare_kept = spare + 6'(consumed) - 6'(accept_i);
    case ({alloc_i, alloc_two_i, release_i})
      3'b000: spare_next = spare_kept;
      3'b001: spare_next = spare_kept + 6'd1;
      3'b100, 3'b010: spare_next = spare_kept - 6'd1;
      3'b101, 3'b011: spare_next = spare_kept;
      3'b110: spare_next = spare_kept - 6'd2;
      default: spare_next = spare_kept - 6'd1;
    endcase
  end

  // track units whose first request has not issued
  always_comb begin
    awaiting_next = awaiting;
    if (consume_i) begin
      awaiting_next = awaiting_next & ~consume_units_i;
    end
    if (accept_i) begin
      awaiting_next[accept_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ids <= '1;
      spare <= 6'(AFC_AXI_IDS);
      awaiting <= '0;
      accept_tag <= '0;
    end else begin
      free_ids <= free_next;
      spare <= spare_next;
      awaiting <= awaiting_next;
      accept_tag <= accept_tag + 3'(accept_i);
    end
  end

  assign spare_o = spare;
  assign awaiting_o = awaiting;
  assign next_tag_o = accept_tag;
  assign all_free_o = &free_ids;
  // The parser samples availability a cycle before it accepts, so an ID must
  // remain after every request already granted allocates.
  assign id_available_o = spare > committed_i;

  logic available_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_q <= 1'b0;
    end else begin
      available_q <= id_available_o;
    end
  end

  // reservation bookkeeping checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept_i && spare == 6'd0))
        else $error("unit accepted without a spare ID");
      assert (!(accept_i && !available_q))
        else $error("unit accepted without an ID available in the cycle before");
      assert (!(accept_i && awaiting[accept_tag] && !(consume_i && consume_units_i[accept_tag])))
        else $error("unit tag reused before its first request issued");
      assert (!(alloc_i && !free_ids[id_low_o]))
        else $error("ID allocated with none free");
      assert (!(alloc_two_i && id_low_o == id_high_o))
        else $error("split burst without two free IDs");
      assert ((release_ids_i & free_ids) == '0)
        else $error("release of an ID not in use");
      assert (!(consume_i && (consume_units_i & ~awaiting) != '0))
        else $error("reservation consumed twice");
    end
  end

endmodule

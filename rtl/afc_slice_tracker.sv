// Per-slice start and completion tracker

module afc_slice_tracker
  import afc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  unit_accept,
  input  logic [AFC_SLICES-1:0] unit_cover,
  input  logic [AFC_SLICES-1:0] slice_ready,
  input  logic [AFC_SLICES-1:0] slice_done,
  output logic [AFC_SLICES-1:0] slice_free,
  output logic                  all_delivered
);

  logic [AFC_SLICES-1:0] waiting;
  logic [2:0]            outstanding [AFC_SLICES];
  logic [AFC_SLICES-1:0] slice_empty;

  // Mark a slice at acceptance, not at dispatch, and ignore its ready bit until it has
  // been seen low once. The bit still shows the slice as free while the unit travels
  // through the dispatch pipeline and the stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (unit_accept ? unit_cover : '0) | (waiting & slice_ready);
    end
  end

  assign slice_free = slice_ready & ~waiting;

  // count units outstanding per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < AFC_SLICES; s++) begin
      if (!rst_n) begin
        outstanding[s] <= 3'd0;
      end else begin
        outstanding[s] <= outstanding[s] + 3'(unit_accept & unit_cover[s]) - 3'(slice_done[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < AFC_SLICES; s++) begin
      slice_empty[s] = (outstanding[s] == 3'd0);
    end
  end

  assign all_delivered = &slice_empty;

endmodule

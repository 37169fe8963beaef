// Reset synchronizer, asynchronous assert and synchronous release

module afc_sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that scan controls the core reset from the port.
  // The mux is built from kit cells that synthesis keeps, so that with
  // test_mode low the raw reset reaches nothing beyond the two flops: a mux
  // left to synthesis was merged into one OA222 whose consensus term took
  // rst_n into the core's reset logic for any test_mode.
  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule

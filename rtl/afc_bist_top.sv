// BIST control, sequencing and readout

module afc_bist_top
  import afc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output bist_ctl_t  ctl_o,
  input  logic [7:0] hold_i,
  input  logic [7:0] so_i,
  output logic [7:0] shift_o,
  output logic [7:0] next_o,

  // AXI read status
  input  logic       error_seen_i,
  input  logic       error_more_i,
  input  logic [4:0] error_id_i,
  input  logic [1:0] error_resp_i,
  output logic       seen_echo_o
);

  localparam int CTRL_W = $bits(bist_ctl_t);

  bist_ctl_t ctrl_tck;
  bist_ctl_t ctrl_sync;
  bist_ctl_t ctrl_q;
  logic run_first;
  logic [3:0] status_clk;
  logic [3:0] status_tck;
  logic req_clk;
  logic req_tck;
  logic req_echo;
  logic ack_tck;
  logic ack_clk;
  logic [RECORD_W-1:0] record;
  logic all_done;
  logic any_fail;
  logic [1:0] axi_flags_tck;
  logic axi_seen_tck;

  // test access port
  afc_tap u_tap (
    .tck      (tck),
    .trst_n   (trst_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .ctrl_o   (ctrl_tck),
    .status_i (status_tck),
    .req_i    (req_tck),
    .record_i (record),
    .ack_o    (ack_tck),
    .axi_flags_i  (axi_flags_tck),
    .axi_fields_i ({error_id_i, error_resp_i}),
    .axi_seen_o   (axi_seen_tck)
  );

  // bring the controls into clk
  afc_sync #(.WIDTH(CTRL_W)) u_sync_ctrl (
    .clk (clk),
    .d   (ctrl_tck),
    .q   (ctrl_sync)
  );

  // The force fields of one update can land a cycle after run, so run rises one
  // cycle late. These flops follow the TAP and are not reset by rst_n, because a
  // core reset must not look like a new run to the engines.
  always_ff @(posedge clk) begin
    run_first <= ctrl_sync.run;
    ctrl_q <= ctrl_sync;
    ctrl_q.run <= ctrl_sync.run & run_first;
  end

  assign ctl_o = ctrl_q;

  // record sequencer
  afc_bist_seq u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .run_i       (ctrl_q.run),
    .hold_i      (hold_i),
    .so_i        (so_i),
    .shift_o     (shift_o),
    .next_o      (next_o),
    .req_o       (req_clk),
    .ack_i       (ack_clk),
    .req_echo_i  (req_echo),
    .record_o    (record),
    .all_done_o  (all_done),
    .any_fail_o  (any_fail)
  );

  // cross the handshake
  afc_sync #(.WIDTH(1)) u_sync_req (
    .clk (tck),
    .d   (req_clk),
    .q   (req_tck)
  );

  afc_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk),
    .d   (ack_tck),
    .q   (ack_clk)
  );

  afc_sync #(.WIDTH(1)) u_sync_echo (
    .clk (clk),
    .d   (req_tck),
    .q   (req_echo)
  );

  // bring the status into tck
  assign status_clk = {req_clk, any_fail, all_done, ctrl_q.run};

  afc_sync #(.WIDTH(4)) u_sync_status (
    .clk (tck),
    .d   (status_clk),
    .q   (status_tck)
  );

  // Cross the read status flags to tck and echo the TAP's copy back. The tck
  // stages clear with trst_n, because the TAP's copy loads them on every edge
  // and would otherwise take a value from before the reset once tck runs.
  afc_sync_clear #(.WIDTH(2)) u_sync_axi (
    .clk     (tck),
    .clear_n (trst_n),
    .d       ({error_more_i, error_seen_i}),
    .q       (axi_flags_tck)
  );

  afc_sync #(.WIDTH(1)) u_sync_axi_echo (
    .clk (clk),
    .d   (axi_seen_tck),
    .q   (seen_echo_o)
  );

endmodule

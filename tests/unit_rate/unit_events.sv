// Unit boundary events of the unit_rate run
//
// Bound into the top-level bench by tests/run_unit_rate.sh. With
// +unit_events=FILE it writes one line per event and cycle: the unit's
// acceptance, each AR and R handshake, and per slice the take, each pass's
// open, its fill completion, the start and end of its read, and each cycle in
// which it issues a row request or holds one back for want of a descriptor
// entry or a request credit. It reads the design's signals and drives none.

module afc_unit_events;

  int          file;
  int unsigned cycle;
  string       path;

  initial begin
    file = 0;
    cycle = 0;
    if ($value$plusargs("unit_events=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "unit_events: cannot open %s", path);
    end
  end

  always @(posedge afc_tb.clk) begin
    cycle <= cycle + 1;
    if (file != 0) begin
      if (afc_tb.dut.unit_accept) $fdisplay(file, "%0d accept", cycle);
      if (afc_tb.m_axi_arvalid && afc_tb.m_axi_arready) $fdisplay(file, "%0d ar", cycle);
      if (afc_tb.m_axi_rvalid && afc_tb.m_axi_rready) $fdisplay(file, "%0d r", cycle);
    end
  end

`define AFC_SLICE_EVENTS(N) \
  always @(posedge afc_tb.clk) begin \
    if (file != 0) begin \
      if (afc_tb.dut.u_slice``N.u_unit.open_o) \
        $fdisplay(file, "%0d open %0d %0d", cycle, N, afc_tb.dut.u_slice``N.u_unit.plan_unit_first_q); \
      if (afc_tb.dut.u_slice``N.u_unit.complete) $fdisplay(file, "%0d filled %0d", cycle, N); \
      if (afc_tb.dut.u_slice``N.u_unit.pass_take_i) $fdisplay(file, "%0d read %0d", cycle, N); \
      if (afc_tb.dut.u_slice``N.u_unit.half_release_i) $fdisplay(file, "%0d release %0d", cycle, N); \
      if (afc_tb.dut.u_slice``N.u_req.issue_o) $fdisplay(file, "%0d issue %0d", cycle, N); \
      else if (afc_tb.dut.u_slice``N.u_req.cand_valid_i && !afc_tb.dut.u_slice``N.u_req.entry_free_i) \
        $fdisplay(file, "%0d no_entry %0d", cycle, N); \
      else if (afc_tb.dut.u_slice``N.u_req.cand_valid_i) $fdisplay(file, "%0d no_credit %0d", cycle, N); \
    end \
  end

  `AFC_SLICE_EVENTS(0)
  `AFC_SLICE_EVENTS(1)
  `AFC_SLICE_EVENTS(2)
  `AFC_SLICE_EVENTS(3)
  `AFC_SLICE_EVENTS(4)
  `AFC_SLICE_EVENTS(5)
  `AFC_SLICE_EVENTS(6)
  `AFC_SLICE_EVENTS(7)

`undef AFC_SLICE_EVENTS

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind afc_tb afc_unit_events u_unit_events ();

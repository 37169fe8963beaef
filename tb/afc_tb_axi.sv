// AXI read slave for the testbench

`timescale 1ns/1ps

module afc_tb_axi
  import afc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [4:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [4:0]   rid
);

  // behaviour, set by the test
  int latency_min = 8;
  int latency_max = 8;
  bit reorder = 1'b0;
  bit interleave = 1'b0;
  int rvalid_gap_percent = 0;
  int arready_stall_percent = 0;
  int arready_long_stall = 0;
  bit rready_may_fall = 1'b0;

  // results
  int errors = 0;
  longint cycle = 0;
  longint ar_count = 0;
  longint beats_requested = 0;
  longint beats_returned = 0;
  longint inflight_duplicates = 0;
  int max_outstanding = 0;
  int inflight[logic [39:0]];

  typedef struct packed {
    logic [39:0] address;
    logic [8:0]  beats;
    logic [8:0]  sent;
    logic [4:0]  id;
    logic [63:0] ready_cycle;
  } burst_t;

  burst_t bursts[$];
  bit id_busy[32];
  int current = -1;
  int rready_low_cycles = 0;
  int reset_high_cycles = 0;
  int stall_left = 0;

  logic        ar_held;
  logic [39:0] held_addr;
  logic [7:0]  held_len;
  logic [4:0]  held_id;

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("[%0t] AXI CHECK: %s", $time, text);
  endfunction

  function automatic int pick_latency();
    if (latency_max <= latency_min) return latency_min;
    return latency_min + int'($urandom_range(latency_max - latency_min));
  endfunction

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    rid = '0;
    ar_held = 1'b0;
    for (int n = 0; n < 32; n++) id_busy[n] = 1'b0;
    if ($test$plusargs("axi_rready_may_fall")) rready_may_fall = 1'b1;
  end

  always @(posedge clk) begin
    int index;
    int eligible[$];
    burst_t b;
    logic [39:0] a;
    cycle++;

    if (!rst_n) begin
      // Drop every burst, because the master forgets its IDs in reset.
      bursts.delete();
      inflight.delete();
      for (int n = 0; n < 32; n++) id_busy[n] = 1'b0;
      current = -1;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      arready <= 1'b0;
      ar_held = 1'b0;
      reset_high_cycles = 0;
      stall_left = 0;
    end else begin
      reset_high_cycles++;

      // read data ready outside reset, unless the design may hold a beat back
      if (reset_high_cycles > 4 && !rready && !rready_may_fall) begin
        report("m_axi_rready low outside reset");
      end

      // address channel payload held while stalled
      if (ar_held && !(arvalid && araddr == held_addr && arlen == held_len && arid == held_id)) begin
        report($sformatf("AR payload changed or arvalid fell before the handshake (addr %h)", held_addr));
      end
      ar_held = arvalid && !arready;
      held_addr = araddr;
      held_len = arlen;
      held_id = arid;

      // address handshake
      if (arvalid && arready) begin
        ar_count++;
        if (arsize != 3'd5) report($sformatf("arsize %0d, want 5", arsize));
        if (arburst != 2'd1) report($sformatf("arburst %0d, want INCR", arburst));
        if (araddr[4:0] != 5'd0) report($sformatf("araddr %h not 32-byte aligned", araddr));
        if ({28'd0, araddr[11:0]} + 32 * (int'(arlen) + 1) > 4096) begin
          report($sformatf("burst at %h with arlen %0d crosses a 4 KB boundary", araddr, arlen));
        end
        if (id_busy[arid]) report($sformatf("arid %0d reused while outstanding", arid));
        id_busy[arid] = 1'b1;
        b.address = araddr;
        b.beats = 9'(int'(arlen) + 1);
        b.sent = '0;
        b.id = arid;
        b.ready_cycle = 64'(cycle + longint'(pick_latency()));
        bursts.push_back(b);
        if (bursts.size() > max_outstanding) max_outstanding = bursts.size();
        for (int n = 0; n <= int'(arlen); n++) begin
          a = araddr + 40'(32 * n);
          if (inflight.exists(a)) begin
            inflight_duplicates++;
            inflight[a]++;
          end else begin
            inflight[a] = 1;
          end
        end
        beats_requested += longint'(arlen) + 1;
      end

      // data handshake
      if (rvalid && rready) begin
        index = -1;
        foreach (bursts[n]) if (bursts[n].id == rid && index < 0) index = n;
        a = bursts[index].address + 40'(32 * int'(bursts[index].sent));
        if (inflight.exists(a)) begin
          inflight[a]--;
          if (inflight[a] == 0) inflight.delete(a);
        end
        beats_returned++;
        bursts[index].sent++;
        if (bursts[index].sent == bursts[index].beats) begin
          id_busy[bursts[index].id] = 1'b0;
          bursts.delete(index);
          current = -1;
        end else begin
          current = int'(bursts[index].id);
        end
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end

      // next data beat, held stable until taken
      if (!(rvalid && !rready)) begin
        eligible.delete();
        foreach (bursts[n]) if (bursts[n].ready_cycle <= 64'(cycle)) eligible.push_back(n);
        index = -1;
        if (eligible.size() > 0 && int'($urandom_range(99)) >= rvalid_gap_percent) begin
          if (!interleave && current >= 0) begin
            foreach (bursts[n]) if (int'(bursts[n].id) == current) index = n;
          end
          if (index < 0) begin
            index = (reorder || interleave) ? eligible[$urandom_range(eligible.size() - 1)] : eligible[0];
          end
        end
        if (index >= 0) begin
          a = bursts[index].address + 40'(32 * int'(bursts[index].sent));
          rvalid <= 1'b1;
          rdata <= beat_data(a);
          rid <= bursts[index].id;
          rlast <= (bursts[index].sent + 1 == bursts[index].beats);
          rresp <= 2'b00;
          current = int'(bursts[index].id);
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // address ready, with random and long stalls
      if (stall_left > 0) begin
        stall_left--;
        arready <= 1'b0;
      end else if (arready_long_stall > 0 && $urandom_range(999) < 3) begin
        stall_left = arready_long_stall;
        arready <= 1'b0;
      end else begin
        arready <= (int'($urandom_range(99)) >= arready_stall_percent);
      end
    end
  end

  function automatic bit idle();
    return bursts.size() == 0;
  endfunction

endmodule

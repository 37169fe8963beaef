diff -ruN a/rtl/afc.sv b/rtl/afc.sv
--- a/rtl/afc.sv
+++ b/rtl/afc.sv
@@ -71,6 +71,17 @@
   logic                   rst_core_n;
   logic                   test_enable;
 
+  // read status
+  logic                   beat_valid;
+  logic [4:0]             beat_id;
+  logic [1:0]             beat_resp;
+  logic                   beat_last;
+  logic                   error_seen;
+  logic                   error_more;
+  logic [4:0]             error_id;
+  logic [1:0]             error_resp;
+  logic                   seen_echo;
+
   // command side
   bist_ctl_t              bist_ctl;
   logic [LANES-1:0]       slice_ready;
@@ -264,7 +275,26 @@
     .m_axi_rlast    (m_axi_rlast),
     .m_axi_rid      (m_axi_rid),
     .rready_o       (rready),
-    .ret_o          (ret_top)
+    .ret_o          (ret_top),
+    .beat_valid_o   (beat_valid),
+    .beat_id_o      (beat_id),
+    .beat_resp_o    (beat_resp),
+    .beat_last_o    (beat_last)
+  );
+
+  // first read error and later ones, read by the TAP
+  afc_axi_status u_axi_status (
+    .clk          (clk),
+    .rst_n        (rst_core_n),
+    .beat_valid_i (beat_valid),
+    .beat_id_i    (beat_id),
+    .beat_resp_i  (beat_resp),
+    .beat_last_i  (beat_last),
+    .seen_echo_i  (seen_echo),
+    .error_seen_o (error_seen),
+    .error_more_o (error_more),
+    .error_id_o   (error_id),
+    .error_resp_o (error_resp)
   );
 
   // Force rready low from the asynchronously asserted reset.
@@ -284,7 +314,12 @@
     .hold_i      (bist_hold),
     .so_i        (bist_so),
     .shift_o     (bist_shift),
-    .next_o      (bist_next)
+    .next_o      (bist_next),
+    .error_seen_i (error_seen),
+    .error_more_i (error_more),
+    .error_id_i   (error_id),
+    .error_resp_i (error_resp),
+    .seen_echo_o  (seen_echo)
   );
 
   // lanes at the east edge: lane j belongs to slice j
diff -ruN a/rtl/afc_axi_status.sv b/rtl/afc_axi_status.sv
--- a/rtl/afc_axi_status.sv
+++ b/rtl/afc_axi_status.sv
@@ -0,0 +1,71 @@
+// AXI read error status
+
+module afc_axi_status (
+  input  logic       clk,
+  input  logic       rst_n,
+
+  // registered read beat
+  input  logic       beat_valid_i,
+  input  logic [4:0] beat_id_i,
+  input  logic [1:0] beat_resp_i,
+  input  logic       beat_last_i,
+
+  // the TAP's copy of error_seen, back in clk
+  input  logic       seen_echo_i,
+
+  output logic       error_seen_o,
+  output logic       error_more_o,
+  output logic [4:0] error_id_o,
+  output logic [1:0] error_resp_o
+);
+
+  logic       error_beat;
+  logic       armed;
+  logic       load;
+  logic       first_open;
+  logic       error_seen;
+  logic       error_more;
+  logic [4:0] error_id;
+  logic [1:0] error_resp;
+
+  // SLVERR and DECERR both have rresp[1] set
+  assign error_beat = beat_valid_i & beat_resp_i[1];
+
+  // The fields may change only once the TAP side reads the flag as 0, so that
+  // a capture never mixes two errors, or an error and a core reset.
+  assign armed = ~seen_echo_i;
+  assign load = error_beat & armed & ~error_seen;
+
+  // flags, cleared by the core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_seen <= 1'b0;
+      error_more <= 1'b0;
+      first_open <= 1'b0;
+    end else begin
+      if (load) begin
+        error_seen <= 1'b1;
+        first_open <= ~beat_last_i;
+      end else if (beat_valid_i && beat_last_i && beat_id_i == error_id) begin
+        first_open <= 1'b0;
+      end
+      if (error_seen && error_beat && (beat_id_i != error_id || !first_open)) begin
+        error_more <= 1'b1;
+      end
+    end
+  end
+
+  // first error beat's fields, kept through the core reset
+  always_ff @(posedge clk) begin
+    if (load) begin
+      error_id <= beat_id_i;
+      error_resp <= beat_resp_i;
+    end
+  end
+
+  assign error_seen_o = error_seen;
+  assign error_more_o = error_more;
+  assign error_id_o = error_id;
+  assign error_resp_o = error_resp;
+
+endmodule
diff -ruN a/rtl/afc_bist_top.sv b/rtl/afc_bist_top.sv
--- a/rtl/afc_bist_top.sv
+++ b/rtl/afc_bist_top.sv
@@ -15,7 +15,14 @@
   input  logic [7:0] hold_i,
   input  logic [7:0] so_i,
   output logic [7:0] shift_o,
-  output logic [7:0] next_o
+  output logic [7:0] next_o,
+
+  // AXI read status
+  input  logic       error_seen_i,
+  input  logic       error_more_i,
+  input  logic [4:0] error_id_i,
+  input  logic [1:0] error_resp_i,
+  output logic       seen_echo_o
 );
 
   localparam int CTRL_W = $bits(bist_ctl_t);
@@ -34,6 +41,8 @@
   logic [RECORD_W-1:0] record;
   logic all_done;
   logic any_fail;
+  logic [1:0] axi_flags_tck;
+  logic axi_seen_tck;
 
   // test access port
   afc_tap u_tap (
@@ -46,7 +55,10 @@
     .status_i (status_tck),
     .req_i    (req_tck),
     .record_i (record),
-    .ack_o    (ack_tck)
+    .ack_o    (ack_tck),
+    .axi_flags_i  (axi_flags_tck),
+    .axi_fields_i ({error_id_i, error_resp_i}),
+    .axi_seen_o   (axi_seen_tck)
   );
 
   // bring the controls into clk
@@ -113,4 +125,17 @@
     .q   (status_tck)
   );
 
+  // cross the read status flags to tck and echo the TAP's copy back
+  afc_sync #(.WIDTH(2)) u_sync_axi (
+    .clk (tck),
+    .d   ({error_more_i, error_seen_i}),
+    .q   (axi_flags_tck)
+  );
+
+  afc_sync #(.WIDTH(1)) u_sync_axi_echo (
+    .clk (clk),
+    .d   (axi_seen_tck),
+    .q   (seen_echo_o)
+  );
+
 endmodule
diff -ruN a/rtl/afc_coalescer.sv b/rtl/afc_coalescer.sv
--- a/rtl/afc_coalescer.sv
+++ b/rtl/afc_coalescer.sv
@@ -38,7 +38,13 @@
   output logic               rready_o,
 
   // return broadcast
-  output logic [RET_W-1:0]   ret_o
+  output logic [RET_W-1:0]   ret_o,
+
+  // registered read beat for the read status
+  output logic               beat_valid_o,
+  output logic [4:0]         beat_id_o,
+  output logic [1:0]         beat_resp_o,
+  output logic               beat_last_o
 );
 
   localparam int LANE_DATA_W = 1 + 3 + 4 + COORD_W + 2 * BEAT_COL_W;
@@ -399,6 +405,7 @@
     .open_b_end_i   (end_b),
     .m_axi_rvalid   (m_axi_rvalid),
     .m_axi_rdata    (m_axi_rdata),
+    .m_axi_rresp    (m_axi_rresp),
     .m_axi_rlast    (m_axi_rlast),
     .m_axi_rid      (m_axi_rid),
     .rready_o       (rready_o),
@@ -410,11 +417,15 @@
     .advance_o      (table_advance),
     .release_o      (release_valid),
     .release_ids_o  (release_ids),
-    .ret_o          (ret_o)
+    .ret_o          (ret_o),
+    .beat_valid_o   (beat_valid_o),
+    .beat_id_o      (beat_id_o),
+    .beat_resp_o    (beat_resp_o),
+    .beat_last_o    (beat_last_o)
   );
 
-  // response status and stride bits 4:0 are ignored
-  assign unused_inputs = ^{m_axi_rresp, stride_i[4:0]};
+  // stride bits 4:0 are ignored
+  assign unused_inputs = ^stride_i[4:0];
 
   // count the cycles since the last beat entered the return broadcast
   // valid is the top field of ret_t
diff -ruN a/rtl/afc_return_router.sv b/rtl/afc_return_router.sv
--- a/rtl/afc_return_router.sv
+++ b/rtl/afc_return_router.sv
@@ -22,6 +22,7 @@
   // AXI read data
   input  logic                              m_axi_rvalid,
   input  logic [255:0]                      m_axi_rdata,
+  input  logic [1:0]                        m_axi_rresp,
   input  logic                              m_axi_rlast,
   input  logic [4:0]                        m_axi_rid,
   output logic                              rready_o,
@@ -39,7 +40,13 @@
   output logic [AFC_AXI_IDS-1:0]            release_ids_o,
 
   // return broadcast register
-  output logic [RET_W-1:0]                  ret_o
+  output logic [RET_W-1:0]                  ret_o,
+
+  // registered beat for the read status
+  output logic                              beat_valid_o,
+  output logic [4:0]                        beat_id_o,
+  output logic [1:0]                        beat_resp_o,
+  output logic                              beat_last_o
 );
 
   logic [AFC_AXI_IDS-1:0]                 busy;
@@ -51,6 +58,7 @@
   logic                  beat_fire;
   logic [4:0]            beat_id;
   logic                  beat_last;
+  logic [1:0]            beat_resp;
   logic [255:0]          beat_data;
   logic [AFC_AXI_IDS-1:0] beat_select;
   logic [3:0]            beat_refidx;
@@ -80,9 +88,15 @@
   always_ff @(posedge clk) begin
     beat_id <= m_axi_rid;
     beat_last <= m_axi_rlast;
+    beat_resp <= m_axi_rresp;
     beat_data <= m_axi_rdata;
   end
 
+  assign beat_valid_o = beat_fire;
+  assign beat_id_o = beat_id;
+  assign beat_resp_o = beat_resp;
+  assign beat_last_o = beat_last;
+
   // decode the registered ID
   always_comb begin
     for (int i = 0; i < AFC_AXI_IDS; i++) begin
diff -ruN a/rtl/afc_tap.sv b/rtl/afc_tap.sv
--- a/rtl/afc_tap.sv
+++ b/rtl/afc_tap.sv
@@ -12,7 +12,10 @@
   input  logic [3:0]          status_i,
   input  logic                req_i,
   input  logic [RECORD_W-1:0] record_i,
-  output logic                ack_o
+  output logic                ack_o,
+  input  logic [1:0]          axi_flags_i,
+  input  logic [6:0]          axi_fields_i,
+  output logic                axi_seen_o
 );
 
   // controller states
@@ -40,6 +43,7 @@
   localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BIST_READ   = 4'b0100;
+  localparam logic [3:0] IR_AXI_STATUS  = 4'b0101;
 
   localparam logic [31:0] IDCODE_VALUE = 32'h0AFC_0001;
   localparam int CTRL_W = $bits(bist_ctl_t);
@@ -53,6 +57,7 @@
   logic [READ_W-1:0] dr_shifted;
   logic [CTRL_W-1:0] ctrl;
   logic captured_valid;
+  logic [1:0] axi_copy;
 
   // step the controller
   always_comb begin
@@ -109,6 +114,7 @@
       IR_BIST_CTRL:   dr_shifted[CTRL_W-1:0] = {tdi, dr_shift[CTRL_W-1:1]};
       IR_BIST_STATUS: dr_shifted[3:0] = {tdi, dr_shift[3:1]};
       IR_BIST_READ:   dr_shifted = {tdi, dr_shift[READ_W-1:1]};
+      IR_AXI_STATUS:  dr_shifted[8:0] = {tdi, dr_shift[8:1]};
       default:        dr_shifted[0] = tdi;
     endcase
   end
@@ -124,6 +130,7 @@
         IR_BIST_CTRL:   dr_shift[CTRL_W-1:0] <= ctrl;
         IR_BIST_STATUS: dr_shift[3:0] <= status_i;
         IR_BIST_READ:   dr_shift <= {record_i, req_i & ~ack_o};
+        IR_AXI_STATUS:  dr_shift[8:0] <= {axi_fields_i & {7{axi_copy[0]}}, axi_copy[1] & axi_copy[0], axi_copy[0]};
         default:        ;
       endcase
     end else if (state == SHIFT_DR) begin
@@ -171,6 +178,18 @@
     end
   end
 
+  // Copy the synchronized read status flags. The fields are captured only
+  // while the copy of error_seen is 1, because the core then holds them.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      axi_copy <= 2'b00;
+    end else begin
+      axi_copy <= axi_flags_i;
+    end
+  end
+
+  assign axi_seen_o = axi_copy[0];
+
   // drive tdo on the falling edge
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin

Release 2.1: the clock gates' test enable on scan_en, and a test-mode bypass of every SRAM's read
data (specification, Layton-EMB plan, section Test). Applied by make to a copy of release 1.2.1's
sources with the patches of eco/order_2_1/.

--- a/rtl/bag_table.sv
+++ b/rtl/bag_table.sv
@@ -4,7 +4,7 @@
 (
   input  logic                 clk,
   input  logic                 core_rst_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
 
   // ALLOCATION AND INDEX COUNT
   output logic                 slot_free_valid,
@@ -115,7 +115,7 @@
     clock_gate u_gate (
       .clk         (clk),
       .enable      (open_hit[s] | !core_rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
 
@@ -163,7 +163,7 @@
     clock_gate u_gate (
       .clk         (clk),
       .enable      ((finish_push & (finish_write_q == SLOT_BITS'(e))) | !core_rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
 
--- a/rtl/layton_emb.sv
+++ b/rtl/layton_emb.sv
@@ -194,7 +194,7 @@
   bag_table u_bag_table (
     .clk               (clk),
     .core_rst_n        (core_rst_n),
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .slot_free_valid   (slot_free_valid),
     .slot_free_index   (slot_free_index),
     .bag_open_valid    (bag_open_valid),
@@ -253,6 +253,7 @@
   merge_table u_merge_table (
     .clk              (clk),
     .core_rst_n       (core_rst_n),
+    .scan_en          (scan_en),
     .test_mode        (test_mode),
     .lookup_valid     (lookup_valid),
     .lookup_ready     (lookup_ready),
@@ -296,6 +297,7 @@
   waiter_list u_waiter_list (
     .clk                 (clk),
     .core_rst_n          (core_rst_n),
+    .test_mode           (test_mode),
     .append_valid        (append_valid),
     .append_id           (append_id),
     .append_next         (append_next),
@@ -315,7 +317,7 @@
   req_issue u_req_issue (
     .clk           (clk),
     .core_rst_n    (core_rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .request_push  (request_push),
     .request_table (request_table),
     .request_row   (request_row),
@@ -355,7 +357,7 @@
   rsp_ingress u_rsp_ingress (
     .clk                  (clk),
     .core_rst_n           (core_rst_n),
-    .test_mode            (test_mode),
+    .scan_en              (scan_en),
     .rsp_valid            (rsp_valid),
     .rsp_ready            (rsp_ready),
     .rsp_data             (rsp_data),
@@ -416,6 +418,7 @@
 
   row_buffer u_row_buffer (
     .clk                  (clk),
+    .test_mode            (test_mode),
     .rowbuf_write_enable  (rowbuf_write_enable),
     .rowbuf_write_address (rowbuf_write_address),
     .rowbuf_write_data    (rowbuf_write_data),
@@ -442,6 +445,7 @@
   ) u_pool_ctrl (
     .clk                   (clk),
     .core_rst_n            (core_rst_n),
+    .test_mode             (test_mode),
     .job_valid             (job_valid),
     .job_ready             (job_ready),
     .job_bag_slot          (job_bag_slot),
@@ -475,7 +479,7 @@
       .LANES (LANES)
     ) u_pool_lane (
       .clk              (clk),
-      .test_mode        (test_mode),
+      .scan_en          (scan_en),
       .clock_enable     (lane_clock_enable),
       .capture          (lane_capture),
       .accumulator_zero (lane_zero),
--- a/rtl/merge_table.sv
+++ b/rtl/merge_table.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   core_rst_n,
+  input  logic                   scan_en,
   input  logic                   test_mode,
 
   // LOOKUP STAGE L1
@@ -208,13 +209,15 @@
   for (genvar w = 0; w < 2; w++) begin : g_lookup
     sram_2p_128x64 u_lookup (
       .clk           (clk),
+      .test_mode     (test_mode),
       .read_enable   (new_go),
       .read_address  (lookup_set),
       .read_data     (lookup_word[w]),
       .write_enable  (way_write[w]),
       .write_address (l2_set_q),
       .write_data    ({new_count[w], new_head, 9'b0, l2_key_q}),
-      .write_mask    ({64{1'b1}})
+      .write_mask    ({64{1'b1}}),
+      .test_read_data ({l2_key_q[17*w +: 19], 9'b0, new_key})
     );
   end
 
@@ -325,13 +328,15 @@
   for (genvar w = 0; w < 2; w++) begin : g_drain
     sram_2p_128x64 u_drain (
       .clk           (clk),
+      .test_mode     (test_mode),
       .read_enable   (copy_read_valid & (copy_read_tag[0] == 1'(w))),
       .read_address  (copy_read_tag[TAG_BITS-1:1]),
       .read_data     (drain_word[w]),
       .write_enable  (way_write[w]),
       .write_address (l2_set_q),
       .write_data    ({45'b0, new_count[w], new_head}),
-      .write_mask    ({64{1'b1}})
+      .write_mask    ({64{1'b1}}),
+      .test_read_data ({45'b0, new_count[w], new_head})
     );
   end
 
@@ -406,14 +411,14 @@
     clock_gate u_key_gate (
       .clk         (clk),
       .enable      (park_hit[e] | !core_rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (key_clk)
     );
 
     clock_gate u_list_gate (
       .clk         (clk),
       .enable      (park_hit[e] | append_hit[e] | !core_rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (list_clk)
     );
 
--- a/rtl/pool_ctrl.sv
+++ b/rtl/pool_ctrl.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                   clk,
   input  logic                   core_rst_n,
+  input  logic                   test_mode,
 
   // JOBS
   input  logic                   job_valid,
@@ -275,13 +276,15 @@
   for (genvar macro = 0; macro < 8; macro++) begin : g_accumulator
     sram_2p_128x64 u_accumulator (
       .clk           (clk),
+      .test_mode     (test_mode),
       .read_enable   (accumulator_read_enable),
       .read_address  (accumulator_read_address),
       .read_data     (accumulator_read_data[64*macro +: 64]),
       .write_enable  (write_valid_q),
       .write_address (write_address_q),
       .write_data    (accumulator_write_data[64*macro +: 64]),
-      .write_mask    (accumulator_write_mask[64*macro +: 64])
+      .write_mask    (accumulator_write_mask[64*macro +: 64]),
+      .test_read_data (accumulator_write_data[64*macro +: 64] & accumulator_write_mask[64*macro +: 64])
     );
   end
 
--- a/rtl/pool_lane.sv
+++ b/rtl/pool_lane.sv
@@ -4,7 +4,7 @@
   localparam int ELEMENTS = 16 / LANES
 ) (
   input  logic                     clk,
-  input  logic                     test_mode,
+  input  logic                     scan_en,
   input  logic                     clock_enable,
 
   // OPERAND CAPTURE
@@ -119,7 +119,7 @@
   clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
 
--- a/rtl/req_issue.sv
+++ b/rtl/req_issue.sv
@@ -4,7 +4,7 @@
 (
   input  logic                       clk,
   input  logic                       core_rst_n,
-  input  logic                       test_mode,
+  input  logic                       scan_en,
 
   // PUSH AT L2
   input  logic                       request_push,
@@ -79,7 +79,7 @@
     clock_gate u_gate (
       .clk         (clk),
       .enable      ((request_push & (write_q == REQUEST_BITS'(e))) | !core_rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
 
--- a/rtl/row_buffer.sv
+++ b/rtl/row_buffer.sv
@@ -1,6 +1,7 @@
 // Row buffer of four register files holding 32 returned rows by beat.
 module row_buffer (
   input  logic         clk,
+  input  logic         test_mode,
 
   // RESPONSE WRITE
   input  logic         rowbuf_write_enable,
@@ -19,13 +20,15 @@
   for (genvar macro = 0; macro < 4; macro++) begin : g_row
     sram_2p_128x64 u_row (
       .clk           (clk),
+      .test_mode     (test_mode),
       .read_enable   (rowbuf_read_enable),
       .read_address  (rowbuf_read_address),
       .read_data     (rowbuf_read_data[64*macro +: 64]),
       .write_enable  (rowbuf_write_enable),
       .write_address (rowbuf_write_address),
       .write_data    (rowbuf_write_data[64*macro +: 64]),
-      .write_mask    ({64{1'b1}})
+      .write_mask    ({64{1'b1}}),
+      .test_read_data (rowbuf_write_data[64*macro +: 64])
     );
   end
 
--- a/rtl/rsp_ingress.sv
+++ b/rtl/rsp_ingress.sv
@@ -4,7 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   core_rst_n,
-  input  logic                   test_mode,
+  input  logic                   scan_en,
 
   // FABRIC RESPONSE PORT
   input  logic                   rsp_valid,
@@ -249,7 +249,7 @@
     clock_gate u_gate (
       .clk         (clk),
       .enable      ((ready_push & (ready_write_q == SLOT_BITS'(e))) | !core_rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
 
--- a/rtl/sram_1p_256x32.sv
+++ b/rtl/sram_1p_256x32.sv
@@ -1,20 +1,28 @@
-// Single-port 256x32 SRAM.
+// Single-port 256x32 SRAM with a test-mode read bypass.
 module sram_1p_256x32 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
   input  logic [31:0] write_data,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+  input  logic [31:0] test_read_data
 );
 
+  logic [31:0] macro_read_data;
+
   fakeram7_256x32 u_macro (
     .clk     (clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
     .wd_in   (write_data),
-    .rd_out  (read_data)
+    .rd_out  (macro_read_data)
   );
 
+  // The array is not loaded by scan, so in test mode the read data is taken from test_read_data to
+  // keep its unknown contents out of every capture.
+  assign read_data = test_mode ? test_read_data : macro_read_data;
+
 endmodule
--- a/rtl/sram_2p_128x64.sv
+++ b/rtl/sram_2p_128x64.sv
@@ -1,25 +1,33 @@
-// Two-port 128x64 register file with bit write mask.
+// Two-port 128x64 register file with bit write mask and a test-mode read bypass.
 module sram_2p_128x64 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
-  input  logic [63:0] write_mask
+  input  logic [63:0] write_mask,
+  input  logic [63:0] test_read_data
 );
 
+  logic [63:0] macro_read_data;
+
   fakeregfile_128x64 u_macro (
     .rclk      (clk),
     .wclk      (clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
-    .rdata_out (read_data),
+    .rdata_out (macro_read_data),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  (write_mask)
   );
 
+  // The array is not loaded by scan, so in test mode the read data is taken from test_read_data to
+  // keep its unknown contents out of every capture.
+  assign read_data = test_mode ? test_read_data : macro_read_data;
+
 endmodule
--- a/rtl/waiter_list.sv
+++ b/rtl/waiter_list.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   core_rst_n,
+  input  logic                   test_mode,
 
   // APPEND AT L2
   input  logic                   append_valid,
@@ -125,11 +126,13 @@
 
     sram_1p_256x32 u_bank (
       .clk          (clk),
+      .test_mode    (test_mode),
       .enable       (append_here | read_here),
       .write_enable (append_here),
       .address      (address),
       .write_data   (node_word),
-      .read_data    (read_data[b])
+      .read_data    (read_data[b]),
+      .test_read_data (node_word)
     );
   end
 

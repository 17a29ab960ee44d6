Release 1.1: READ_LIMIT, a programmable cap on the fabric reads outstanding (specification,
Layton-EMB interface, section Fabric request). Applied by make eco_sources to a copy of rtl/.

diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index e0e4b29..b6f2f1e 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -19,6 +19,7 @@ module cfg_regs (
   input  logic            count_drop,
   input  logic            count_protocol_error,
   output logic            enable,
+  output logic [8:0]      read_limit,
   output logic [16*48-1:0] table_base
 );
 
@@ -27,6 +28,7 @@ module cfg_regs (
   logic        take;
   logic        control_hit;
   logic        status_hit;
+  logic        limit_hit;
   logic        base_hit;
   logic        base_high_hit;
   logic [3:0]  base_table;
@@ -35,6 +37,7 @@ module cfg_regs (
   logic        base_write_allowed;
   logic        access_error;
   logic        control_write;
+  logic        limit_write;
   logic        base_write;
   logic [31:0] read_value;
   logic [24:0] base_low [16];            // base bits 31:7
@@ -79,6 +82,7 @@ module cfg_regs (
   // ADDRESS DECODE
   assign control_hit = cfg_address == 12'h000;
   assign status_hit = cfg_address == 12'h004;
+  assign limit_hit = cfg_address == 12'h008;
   assign base_hit = (cfg_address[11:7] == 5'b0001_0) && (cfg_address[1:0] == 2'b00);
   assign base_high_hit = cfg_address[2];
   assign base_table = cfg_address[6:3];
@@ -86,10 +90,11 @@ module cfg_regs (
   assign counter_select = cfg_address[4:2];
 
   assign base_write_allowed = !enable & core_idle;
-  assign access_error = !(control_hit | status_hit | base_hit | counter_hit)
+  assign access_error = !(control_hit | status_hit | limit_hit | base_hit | counter_hit)
                       | (cfg_write & (status_hit | counter_hit))
                       | (cfg_write & base_hit & !base_write_allowed);
   assign control_write = take & cfg_write & control_hit;
+  assign limit_write = take & cfg_write & limit_hit;
   assign base_write = take & cfg_write & base_hit & base_write_allowed;
 
   // READ MUX
@@ -101,6 +106,9 @@ module cfg_regs (
     if (status_hit) begin
       read_value[1:0] = {enable, core_idle};
     end
+    if (limit_hit) begin
+      read_value[8:0] = read_limit;
+    end
     if (base_hit && !base_high_hit) begin
       read_value[31:7] = base_low[base_table];
     end
@@ -131,6 +139,16 @@ module cfg_regs (
     end
   end
 
+  // READ LIMIT
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      read_limit <= '0;
+    end
+    else if (limit_write) begin
+      read_limit <= cfg_write_data[8:0];
+    end
+  end
+
   // TABLE BASES
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
diff --git a/rtl/layton_emb.sv b/rtl/layton_emb.sv
index b18e8eb..1e63543 100644
--- a/rtl/layton_emb.sv
+++ b/rtl/layton_emb.sv
@@ -81,6 +81,7 @@ module layton_emb (
   logic [31:0]                cfg_read_data;
   logic                       cfg_error;
   logic                       enable;
+  logic [8:0]                 read_limit;
   logic [16*ADDRESS_BITS-1:0] table_base;
   logic                       core_idle;
   logic                       count_index;
@@ -133,6 +134,7 @@ module layton_emb (
     .count_drop           (count_drop),
     .count_protocol_error (count_protocol_error),
     .enable               (enable),
+    .read_limit           (read_limit),
     .table_base           (table_base)
   );
 
@@ -321,6 +323,8 @@ module layton_emb (
     .room_one      (request_room_one),
     .room_two      (request_room_two),
     .table_base    (table_base),
+    .read_limit    (read_limit),
+    .free_valid    (free_valid),
     .req_valid     (req_valid),
     .req_ready     (req_ready),
     .req_addr      (req_addr),
diff --git a/rtl/req_issue.sv b/rtl/req_issue.sv
index 3364cdc..2b432e4 100644
--- a/rtl/req_issue.sv
+++ b/rtl/req_issue.sv
@@ -16,6 +16,10 @@ module req_issue
 
   // CONFIGURATION
   input  logic [16*ADDRESS_BITS-1:0] table_base,
+  input  logic [8:0]                 read_limit,
+
+  // ENTRY FREE
+  input  logic                       free_valid,
 
   // FABRIC REQUEST PORT
   output logic                       req_valid,
@@ -47,6 +51,7 @@ module req_issue
   logic [BASE_BITS-1:0]    skid_address_q;
   logic [TAG_BITS-1:0]     skid_tag_q;
   logic                    count_read_q;
+  logic signed [9:0]       outstanding_q;
 
   logic                    pop;
   logic [REQUEST_BITS:0]   count_kept;
@@ -62,6 +67,9 @@ module req_issue
   logic [BASE_BITS-1:0]    sum;
   logic                    transfer;
   logic                    out_load;
+  logic signed [9:0]       outstanding_next;
+  logic signed [9:0]       offered;
+  logic                    limit_room;
 
   // QUEUE ENTRIES
   for (genvar e = 0; e < REQUEST_ENTRIES; e++) begin : g_entry
@@ -140,7 +148,35 @@ module req_issue
   // Bases are 128-byte aligned, so only bits 47:7 are added.
   assign sum = stage_base_q + BASE_BITS'(stage_row_q);
 
+  // READ LIMIT
+  // A read counts from its transfer until its entry is freed. The transfer of the cycle before and
+  // the request on offer count too, so a new offer never takes the number past the limit. The count
+  // is signed because a row for a request still held here frees its entry before the transfer, and
+  // the count is then right again once that request has been taken.
+  always_comb begin
+    outstanding_next = outstanding_q;
+    if (count_read_q) begin
+      outstanding_next = outstanding_next + 10'sd1;
+    end
+    if (free_valid) begin
+      outstanding_next = outstanding_next - 10'sd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      outstanding_q <= '0;
+    end else begin
+      outstanding_q <= outstanding_next;
+    end
+  end
+
+  assign offered = outstanding_q + $signed({9'b0, count_read_q}) + $signed({9'b0, out_valid_q});
+  assign limit_room = (read_limit == '0) | (offered < $signed({1'b0, read_limit}));
+
   // OUTPUT REGISTER AND SKID
+  // The payload registers load whenever the output is free, and only the valid waits for room
+  // under the limit, so a request held back stays in the skid.
   assign req_valid = out_valid_q & core_rst_n;
   assign transfer = req_valid & req_ready;
   assign out_load = !out_valid_q | transfer;
@@ -151,11 +187,16 @@ module req_issue
       skid_valid_q <= 1'b0;
       count_read_q <= 1'b0;
     end else begin
-      if (out_load) begin
+      if (out_load && limit_room) begin
         out_valid_q <= skid_valid_q | stage_move;
         skid_valid_q <= 1'b0;
-      end else if (stage_move) begin
-        skid_valid_q <= 1'b1;
+      end else begin
+        if (out_load) begin
+          out_valid_q <= 1'b0;
+        end
+        if (stage_move) begin
+          skid_valid_q <= 1'b1;
+        end
       end
       count_read_q <= transfer;
     end

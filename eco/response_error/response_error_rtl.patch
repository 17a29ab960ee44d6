Release 1.2.1: STATUS.response_error, a sticky bit for a response row counted in DROPPED or
PROTOCOL_ERRORS (specification, Layton-EMB interface, section Registers). Applied by make to a copy
of rtl/ after the patches of release 1.1.

--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -44,6 +44,7 @@
   logic [15:0] base_high [16];           // base bits 47:32
   logic [31:0] counter [8];
   logic [7:0]  count_pulse;
+  logic        response_error;            // sticky until the core reset
 
   // REQUEST SYNCHRONIZER
   sync_2ff u_request_sync (
@@ -104,7 +105,7 @@
       read_value[0] = enable;
     end
     if (status_hit) begin
-      read_value[1:0] = {enable, core_idle};
+      read_value[2:0] = {response_error, enable, core_idle};
     end
     if (limit_hit) begin
       read_value[8:0] = read_limit;
@@ -190,4 +191,14 @@
     end
   end
 
+  // RESPONSE ERROR
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      response_error <= 1'b0;
+    end
+    else if (count_drop | count_protocol_error) begin
+      response_error <= 1'b1;
+    end
+  end
+
 endmodule

--- a/rtl/spine_register_file.sv
+++ b/rtl/spine_register_file.sv
@@ -23,6 +23,7 @@
 
   localparam int NC = 4 * CLUSTERS;
   localparam logic [31:0] ID_VALUE = 32'h4243_0000 + CLUSTERS;
+  localparam logic [7:0] LATENCY_VALUE = 8'd28;
 
   logic        request_sync;
   logic        access;
@@ -39,6 +40,7 @@
   logic        is_status;
   logic        is_dropped;
   logic        is_framing;
+  logic        is_latency;
   logic        is_delay;
   logic        is_weight;
   logic [1:0]  kind;
@@ -86,6 +88,7 @@
   assign is_status = request_addr == 16'h0003;
   assign is_dropped = request_addr == 16'h0004;
   assign is_framing = request_addr == 16'h0005;
+  assign is_latency = request_addr == 16'h0006;
   assign is_delay = request_addr[15:4] == 12'h010 && cluster_valid;
   assign is_weight = request_addr[15:12] == 4'h1 && cluster_valid;
 
@@ -123,6 +126,9 @@
     if (is_framing) begin
       read_value[15:0] = framing;
     end
+    if (is_latency) begin
+      read_value[7:0] = LATENCY_VALUE;
+    end
     for (int c = 0; c < NC; c++) begin
       if (is_delay && cluster == 4'(c)) begin
         read_value[9:0] = delay[c];

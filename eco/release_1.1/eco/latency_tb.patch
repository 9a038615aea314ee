--- a/tests/latency/latency_tb.sv
+++ b/tests/latency/latency_tb.sv
@@ -130,6 +130,18 @@
     reg_write <= 0;
   endtask
 
+  // sampled at the falling edge, where reg_ack and reg_rdata have settled
+  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
+    @(negedge reg_clk);
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = address;
+    do @(negedge reg_clk); while (reg_ack !== 1'b1);
+    data = reg_rdata;
+    @(negedge reg_clk);
+    reg_req = 0;
+  endtask
+
   task automatic set_delays(input int delay);
     for (int cluster = 0; cluster < CLUSTERS; cluster++)
       register_write(16'h0100 + 16'(cluster), 32'(delay));
@@ -166,6 +178,8 @@
   initial begin
     automatic int sent = 0;
     automatic bit writes_done = 0;
+    automatic int register_reads = 0;
+    automatic int register_misses = 0;
 
     // both resets
     #1.2;
@@ -217,6 +231,20 @@
     sent += SAMPLES_PER_DELAY;
     repeat (60) @(negedge clk);
 
+    // LATENCY register, before and after a write to it
+    for (int read = 0; read < 2; read++) begin
+      logic [31:0] value;
+      if (read == 1)
+        register_write(16'h0006, 32'hffff_ffff);
+      register_read(16'h0006, value);
+      register_reads++;
+      $display("LATENCY register %0d", value[7:0]);
+      if (value[31:8] !== 24'd0 || value[7:0] !== 8'(latency_max) || latency_min != latency_max)
+        register_misses++;
+      if (value[31:8] !== 24'd0)
+        $display("LATENCY register bits 31:8 read %h", value[31:8]);
+    end
+
     // results
     $display("LATENCY samples %0d words %0d outstanding %0d", sent, words, accepted.size());
     foreach (words_at_delay[delay])
@@ -226,7 +254,8 @@
       $display("LATENCY min %0d max %0d", latency_min, latency_max);
     if (words > 0 && latency_min == latency_max)
       $display("FIGURE latency_cycles %0d", latency_min);
-    if (words == sent && accepted.size() == 0 && unknown_valid == 0 && words > 0 && latency_min == latency_max)
+    if (words == sent && accepted.size() == 0 && unknown_valid == 0 && words > 0 && latency_min == latency_max &&
+        register_reads > 0 && register_misses == 0)
       $display("LATENCY PASS");
     else
       $error("LATENCY FAIL");

diff -ru a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -50,6 +50,7 @@
   logic                       framing_error;
   logic                       primed;
   logic                       underrun;
+  logic                       word_limited;
   logic [CLUSTERS-1:0]        table_enable;
   logic [CLUSTERS-1:0]        table_write;
   logic [7:0]                 table_address;
@@ -119,6 +120,7 @@
     .sample_dropped (sample_dropped),
     .framing_error  (framing_error),
     .underrun       (underrun),
+    .saturated      (word_limited),
     .primed         (primed),
     .ring_count     (ring_count),
     .interval       (interval),
@@ -290,7 +292,8 @@
     .psum_valid  (psum_valid),
     .psum_data   (psum_data),
     .word_valid  (word_valid),
-    .word        (word)
+    .word        (word),
+    .word_limited (word_limited)
   );
 
   spine_probe_output u_probe_output (
diff -ru a/rtl/spine_probe_combine.sv b/rtl/spine_probe_combine.sv
--- a/rtl/spine_probe_combine.sv
+++ b/rtl/spine_probe_combine.sv
@@ -5,7 +5,8 @@
   input  logic [3:0]       psum_valid,
   input  logic [3:0][47:0] psum_data,
   output logic             word_valid,
-  output logic [511:0]     word
+  output logic [511:0]     word,
+  output logic             word_limited
 );
 
   logic                   partial_valid;
@@ -15,6 +16,11 @@
   logic [20:0]            sum_q;
   logic [15:0]            probe_i;
   logic [15:0]            probe_q;
+  logic                   limit_i;
+  logic                   limit_q;
+  logic                   limit_seen;
+  logic                   last_probe;
+  logic                   last_limited;
   logic [3:0]             probe_index;
   logic [15:0]            slot_enable;
   logic [15:0][31:0]      assembly;
@@ -51,6 +57,9 @@
   end
 
   // saturate
+  assign limit_i = !(sum_i[20:15] == 6'b000000 || sum_i[20:15] == 6'b111111);
+  assign limit_q = !(sum_q[20:15] == 6'b000000 || sum_q[20:15] == 6'b111111);
+
   always_comb begin
     if (sum_i[20:15] == 6'b000000 || sum_i[20:15] == 6'b111111) begin
       probe_i = sum_i[15:0];
@@ -97,6 +106,21 @@
     assign assembly[k] = slot_value;
   end
 
+  // limited probes of the word in assembly
+  assign last_probe = sum_valid && probe_index == 4'd15;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      limit_seen <= 1'b0;
+      last_limited <= 1'b0;
+      word_limited <= 1'b0;
+    end else begin
+      limit_seen <= !last_probe && (limit_seen || (sum_valid && (limit_i || limit_q)));
+      last_limited <= last_probe && (limit_seen || (sum_valid && (limit_i || limit_q)));
+      word_limited <= last_limited;
+    end
+  end
+
   // word register
   clock_gate u_word_gate (
     .clk         (clk),
diff -ru a/rtl/spine_register_file.sv b/rtl/spine_register_file.sv
--- a/rtl/spine_register_file.sv
+++ b/rtl/spine_register_file.sv
@@ -13,6 +13,7 @@
   input  logic        sample_dropped,
   input  logic        framing_error,
   input  logic        underrun,
+  input  logic        saturated,
   input  logic        primed,
   input  logic [8:0]  ring_count,
   output logic [3:0]  interval,
@@ -49,6 +50,7 @@
   logic [3:0]  weight_set;
   logic [9:0]  delay [NC];
   logic        underrun_flag;
+  logic        saturated_flag;
   logic [15:0] dropped;
   logic [15:0] framing;
 
@@ -118,6 +120,7 @@
       read_value[0] = underrun_flag;
       read_value[1] = primed;
       read_value[2] = ring_count[8];
+      read_value[3] = saturated_flag;
       read_value[24:16] = ring_count;
     end
     if (is_dropped) begin
@@ -199,6 +202,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated_flag <= 1'b0;
+    end else if (saturated) begin
+      saturated_flag <= 1'b1;
+    end else if (write && is_status && request_wdata[3]) begin
+      saturated_flag <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dropped <= '0;

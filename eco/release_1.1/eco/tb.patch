--- a/tb/engine_tb_pkg.sv
+++ b/tb/engine_tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0003;
   localparam logic [15:0] ADDR_DROPPED = 16'h0004;
   localparam logic [15:0] ADDR_FRAMING = 16'h0005;
+  localparam logic [15:0] ADDR_LATENCY = 16'h0006;
   localparam logic [15:0] ADDR_DELAY = 16'h0100;
   localparam logic [15:0] ADDR_WEIGHT = 16'h1000;
   localparam logic [31:0] ID_BASE = 32'h4243_0000;
--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -120,6 +120,7 @@
   longint reset_release_at = NEVER;
   bit first_cycle_check = 0;
   int first_cycle_misses = 0;
+  real core_leave_ns = 0;
 
   typedef struct {
     longint accepted_at;
@@ -257,6 +258,16 @@
   longint saturated_low = 0;
   longint choice_words = 0;
 
+  // LATENCY reads made before the run has measured a word wait here
+  typedef struct {
+    logic [31:0] value;
+    string label;
+  } latency_read_t;
+
+  int measured_latency = -1;
+  latency_read_t latency_reads[$];
+  int latency_checks = 0;
+
   // register port state
   bit reg_armed = 0;
   bit reg_busy = 0;
@@ -267,6 +278,7 @@
   bit reg_ack_in_core_reset = 0;
   bit reg_ack_rose_in_core_reset = 0;
   real reg_visible_ns = 0;
+  longint reg_visible_edge = 0;
   int reg_latency_min = 1 << 30;
   int reg_latency_max = 0;
   int reg_transfers = 0;
@@ -550,6 +562,25 @@
     return text;
   endfunction
 
+  function automatic void compare_latency_read(latency_read_t read);
+    latency_checks++;
+    if (read.value[7:0] !== 8'(measured_latency))
+      fail($sformatf("LATENCY read %s gives %0d, the run measures %0d edges",
+                     read.label, read.value[7:0], measured_latency));
+  endfunction
+
+  function automatic void note_latency_read(logic [31:0] value, string label);
+    latency_read_t read;
+    read.value = value;
+    read.label = label;
+    if (value[31:8] !== 24'd0)
+      fail($sformatf("LATENCY read %s gives 0x%08h, bits 31:8 must be zero", label, value));
+    if (measured_latency >= 0)
+      compare_latency_read(read);
+    else
+      latency_reads.push_back(read);
+  endfunction
+
   // one probe word against the reference
   function automatic void process_word(longint m, logic [511:0] word);
     accepted_t record = outstanding.pop_front();
@@ -563,6 +594,9 @@
     logic [511:0] fallback = 0;
     bit fallback_set = 0;
 
+    measured_latency = latency;
+    while (latency_reads.size() > 0)
+      compare_latency_read(latency_reads.pop_front());
     if (latency < min_latency)
       min_latency = latency;
     if (latency > max_latency)
@@ -877,6 +911,11 @@
   always @(posedge reg_ack)
     reg_ack_rose_in_core_reset = !(rst_n && edge_count >= first_active_edge - 1);
 
+  // time of the edge at which the core leaves reset
+  always @(posedge clk)
+    if (edge_count + 1 == first_active_edge - 1)
+      core_leave_ns = $realtime;
+
   // core-domain helpers
 
   task automatic wait_edges(int count);
@@ -1193,6 +1232,7 @@
       reg_req = 1;
       reg_busy = 1;
       visible_edge = reg_edge_count + 1;
+      reg_visible_edge = visible_edge;
       reg_visible_ns = $realtime + 5.0;
       if (request.write)
         note_write_request(request.address, request.data, id);
@@ -1320,6 +1360,32 @@
       reg_expect(ADDR_DELAY + 16'(c), 32'(reg_delay[c]));
   endtask
 
+  task automatic read_latency(string label);
+    logic [31:0] data;
+    bit acked;
+    reg_transfer(0, ADDR_LATENCY, 0, data, acked);
+    if (acked)
+      note_latency_read(data, label);
+    else
+      fail($sformatf("LATENCY read %s was not acknowledged", label));
+  endtask
+
+  // The request is raised at the falling reg_clk edge before the first rising edge after the core
+  // leaves reset (its fourth clk edge after rst_n rises), so it may still rise inside the reset.
+  task automatic read_latency_after_core_reset(int hold);
+    real high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+    real leave_ns;
+    core_reset_now(hold);
+    leave_ns = $realtime + (hold + 4) * period_ns - high_ns;
+    @(negedge reg_clk);
+    while ($realtime + 15.0 <= leave_ns)
+      @(negedge reg_clk);
+    read_latency($sformatf("in the first reg_clk cycle after a core reset of %0d edges", hold));
+    if (reg_visible_ns <= core_leave_ns || reg_visible_ns > core_leave_ns + 10.0)
+      fail($sformatf("stimulus: the LATENCY request became visible at %0.3f ns, the core left reset at %0.3f ns",
+                     reg_visible_ns, core_leave_ns));
+  endtask
+
   task automatic wait_primed();
     logic [31:0] data;
     int tries = 0;
@@ -1432,6 +1498,7 @@
     logic [23:0] samples[4096];
     int beat_total;
     int sample_total;
+    longint words_before;
     $readmemh("tests/cases/workload_sizes.hex", sizes);
     $readmemh("tests/cases/workload_writes.hex", writes);
     $readmemh("tests/cases/workload_beats.hex", beats);
@@ -1441,6 +1508,7 @@
     sample_total = int'(sizes[2]);
     warmup = int'(sizes[3]);
     start_up();
+    read_latency("after reset");
     if (clusters != 3)
       fail("the workload files are written for CLUSTERS = 3");
 
@@ -1475,6 +1543,15 @@
     last_word_edge = -1;
     words_seen = 0;
     start_samples();
+
+    // a read in mid-traffic, with words leaving during the transfer
+    while (words_seen < 4)
+      @(core_tick);
+    words_before = words_seen;
+    read_latency("in mid-traffic");
+    if (words_seen == words_before)
+      fail("no word left the engine while LATENCY was read in mid-traffic");
+
     while (file_words < sample_total && edge_count < first_active_edge + 40 * sample_total + 40000)
       @(core_tick);
     wait_quiet();
@@ -1747,8 +1824,10 @@
 
   task automatic run_arith();
     logic [15:0] undefined[9];
+    logic [31:0] data;
+    bit acked;
     start_up();
-    undefined = '{16'h0006, 16'h00ff, 16'h0100 + 16'(nc), 16'h010f, 16'h0200, 16'h0fff, 16'h2000, 16'h8000, 16'hffff};
+    undefined = '{16'h0007, 16'h00ff, 16'h0100 + 16'(nc), 16'h010f, 16'h0200, 16'h0fff, 16'h2000, 16'h8000, 16'hffff};
 
     // register map
     reg_expect(ADDR_STATUS, 0);
@@ -1758,6 +1837,12 @@
     reg_expect(ADDR_INTERVAL, 3);
     reg_write_data(ADDR_WEIGHT_SET, 32'hffff_fff5);
     reg_expect(ADDR_WEIGHT_SET, 5);
+    reg_transfer(1, ADDR_LATENCY, 32'hffff_ffff, data, acked);
+    if (!acked)
+      fail("the write to LATENCY was not acknowledged");
+    read_latency("after a write of all ones to it");
+    reg_expect(ADDR_INTERVAL, 3);
+    reg_expect(ADDR_WEIGHT_SET, 5);
     reg_write_data(ADDR_WEIGHT_SET, 0);
     reg_write_data(ADDR_DELAY + 16'(nc - 1), 32'hffff_ffff);
     reg_expect(ADDR_DELAY + 16'(nc - 1), 32'h3ff);
@@ -1855,6 +1940,16 @@
     if (reg_ack_in_core_reset)
       fail("the read made during the core reset was acknowledged before the core left reset");
     wait_core_active();
+
+    // a LATENCY read made early in a reset that outlasts a whole transfer
+    core_reset_now(100);
+    wait_edges(2);
+    read_latency("during a core reset");
+    if (reg_visible_ns >= core_leave_ns)
+      fail("stimulus: the LATENCY request became visible after the core left reset");
+    if (reg_ack_in_core_reset)
+      fail("the LATENCY read made during the core reset was acknowledged before the core left reset");
+    wait_core_active();
     reg_write_data(ADDR_INTERVAL, 2);
     prime_with_points(3, 0);
     wait_accepted(accepted_count + 4);
@@ -1918,6 +2013,12 @@
                        data, 1 + i % 6, reg_interval));
     end
 
+    // LATENCY requested at the first reg_clk edge after a core reset, at four phases of reg_clk
+    for (int i = 0; i < 4; i++) begin
+      read_latency_after_core_reset(40 + 3 * i);
+      wait_core_active();
+    end
+
     // a write made during the core reset is performed after it
     core_reset_now(30);
     wait_edges(2);
@@ -2013,6 +2114,21 @@
       if (i % 2 == 1)
         reg_read_data(ADDR_DELAY + 16'(c), data);
     end
+
+    // LATENCY requested at the fifth reg_clk edge after reg_rst_n rises, with samples flowing
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    repeat (4)
+      @(negedge reg_clk);
+    reg_rst_n = 1;
+    reg_first_active_edge = reg_edge_count + 5;
+    repeat (3)
+      @(negedge reg_clk);
+    read_latency("in the first reg_clk cycle after a register-port reset");
+    if (reg_visible_edge != reg_first_active_edge)
+      fail($sformatf("stimulus: the LATENCY request became visible at reg_clk edge %0d, the first that may take it is %0d",
+                     reg_visible_edge, reg_first_active_edge));
+
     wait_quiet();
     $display("note: transfers took %0d to %0d reg_clk cycles", reg_latency_min, reg_latency_max);
     check_configuration();
@@ -2055,6 +2171,10 @@
     wait_edges(LATENCY + 4);
     if (outstanding.size() != 0)
       fail("words still outstanding at the end");
+    if (latency_reads.size() != 0)
+      fail($sformatf("LATENCY was read %s, but the run measured no word", latency_reads[0].label));
+    if (latency_checks > 0)
+      $display("note: %0d LATENCY reads, the run measures %0d edges", latency_checks, measured_latency);
     $display("run %s: %0d edges, %0d samples, %0d words, %0d with a free outcome, %0d register transfers",
              test_name, edge_count, accepted_total, words_seen, choice_words, reg_transfers);
     $display("FIGURE cycles %0d", edge_count);

diff --git a/tb/engine_tb.sv b/tb/engine_tb.sv
index 4d8b9f2..748c644 100644
--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -382,7 +382,9 @@ module engine_tb;
         total_im += round_shift(part_im, 5);
       end
       word[32*k +: 32] = pack_pair(sat16(round_shift(total_re, 6)), sat16(round_shift(total_im, 6)));
+      note_probe_limit(round_shift(total_re, 6), round_shift(total_im, 6));
     end
+    note_reference_word(word);
     return word;
   endfunction
 
@@ -1429,8 +1431,14 @@ module engine_tb;
     return value;
   endfunction
 
+  // SATURATED is judged after the read, at the edges where the core may have taken it
   task automatic check_status();
-    reg_expect(ADDR_STATUS, expected_status());
+    logic [31:0] expected = expected_status();
+    logic [31:0] data;
+    reg_read_data(ADDR_STATUS, data);
+    expected[3] = saturated_expected(data[3]);
+    if (data !== expected)
+      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", ADDR_STATUS, data, expected));
   endtask
 
   task automatic check_counters();
@@ -2541,6 +2549,8 @@ module engine_tb;
 
   task automatic run_named(string name);
     case (name)
+      "saturated_onset", "saturated_clean", "saturated_clear", "saturated_same_cycle", "saturated_resets",
+          "saturated_first_access", "saturated_test_mode": run_saturated(name);
       "workload": run_workload();
       "delays": run_delays();
       "stream": run_stream();
@@ -2597,4 +2607,6 @@ module engine_tb;
     $finish;
   end
 
+`include "engine_tb_saturated.svh"
+
 endmodule
diff --git a/tb/engine_tb_saturated.svh b/tb/engine_tb_saturated.svh
new file mode 100644
index 0000000..6786b9d
--- /dev/null
+++ b/tb/engine_tb_saturated.svh
@@ -0,0 +1,738 @@
+  // STATUS.SATURATED in the reference
+
+  localparam int FLAG_EDGES = 16384;
+  localparam bit [1:0] FLAG_LOW = 2'b01;
+  localparam bit [1:0] FLAG_HIGH = 2'b10;
+  localparam bit [1:0] FLAG_EITHER = 2'b11;
+  localparam int SET_LIMITING = 0;
+  localparam int SET_UNLIMITED = 10;
+  localparam int REG_PERIOD_PS = 10000;
+
+  // a clk edge this far or less before the reg_clk edge that starts a transfer may count as the
+  // first after it
+  localparam int SYNCHRONIZER_WINDOW_PS = 300;
+
+  typedef struct {
+    logic [511:0] word;
+    bit limited;
+  } limit_candidate_t;
+
+  limit_candidate_t limit_candidates[$];
+  bit candidate_limited = 0;
+
+  // values that the flag may hold after each core edge, and what happened at that edge
+  bit [1:0] flag_values[FLAG_EDGES];
+  bit edge_limited[FLAG_EDGES];
+  bit edge_reset[FLAG_EDGES];
+  bit edge_free[FLAG_EDGES];
+  longint flag_last_edge = -1;
+  longint clear_open_until = -1;
+  bit reset_low_before = 0;
+  int reset_low_edges = 0;
+  int reset_high_edges = 0;
+
+  // first and last core edge at which the core may take the transfer in progress or just finished
+  longint transfer_core_edge = 0;
+  longint transfer_last_edge = 0;
+  bit transfer_exact = 0;
+
+  longint clk_rise_ps = 0;
+  longint clk_rise_edge = 0;
+  longint clk_period_ps = 0;
+  longint large_words = 0;
+
+  // $realtime goes through a variable, because the two-state simulator rounds it to whole units
+  // inside this cast
+  function automatic longint now_ps();
+    real now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  // called by reference_word for every probe and for every candidate word
+  function automatic void note_probe_limit(longint re, longint im);
+    if (re != sat16(re) || im != sat16(im))
+      candidate_limited = 1;
+  endfunction
+
+  function automatic void note_reference_word(logic [511:0] word);
+    limit_candidate_t candidate;
+    candidate.word = word;
+    candidate.limited = candidate_limited;
+    limit_candidates.push_back(candidate);
+    candidate_limited = 0;
+  endfunction
+
+  function automatic bit [1:0] flag_step(bit [1:0] earlier, longint e, bit clear, bit sure);
+    int i = int'(e % FLAG_EDGES);
+    bit [1:0] later = earlier;
+    if (edge_reset[i])
+      return FLAG_LOW;
+    if (edge_limited[i])
+      return FLAG_HIGH;
+    if (clear)
+      later = sure ? FLAG_LOW : earlier | FLAG_LOW;
+    if (edge_free[i])
+      later = FLAG_EITHER;
+    return later;
+  endfunction
+
+  function automatic bit [1:0] flag_after(longint e);
+    if (e < 0 || e > flag_last_edge || e <= flag_last_edge - FLAG_EDGES)
+      return FLAG_EITHER;
+    return flag_values[e % FLAG_EDGES];
+  endfunction
+
+  // A write of 1 to bit 3 is performed at one edge from low to high, which is known only at its
+  // reg_ack, so the flag is computed again from low on for every edge that it may have taken.
+  function automatic void apply_clear(longint low, longint high, bit sure);
+    longint last = flag_last_edge;
+    bit [1:0] merged[];
+    if (low > last || last - low >= FLAG_EDGES - 1) begin
+      fail($sformatf("stimulus: a STATUS write at edges %0d to %0d is outside the flag's history", low, high));
+      return;
+    end
+    merged = new[last - low + 1];
+    for (longint c = low; c <= high && c <= last + 1; c++) begin
+      bit [1:0] value = flag_after(low - 1);
+      for (longint e = low; e <= last; e++) begin
+        value = flag_step(value, e, e == c, sure);
+        merged[e - low] |= value;
+      end
+    end
+    for (longint e = low; e <= last; e++)
+      flag_values[e % FLAG_EDGES] = merged[e - low];
+    if (high > last)
+      clear_open_until = high;
+  endfunction
+
+  // values that a read registered at one edge from low to high may return
+  function automatic bit [1:0] flag_seen(longint low, longint high);
+    bit [1:0] values = 0;
+    for (longint e = low; e <= high; e++)
+      values |= flag_after(e - 1);
+    return values;
+  endfunction
+
+  // bit 3 that check_status expects of the read just made
+  function automatic logic saturated_expected(logic seen);
+    bit [1:0] values = flag_seen(transfer_core_edge, transfer_last_edge);
+    if (values == FLAG_EITHER)
+      return seen;
+    return values == FLAG_HIGH;
+  endfunction
+
+  // edge m of the flag
+  always @(core_tick) begin
+    longint m;
+    int i;
+    bit limited;
+    bit unlimited;
+    m = edge_count;
+    i = int'(m % FLAG_EDGES);
+    edge_reset[i] = 0;
+    edge_limited[i] = 0;
+    edge_free[i] = 0;
+
+    // The synchronizer asserts the core reset two edges after rst_n falls and releases it at the
+    // fourth edge after rst_n rises, so the first two edges are left free.
+    if (reset_low_before) begin
+      reset_low_edges++;
+      reset_high_edges = 0;
+      if (test_mode || reset_low_edges > 2)
+        edge_reset[i] = 1;
+      else
+        edge_free[i] = 1;
+    end else if (reset_low_edges > 0 && !test_mode && reset_high_edges < 4) begin
+      reset_high_edges++;
+      edge_reset[i] = 1;
+    end else
+      reset_low_edges = 0;
+
+    // the word whose probe_valid rose at edge m; in test mode any word may be limited
+    if (armed && probe_valid === 1'b1) begin
+      limited = 0;
+      unlimited = 0;
+      foreach (limit_candidates[j])
+        if (limit_candidates[j].word === probe_data) begin
+          if (limit_candidates[j].limited)
+            limited = 1;
+          else
+            unlimited = 1;
+        end
+      if (words_unjudged || limited == unlimited)
+        edge_free[i] = 1;
+      else
+        edge_limited[i] = limited;
+      for (int k = 0; k < probes; k++)
+        if (probe_re(probe_data, k) >= 16384 || probe_re(probe_data, k) < -16384 ||
+            probe_im(probe_data, k) >= 16384 || probe_im(probe_data, k) < -16384) begin
+          large_words++;
+          break;
+        end
+    end
+    limit_candidates.delete();
+
+    flag_values[i] = flag_step(flag_after(m - 1), m, m <= clear_open_until, 0);
+    flag_last_edge = m;
+    reset_low_before = !rst_n;
+  end
+
+  always @(posedge clk) begin
+    if (clk_rise_edge > 0)
+      clk_period_ps = now_ps() - clk_rise_ps;
+    clk_rise_ps = now_ps();
+    clk_rise_edge = edge_count + 1;
+  end
+
+  // The core takes a transfer at the third clk edge after the reg_clk edge that starts it, or at
+  // the second when a clk edge in the synchronizer's window counts as the first. With the core in
+  // reset or leaving it, any edge up to reg_ack counts.
+  always @(posedge reg_clk) begin
+    #0.001;
+    if (reg_busy && reg_edge_count == reg_start_edge) begin
+      transfer_last_edge = edge_count + 3;
+      transfer_core_edge = transfer_last_edge;
+      if (longint'(reg_rise_ns * 1000.0) - clk_rise_ps <= SYNCHRONIZER_WINDOW_PS)
+        transfer_core_edge--;
+      transfer_exact = reg_rst_n && rst_n && edge_count + 1 >= first_active_edge;
+    end
+  end
+
+  // the core has taken the transfer at least two reg_clk edges before reg_ack
+  always @(negedge reg_clk) begin
+    #0.002;
+    if (reg_busy && reg_ack === 1'b1) begin
+      if (!transfer_exact)
+        transfer_last_edge = flag_last_edge;
+      if (reg_write && reg_addr == ADDR_STATUS && reg_wdata[3])
+        apply_clear(transfer_core_edge, transfer_last_edge, 1);
+    end
+  end
+
+  // whether a write abandoned by the register-port reset was performed is free
+  always @(negedge reg_rst_n)
+    if (reg_armed && reg_busy && reg_write && reg_addr == ADDR_STATUS && reg_wdata[3])
+      apply_clear(transfer_core_edge, edge_count + 4 * FRAME, 0);
+
+  // stimulus
+
+  function automatic longint clk_edge_ps(longint n);
+    return clk_rise_ps + (n - clk_rise_edge) * clk_period_ps;
+  endfunction
+
+  // the first reg_clk rising edge at or after t
+  function automatic longint reg_edge_ps(longint t);
+    longint last = longint'(reg_rise_ns * 1000.0);
+    if (t <= last)
+      return last;
+    return last + (t - last + REG_PERIOD_PS - 1) / REG_PERIOD_PS * REG_PERIOD_PS;
+  endfunction
+
+  function automatic longint reg_edge_index(longint t);
+    return reg_edge_count + (t - longint'(reg_rise_ns * 1000.0)) / REG_PERIOD_PS;
+  endfunction
+
+  function automatic logic [23:0] small_sample();
+    return pack_sample(int'($urandom_range(1200)) - 600, int'($urandom_range(1200)) - 600);
+  endfunction
+
+  function automatic logic [23:0] limiting_sample();
+    return pack_sample(2047, 2047);
+  endfunction
+
+  // Probes 3 and 15 of the limiting set take the largest weight, so that a full-scale sample
+  // limits them and a sample within 600 does not. Every other weight keeps |I| + |Q| at 300 or
+  // less. With the flat coefficient a faded part stays within 16,384, so such a probe stays
+  // within 12 * 16,384 * 300 / 2^11 + 2 = 28,802 for any sample.
+  function automatic void flag_weight(int set, int k, int c, output longint re, output longint im);
+    if (set == SET_LIMITING && (k == 3 || k == 15)) begin
+      re = 511;
+      im = 0;
+    end else if (set == SET_LIMITING) begin
+      re = ((7 * k + 3 * c) % 21 - 10) * 10;
+      im = ((5 * k + 11 * c) % 21 - 10) * 10;
+    end else begin
+      re = (k % 4 < 2 ? 1 : -1) * (120 + 2 * c);
+      im = (k % 2 == 1 ? 1 : -1) * (100 + 3 * c);
+    end
+  endfunction
+
+  task automatic load_flag_weights(int set);
+    for (int k = 0; k < probes; k++)
+      for (int c = 0; c < nc; c++) begin
+        longint re;
+        longint im;
+        flag_weight(set, k, c, re, im);
+        if (!weight_known[(set * PROBES + k) * MAX_CLUSTERS + c] || weight_re[set][k][c] != re ||
+            weight_im[set][k][c] != im) begin
+          burst_addresses.push_back(weight_address(set, k, c));
+          burst_values.push_back(pack_weight(re, im));
+        end
+      end
+    if (burst_addresses.size() > 0)
+      reg_write_burst();
+  endtask
+
+  // both resets at the start of a run, or a clean core after an earlier run
+  task automatic saturated_begin();
+    if (!armed) begin
+      start_up();
+      return;
+    end
+    stop_samples();
+    hold_valid_until = -1;
+    sample_queue.delete();
+    sample_queue_only = 0;
+    sample_fixed_mode = 0;
+    sample_period = FRAME;
+    check_file = 0;
+    first_cycle_check = 0;
+    reset_trigger_beats = -1;
+    wait_quiet();
+
+    // the second reset drops whatever the first left of the stream
+    core_reset_now(8);
+    wait_core_active();
+    wait_beats_sent();
+    core_reset_now(8);
+    wait_core_active();
+  endtask
+
+  // a flat coefficient of (32767, 0) in every cluster, so that a word depends on its sample alone
+  task automatic saturated_prepare(int set, int interval, int points);
+    reg_write_data(ADDR_INTERVAL, 32'(interval));
+    load_flag_weights(set);
+    reg_write_data(ADDR_WEIGHT_SET, 32'(set));
+    push_flush();
+    for (int i = 0; i < points; i++)
+      push_point(flat_point(32767, 0), 2 * clusters - 1, 0);
+    wait_primed();
+  endtask
+
+  task automatic small_samples();
+    sample_fixed.delete();
+    for (int i = 0; i < 16; i++)
+      sample_fixed.push_back(small_sample());
+    sample_fixed_next = 0;
+    sample_fixed_mode = 1;
+  endtask
+
+  // a request raised at the next falling edge is seen at an edge where the port is idle
+  task automatic wait_port_idle();
+    while (reg_busy || reg_requests.size() > 0 || reg_edge_count + 1 < reg_idle_from)
+      @(negedge reg_clk);
+  endtask
+
+  // the sample offer whose limited word leaves offset edges before the core takes a STATUS
+  // transfer seen at reg_clk edge visible_ps, with the stream at full rate and no clk edge in the
+  // synchronizer's window
+  function automatic bit plan_transfer(int offset, output longint offer, output longint visible_ps);
+    for (int j = 0; j < 400; j++) begin
+      longint candidate = next_offer_edge + FRAME * j;
+      longint taken = candidate + LATENCY + offset;
+      longint edge_ps = reg_edge_ps(clk_edge_ps(taken - 3) + SYNCHRONIZER_WINDOW_PS + 1);
+      if (candidate - 2 >= edge_count && edge_ps < clk_edge_ps(taken - 2) &&
+          edge_ps - 15000 > now_ps() + 1000 && reg_edge_index(edge_ps) >= reg_idle_from) begin
+        offer = candidate;
+        visible_ps = edge_ps;
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  task automatic status_transfer_at(longint visible_ps, bit write, logic [31:0] value, output logic [31:0] data);
+    bit acked;
+
+    // the requester raises reg_req at the falling edge after this one
+    while (now_ps() < visible_ps - 15000)
+      @(negedge reg_clk);
+    #1;
+    reg_transfer(write, ADDR_STATUS, value, data, acked);
+    if (!acked || longint'(reg_visible_ns * 1000.0) != visible_ps)
+      fail($sformatf("stimulus: the STATUS transfer planned for %0d ps was seen at %0.3f ns", visible_ps, reg_visible_ns));
+  endtask
+
+  task automatic transfer_near_limited_word(int offset, bit write, logic [31:0] value, output logic [31:0] data);
+    longint offer;
+    longint visible_ps;
+    longint word_edge;
+    wait_port_idle();
+    if (!plan_transfer(offset, offer, visible_ps)) begin
+      fail("stimulus: no reg_clk edge fits a limited word within 400 frames");
+      return;
+    end
+    while (edge_count < offer - 2)
+      @(core_tick);
+    sample_queue.push_back(limiting_sample());
+    status_transfer_at(visible_ps, write, value, data);
+    word_edge = offer + LATENCY;
+    if (transfer_core_edge != word_edge + offset || transfer_last_edge != transfer_core_edge ||
+        !edge_limited[word_edge % FLAG_EDGES])
+      fail($sformatf("stimulus: the transfer was taken at edge %0d, the limited word was planned for edge %0d",
+                     transfer_core_edge, word_edge));
+  endtask
+
+  // The core goes on until the third edge after rst_n falls, so a limited word that the output
+  // register takes at the first edge sets the flag without probe_valid, and a read taken at the
+  // second edge returns it.
+  task automatic limited_word_in_reset();
+    logic [31:0] data;
+    longint offer;
+    longint visible_ps;
+    longint word_edge;
+    wait_port_idle();
+    if (!plan_transfer(1, offer, visible_ps)) begin
+      fail("stimulus: no reg_clk edge fits a limited word within 400 frames");
+      return;
+    end
+    word_edge = offer + LATENCY;
+    while (edge_count < offer - 2)
+      @(core_tick);
+    sample_queue.push_back(limiting_sample());
+    fork
+      status_transfer_at(visible_ps, 0, 0, data);
+      begin
+        while (edge_count < word_edge - 2)
+          @(core_tick);
+        core_reset_now(8);
+      end
+    join
+    if (transfer_core_edge != word_edge + 1 || transfer_last_edge != transfer_core_edge)
+      fail($sformatf("stimulus: the read was taken at edge %0d, the limited word was planned for edge %0d",
+                     transfer_core_edge, word_edge));
+    else if (data[3] !== 1'b1)
+      fail($sformatf("STATUS reads 0x%08h at the second edge after rst_n fell (edge %0d), SATURATED must be 1 because the output register took a limited word at the first",
+                     data, transfer_core_edge));
+    wait_core_active();
+  endtask
+
+  // checks of a read taken at one known edge
+
+  function automatic void judge_saturated(string label, bit intended, logic [31:0] data);
+    bit [1:0] values = flag_seen(transfer_core_edge, transfer_last_edge);
+    if (!transfer_exact)
+      fail($sformatf("stimulus: the STATUS read %s started while the core or the port was in reset", label));
+    else if (values != (intended ? FLAG_HIGH : FLAG_LOW))
+      fail($sformatf("stimulus: SATURATED %s is not %0d in the reference (edge %0d)", label, intended,
+                     transfer_core_edge));
+    else if (data[3] !== intended)
+      fail($sformatf("STATUS reads 0x%08h %s (edge %0d), SATURATED must be %0d", data, label, transfer_core_edge,
+                     intended));
+  endfunction
+
+  function automatic void judge_other_fields(string label, logic [31:0] data, logic [31:0] expected);
+    if ((data & ~32'h8) !== (expected & ~32'h8))
+      fail($sformatf("STATUS reads 0x%08h %s, the fields other than SATURATED must read 0x%08h", data, label,
+                     expected & ~32'h8));
+  endfunction
+
+  task automatic read_saturated(string label, bit intended);
+    logic [31:0] data;
+    wait_port_idle();
+    reg_read_data(ADDR_STATUS, data);
+    judge_saturated(label, intended, data);
+  endtask
+
+  task automatic read_status_fields(string label, bit intended);
+    logic [31:0] data;
+    logic [31:0] expected;
+    wait_port_idle();
+    expected = expected_status();
+    reg_read_data(ADDR_STATUS, data);
+    judge_saturated(label, intended, data);
+    judge_other_fields(label, data, expected);
+  endtask
+
+  task automatic write_status(logic [31:0] value);
+    wait_port_idle();
+    reg_write_data(ADDR_STATUS, value);
+  endtask
+
+  // one limited word, read back once its probe_valid has passed
+  task automatic set_saturated(string label);
+    sample_queue.push_back(limiting_sample());
+    while (sample_queue.size() > 0)
+      @(core_tick);
+    wait_edges(LATENCY + FRAME);
+    read_saturated(label, 1);
+  endtask
+
+  // gapped samples of which only the last limits, then nothing in flight
+  task automatic limited_burst();
+    for (int i = 0; i < 4; i++)
+      sample_queue.push_back(small_sample());
+    sample_queue.push_back(limiting_sample());
+    sample_queue_only = 1;
+    start_samples();
+    while (sample_queue.size() > 0)
+      @(core_tick);
+    wait_quiet();
+    sample_queue_only = 0;
+  endtask
+
+  // runs
+
+  task automatic run_saturated_onset();
+    logic [31:0] data;
+    longint low_before;
+    string edges[3] = '{"one edge before the edge", "at the edge", "one edge after the edge"};
+    saturated_begin();
+    saturated_prepare(SET_LIMITING, 10, 4);
+    small_samples();
+    start_samples();
+    wait_accepted(accepted_count + 4);
+    read_saturated("while no word has been limited", 0);
+
+    // The sample (-1368, 0) brings probes 3 and 15 to -32,768 exactly, which sat16 does not limit.
+    low_before = saturated_low;
+    sample_queue.push_back(pack_sample(-1368, 0));
+    sample_queue.push_back(pack_sample(-1368, 0));
+    while (sample_queue.size() > 0)
+      @(core_tick);
+    wait_edges(LATENCY + FRAME);
+    if (saturated_low == low_before)
+      fail("stimulus: no word reached -32768");
+    read_saturated("after words that reach -32768 without limiting", 0);
+
+    // reads taken one edge before, at and after the edge of the limited word's probe_valid
+    for (int offset = -1; offset <= 1; offset++) begin
+      string label = {"taken ", edges[offset + 1], " at which probe_valid rises with the first limited word"};
+      transfer_near_limited_word(offset, 0, 0, data);
+      judge_saturated(label, offset > 0, data);
+      if (offset <= 0) begin
+        write_status(32'h8);
+        read_saturated("after the clear that ends a trial", 0);
+      end
+    end
+
+    // sticky while unlimited words follow
+    for (int i = 0; i < 3; i++) begin
+      wait_accepted(accepted_count + 3);
+      read_saturated($sformatf("after %0d more unlimited words", 3 * i + 3), 1);
+    end
+    wait_quiet();
+  endtask
+
+  task automatic run_saturated_clean();
+    longint large_before = large_words;
+    saturated_begin();
+    saturated_prepare(SET_UNLIMITED, 10, 4);
+    start_samples();
+    for (int i = 0; i < 6; i++) begin
+      wait_accepted(accepted_count + 6);
+      read_saturated("in a full-rate run whose weights limit no probe", 0);
+    end
+    wait_quiet();
+    if (large_words - large_before < 8)
+      fail($sformatf("stimulus: only %0d words reached half of full scale", large_words - large_before));
+  endtask
+
+  task automatic run_saturated_clear();
+    saturated_begin();
+
+    // every boundary finds the ring empty, so UNDERRUN is set as well
+    saturated_prepare(SET_LIMITING, 0, 2);
+    sample_period = 2 * FRAME + 7;
+    limited_burst();
+    read_status_fields("with SATURATED and UNDERRUN set", 1);
+    write_status(32'h0000_0008);
+    read_status_fields("after a write of 1 to bit 3 alone", 0);
+    limited_burst();
+    write_status(32'h0000_0000);
+    read_status_fields("after a write of 0", 1);
+    write_status(32'hffff_fff7);
+    read_status_fields("after a write of 0 to bit 3 and 1 to every other bit", 1);
+    write_status(32'h0000_0008);
+    read_saturated("after a write of 1 to bit 3", 0);
+
+    // Unlimited words after the clear, with idle cycles between frames, leave it clear. The last
+    // word before the clear limited probe 15, the last probe through the adder.
+    small_samples();
+    start_samples();
+    for (int i = 0; i < 3; i++) begin
+      wait_accepted(accepted_count + 2);
+      read_saturated("while unlimited words follow a clear", 0);
+    end
+    wait_quiet();
+  endtask
+
+  task automatic run_saturated_same_cycle();
+    logic [31:0] data;
+    string edges[3] = '{"one edge before the edge", "at the edge", "one edge after the edge"};
+    saturated_begin();
+    saturated_prepare(SET_LIMITING, 10, 4);
+    small_samples();
+    start_samples();
+    set_saturated("before the clears");
+
+    // a write of 1 to bit 3 taken one edge before, at and after a limited word's edge
+    for (int offset = -1; offset <= 1; offset++) begin
+      transfer_near_limited_word(offset, 1, 32'h8, data);
+      read_saturated({"after a clear taken ", edges[offset + 1], " at which a limited word sets it"}, offset <= 0);
+    end
+    wait_quiet();
+  endtask
+
+  task automatic run_saturated_resets();
+    logic [31:0] data;
+    bit acked;
+    longint accepted_before;
+    saturated_begin();
+    saturated_prepare(SET_LIMITING, 10, 4);
+    small_samples();
+    start_samples();
+    set_saturated("before the register-port reset");
+
+    // register-port reset alone, with a STATUS read in progress and samples flowing
+    accepted_before = accepted_total;
+    fork
+      reg_transfer(0, ADDR_STATUS, 0, data, acked);
+      begin
+        repeat (3)
+          @(negedge reg_clk);
+        reg_abandon = 1;
+        reg_grace_edge = reg_edge_count;
+        reg_rst_n = 0;
+      end
+    join
+    repeat (3)
+      @(negedge reg_clk);
+    reg_abandon = 0;
+    @(negedge reg_clk);
+    reg_rst_n = 1;
+    reg_first_active_edge = reg_edge_count + 5;
+    wait_reg_active();
+    read_saturated("after a register-port reset alone", 1);
+    if (accepted_total == accepted_before)
+      fail("stimulus: no sample was taken during the register-port reset");
+
+    // core reset alone, with a limited word in flight
+    sample_queue.push_back(limiting_sample());
+    while (sample_queue.size() > 0)
+      @(core_tick);
+    wait_edges(LATENCY / 2);
+    core_reset_now(8);
+    wait_core_active();
+    wait_accepted(3);
+    read_saturated("after a core reset alone", 0);
+
+    // a core reset that meets a limited word
+    saturated_prepare(SET_LIMITING, 10, 4);
+    wait_accepted(accepted_count + 2);
+    read_saturated("before a core reset that meets a limited word", 0);
+    limited_word_in_reset();
+    read_saturated("after the core reset that met a limited word", 0);
+    wait_quiet();
+  endtask
+
+  task automatic run_saturated_first_access();
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit acked;
+    longint visible_ps;
+    saturated_begin();
+    saturated_prepare(SET_LIMITING, 10, 4);
+    small_samples();
+    start_samples();
+    set_saturated("before the register-port reset");
+
+    // a read seen at the fifth reg_clk edge after reg_rst_n rises
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    repeat (4)
+      @(negedge reg_clk);
+    reg_rst_n = 1;
+    reg_first_active_edge = reg_edge_count + 5;
+    repeat (3)
+      @(negedge reg_clk);
+    expected = expected_status();
+    reg_read_data(ADDR_STATUS, data);
+    if (reg_visible_edge != reg_first_active_edge)
+      fail($sformatf("stimulus: the STATUS read was seen at reg_clk edge %0d, the first that may take it is %0d",
+                     reg_visible_edge, reg_first_active_edge));
+    judge_saturated("in the first reg_clk cycle after a register-port reset", 1, data);
+    judge_other_fields("in the first reg_clk cycle after a register-port reset", data, expected);
+
+    // a read seen at the first reg_clk edge after the core leaves reset
+    set_saturated("before the core reset");
+    wait_port_idle();
+    core_reset_now(8);
+    while (!rst_n)
+      @(core_tick);
+    visible_ps = reg_edge_ps(clk_edge_ps(first_active_edge - 1) + 1);
+    while (now_ps() <= visible_ps - REG_PERIOD_PS)
+      @(core_tick);
+    expected = expected_status();
+    reg_transfer_now(0, ADDR_STATUS, 0, data, acked);
+    if (!acked || reg_visible_ns <= core_leave_ns || reg_visible_ns > core_leave_ns + 10.0)
+      fail($sformatf("stimulus: the STATUS read was seen at %0.3f ns, the core left reset at %0.3f ns",
+                     reg_visible_ns, core_leave_ns));
+    judge_saturated("in the first reg_clk cycle after a core reset", 0, data);
+    judge_other_fields("in the first reg_clk cycle after a core reset", data, expected);
+    wait_quiet();
+  endtask
+
+  // With test_mode high the words are undefined, so the flag is judged only where no probe_valid
+  // has risen since its value was last known.
+  task automatic run_saturated_test_mode();
+    saturated_begin();
+    saturated_prepare(SET_LIMITING, 10, 4);
+    small_samples();
+    start_samples();
+    set_saturated("before test mode");
+    wait_quiet();
+
+    // kept with no word, through a register-port reset and a write of 0 to bit 3
+    enter_test_mode();
+    read_saturated("in test mode with no word since it was set", 1);
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    repeat (2)
+      @(negedge reg_clk);
+    reg_rst_n = 1;
+    reg_first_active_edge = reg_edge_count + 1;
+    wait_reg_active();
+    read_saturated("after a register-port reset in test mode", 1);
+    write_status(32'h0);
+    read_saturated("after a write of 0 to bit 3 in test mode", 1);
+
+    // a core reset of one edge in test mode clears it
+    core_reset_now(1);
+    wait_core_active();
+    read_saturated("after a core reset of one edge in test mode", 0);
+    leave_test_mode();
+
+    // a write of 1 to bit 3 in test mode clears it
+    saturated_prepare(SET_LIMITING, 10, 4);
+    start_samples();
+    set_saturated("before test mode is entered again");
+    wait_quiet();
+    enter_test_mode();
+    write_status(32'h8);
+    read_saturated("after a write of 1 to bit 3 in test mode", 0);
+
+    // words in test mode, then a clear with none in flight
+    sample_queue.push_back(limiting_sample());
+    sample_queue.push_back(limiting_sample());
+    start_samples();
+    wait_accepted(accepted_count + 6);
+    wait_quiet();
+    write_status(32'h8);
+    read_saturated("after a clear in test mode with no word in flight", 0);
+    leave_test_mode();
+    read_saturated("after test mode and its core reset", 0);
+  endtask
+
+  task automatic run_saturated(string name);
+    case (name)
+      "saturated_test_mode": run_saturated_test_mode();
+      "saturated_onset": run_saturated_onset();
+      "saturated_clean": run_saturated_clean();
+      "saturated_clear": run_saturated_clear();
+      "saturated_same_cycle": run_saturated_same_cycle();
+      "saturated_resets": run_saturated_resets();
+      "saturated_first_access": run_saturated_first_access();
+      default: fail($sformatf("unknown run %s", name));
+    endcase
+  endtask

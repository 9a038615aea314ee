`timescale 1ns/1ps

module latency_tb;
  localparam int CLUSTERS = 12;
  localparam int FRAME = 16;
  localparam int SAMPLES_PER_DELAY = 24;
  localparam int LONGEST_DELAY = 1023;

  logic clk = 0;
  logic rst_n = 1;
  logic smp_valid = 0;
  logic [23:0] smp_data = 0;
  logic coef_tvalid = 0;
  logic [63:0] coef_tdata = 0;
  logic coef_tlast = 0;
  wire coef_tready;
  wire probe_valid;
  wire [511:0] probe_data;
  logic reg_clk = 0;
  logic reg_rst_n = 1;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [10:0] scan_out;

  engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .coef_tvalid (coef_tvalid),
    .coef_tdata  (coef_tdata),
    .coef_tlast  (coef_tlast),
    .coef_tready (coef_tready),
    .probe_valid (probe_valid),
    .probe_data  (probe_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (11'd0),
    .scan_out    (scan_out)
  );

  // clocks
  initial forever begin
    #0.470 clk = 1;
    #0.471 clk = 0;
  end

  initial begin
    #2.9;
    forever begin
      #5 reg_clk = 1;
      #5 reg_clk = 0;
    end
  end

  // acceptance and words
  // Samples are driven at the falling edge, so the rising edge that takes
  // one is counted here without a race. probe_valid is read at the falling
  // edge after the rising edge that set it.
  longint edges = 0;
  longint accepted[$];
  int delay_of_sample[$];
  int current_delay = 0;
  int words = 0;
  int unknown_words = 0;
  int unknown_valid = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int words_at_delay[int];
  bit counting = 0;
  logic last_valid = 0;

  always @(posedge clk) begin
    edges++;
    if (counting && smp_valid === 1'b1) begin
      accepted.push_back(edges);
      delay_of_sample.push_back(current_delay);
    end
  end

  always @(negedge clk) begin
    if (counting) begin
      if ($isunknown(probe_valid))
        unknown_valid++;
      if (probe_valid === 1'b1 && last_valid !== 1'b1) begin
        if (accepted.size() == 0) begin
          $error("LATENCY a word at edge %0d with no sample outstanding", edges);
        end else begin
          automatic longint taken = accepted.pop_front();
          automatic int delay = delay_of_sample.pop_front();
          automatic int latency = int'(edges - taken);
          words++;
          if (!words_at_delay.exists(delay))
            words_at_delay[delay] = 0;
          words_at_delay[delay]++;
          if ($isunknown(probe_data))
            unknown_words++;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          $display("WORD %0d accepted %0d valid %0d latency %0d delay %0d", words, taken, edges, latency, delay);
        end
      end
    end
    last_valid = probe_valid;
  end

  // register port
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= 1;
    reg_addr <= address;
    reg_wdata <= data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    reg_req <= 0;
    reg_write <= 0;
  endtask

  // sampled at the falling edge, where reg_ack and reg_rdata have settled
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = 0;
    reg_addr = address;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
  endtask

  task automatic set_delays(input int delay);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      register_write(16'h0100 + 16'(cluster), 32'(delay));
  endtask

  // coefficient stream
  task automatic send_beat(input logic [63:0] data, input bit last);
    coef_tvalid <= 1;
    coef_tdata <= data;
    coef_tlast <= last;
    do @(posedge clk); while (coef_tready !== 1'b1);
    coef_tvalid <= 0;
    coef_tlast <= 0;
  endtask

  // samples at full rate
  task automatic send_samples(input int count);
    for (int sample = 0; sample < count; sample++) begin
      @(negedge clk);
      smp_valid = 1;
      smp_data = 24'($urandom);
      @(negedge clk);
      smp_valid = 0;
      repeat (FRAME - 2) @(negedge clk);
    end
  endtask

  initial begin
    #60_000;
    $error("LATENCY FAIL: watchdog at edge %0d", edges);
    $finish;
  end

  initial begin
    automatic int sent = 0;
    automatic bit writes_done = 0;
    automatic int register_reads = 0;
    automatic int register_misses = 0;
    automatic logic [31:0] traffic_value = 0;
    automatic int words_before_read = 0;
    automatic int words_during_read = 0;

    // both resets
    #1.2;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (8) @(posedge clk);
    repeat (5) @(posedge reg_clk);
    @(negedge clk) rst_n = 1;
    @(negedge reg_clk) reg_rst_n = 1;
    repeat (6) @(posedge clk);
    repeat (6) @(posedge reg_clk);

    // configuration, flush beat and two points
    fork
      begin
        register_write(16'h0001, 32'd10);
        register_write(16'h0002, 32'd0);
        for (int probe = 0; probe < 16; probe++)
          for (int cluster = 0; cluster < CLUSTERS; cluster++)
            register_write(16'h1000 + 16'(probe * 16 + cluster), {6'd0, 10'($urandom), 6'd0, 10'($urandom)});
        set_delays(0);
      end
      begin
        @(posedge clk);
        send_beat(64'd0, 1);
        for (int point = 0; point < 2; point++)
          for (int beat = 0; beat < 6; beat++)
            send_beat({$urandom, $urandom}, beat == 5);
      end
    join

    // delay 0, then 1,023 written while samples keep coming
    counting = 1;
    send_samples(SAMPLES_PER_DELAY);
    sent += SAMPLES_PER_DELAY;
    current_delay = -1;
    fork
      begin
        set_delays(LONGEST_DELAY);
        writes_done = 1;
      end
      while (!writes_done) begin
        send_samples(1);
        sent++;
      end
    join
    current_delay = LONGEST_DELAY;

    // LATENCY read while samples go in and words come out
    fork
      begin
        send_samples(SAMPLES_PER_DELAY);
        sent += SAMPLES_PER_DELAY;
      end
      begin
        repeat (4 * FRAME) @(negedge clk);
        words_before_read = words;
        register_read(16'h0006, traffic_value);
        words_during_read = words - words_before_read;
      end
    join
    repeat (60) @(negedge clk);

    // LATENCY register, before and after a write to it
    for (int read = 0; read < 2; read++) begin
      logic [31:0] value;
      if (read == 1)
        register_write(16'h0006, 32'hffff_ffff);
      register_read(16'h0006, value);
      register_reads++;
      $display("LATENCY register %0d", value[7:0]);
      if (value[31:8] !== 24'd0 || value[7:0] !== 8'(latency_max) || latency_min != latency_max)
        register_misses++;
      if (value[31:8] !== 24'd0)
        $display("LATENCY register bits 31:8 read %h", value[31:8]);
    end

    // read in traffic, judged against the latency measured over the whole run
    register_reads++;
    $display("LATENCY register %0d during traffic, %0d words left during the read", traffic_value[7:0], words_during_read);
    if (traffic_value[31:8] !== 24'd0 || traffic_value[7:0] !== 8'(latency_max) || words_during_read == 0)
      register_misses++;

    // results
    $display("LATENCY samples %0d words %0d outstanding %0d", sent, words, accepted.size());
    foreach (words_at_delay[delay])
      $display("LATENCY delay %0d words %0d", delay, words_at_delay[delay]);
    $display("LATENCY unknown probe_valid %0d, words with unknown data bits %0d", unknown_valid, unknown_words);
    if (words > 0)
      $display("LATENCY min %0d max %0d", latency_min, latency_max);
    if (words > 0 && latency_min == latency_max)
      $display("FIGURE latency_cycles %0d", latency_min);
    if (words == sent && accepted.size() == 0 && unknown_valid == 0 && words > 0 && latency_min == latency_max &&
        register_reads > 0 && register_misses == 0)
      $display("LATENCY PASS");
    else
      $error("LATENCY FAIL");
    $finish;
  end

endmodule

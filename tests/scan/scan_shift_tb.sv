`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = `SCAN_MAX_LENGTH;
  localparam int FLUSH = LONGEST + 16;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = PATTERN + LONGEST + 16;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

`ifdef SCAN_TOP_ENGINE
  engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (24'd0),
    .coef_tvalid (1'b0),
    .coef_tdata  (64'd0),
    .coef_tlast  (1'b0),
    .coef_tready (),
    .probe_valid (),
    .probe_data  (),
    .reg_clk     (clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  cluster_partition dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (24'd0),
    .coef_valid  (1'b0),
    .coef_slot   (2'd0),
    .coef_data   (32'd0),
    .coef_update (1'b0),
    .cfg_valid   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_data    (20'd0),
    .psum_valid  (),
    .psum_data   (),
    .probe_in    (257'd0),
    .probe_out   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Inputs change and outputs are sampled at the falling edge. After the
  // flush every chain shows its idle value, a one enters each chain first,
  // and the first change at the output gives the chain's length.
  initial begin
    int failures;
    failures = 0;

    repeat (FLUSH) @(negedge clk) scan_in = '0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      if (t == 0)
        sent[t] = '1;
      else if (t < PATTERN)
        sent[t] = CHAINS'({$urandom, $urandom, $urandom, $urandom});
      else
        sent[t] = '0;
      scan_in = sent[t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic idle;
      int length;
      int errors;
      idle = seen[0][chain];
      length = -1;
      errors = 0;
      for (int t = 1; t < CYCLES && length < 0; t++)
        if (seen[t][chain] !== idle)
          length = t;
      if ($isunknown(idle) || length < 0) begin
        errors = PATTERN;
      end else begin
        for (int t = 0; t < PATTERN; t++)
          if (seen[t + length][chain] !== (sent[t][chain] ^ idle))
            errors++;
      end
      $display("CHAIN %0d LENGTH %0d INVERTING %b ERRORS %0d", chain, length, idle, errors);
      failures += errors;
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d bits differ", failures);
    $finish;
  end

endmodule

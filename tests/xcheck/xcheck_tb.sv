`timescale 1ns/1ps

module xcheck_tb;
  localparam int SAMPLES = 48;
  localparam int POINTS = 4;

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
    #3.3;
    forever begin
      #5 reg_clk = 1;
      #5 reg_clk = 0;
    end
  end

  // checks
  // The core outputs are checked from the moment rst_n falls and reg_ack from
  // the moment reg_rst_n falls, because both resets force them low at once.
  // The partial sums have a synchronous reset and are checked once the core
  // has left reset.
  bit core_armed = 0;
  bit port_armed = 0;
  bit sums_armed = 0;
  int unknown_ready = 0;
  int unknown_valid = 0;
  int unknown_ack = 0;
  int unknown_sums = 0;
  int core_edges = 0;
  int port_edges = 0;
  int words = 0;

  always @(negedge clk) begin
    if (core_armed) begin
      core_edges++;
      if ($isunknown(coef_tready))
        unknown_ready++;
      if ($isunknown(probe_valid))
        unknown_valid++;
      if (probe_valid === 1'b1)
        words++;
    end
    if (sums_armed && $isunknown({dut.u_partition0.psum_valid, dut.u_partition1.psum_valid,
                                  dut.u_partition2.psum_valid, dut.u_partition3.psum_valid}))
      unknown_sums++;
  end

  always @(negedge reg_clk) begin
    if (port_armed) begin
      port_edges++;
      if ($isunknown(reg_ack))
        unknown_ack++;
    end
  end

  // register port
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    reg_req <= 0;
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

  function automatic void report();
    $display("XCHECK coef_tready unknown %0d of %0d", unknown_ready, core_edges);
    $display("XCHECK probe_valid unknown %0d of %0d", unknown_valid, core_edges);
    $display("XCHECK reg_ack unknown %0d of %0d", unknown_ack, port_edges);
    $display("XCHECK psum_valid unknown %0d", unknown_sums);
    $display("XCHECK words %0d", words);
  endfunction

  initial begin
    #20_000;
    report();
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

  initial begin
    #1.5;
    rst_n = 0;
    reg_rst_n = 0;
    #0.01;
    core_armed = 1;
    port_armed = 1;
    repeat (8) @(posedge clk);
    repeat (5) @(posedge reg_clk);
    @(negedge clk) rst_n = 1;
    @(negedge reg_clk) reg_rst_n = 1;
    repeat (6) @(posedge clk);
    repeat (6) @(posedge reg_clk);
    sums_armed = 1;

    fork
      begin
        register_access(1, 16'h0001, 32'd1);
        register_access(1, 16'h1000, 32'h0010_0020);
        register_access(1, 16'h0100, 32'd2);
        register_access(0, 16'h0000, 32'd0);
        register_access(0, 16'h0003, 32'd0);
      end
      begin
        @(posedge clk);
        send_beat(64'd0, 1);
        for (int point = 0; point < POINTS; point++)
          for (int beat = 0; beat < 6; beat++)
            send_beat({$urandom, $urandom}, beat == 5);
      end
      begin
        repeat (40) @(posedge clk);
        for (int sample = 0; sample < SAMPLES; sample++) begin
          smp_valid <= 1;
          smp_data <= 24'($urandom);
          @(posedge clk);
          smp_valid <= 0;
          repeat (15) @(posedge clk);
        end
      end
    join
    repeat (100) @(posedge clk);

    report();
    if (unknown_ready + unknown_valid + unknown_ack + unknown_sums == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule

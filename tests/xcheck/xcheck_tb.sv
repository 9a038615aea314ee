`timescale 1ns/1ps

module xcheck_tb;
  localparam int SAMPLES = 48;
  localparam int POINTS = 4;
  localparam int CLUSTERS = 3;
  localparam int NC = 4 * CLUSTERS;
  localparam int READ_TIMEOUT = 16;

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

  engine #(
    .CLUSTERS (CLUSTERS)
  ) dut (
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

  string phase = "traffic";

  initial begin
    #20_000;
    if (phase == "traffic")
      report();
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

  task automatic reset_and_traffic();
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
  endtask

  // power-up reads
  typedef struct {
    string       name;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] compared;
  } register_t;

  register_t registers[$];

  // An unknown request makes no visible write in this simulator, because an if
  // with an unknown condition takes its else branch. The synchronized request
  // is therefore checked itself at every clk edge with the core out of reset.
  bit request_armed = 0;
  int unknown_request = 0;
  int request_edges = 0;

  always @(negedge clk) begin
    if (request_armed && dut.core_rst_n === 1'b1) begin
      request_edges++;
      if ($isunknown(dut.u_register_file.request_sync))
        unknown_request++;
    end
  end

  function automatic void list_registers();
    registers.push_back('{"ID", 16'h0000, 32'h4243_0000 + CLUSTERS, '1});
    registers.push_back('{"INTERVAL", 16'h0001, '0, '1});
    registers.push_back('{"WEIGHT_SET", 16'h0002, '0, '1});
    registers.push_back('{"STATUS", 16'h0003, '0, '1});
    registers.push_back('{"DROPPED", 16'h0004, '0, '1});
    registers.push_back('{"FRAMING", 16'h0005, '0, '1});
    registers.push_back('{"LATENCY", 16'h0006, 32'd28, '1});
    for (int c = 0; c < NC; c++)
      registers.push_back('{$sformatf("DELAY[%0d]", c), 16'h0100 + 16'(c), '0, '1});
    registers.push_back('{"WEIGHT[0][0][0]", 16'h1000, '0, '1});
  endfunction

  // Starts at a reg_clk edge and returns at the edge at which reg_ack is
  // seen, where the next read may be presented.
  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output bit acknowledged);
    reg_req <= 1;
    reg_write <= 0;
    reg_addr <= address;
    acknowledged = 0;
    for (int count = 0; count < READ_TIMEOUT && !acknowledged; count++) begin
      @(posedge reg_clk);
      acknowledged = reg_ack === 1'b1;
    end
    data = reg_rdata;
  endtask

  // The core leaves reset while reg_rst_n is still low, before the port reset
  // has cleared the request flop.
  task automatic power_up_order();
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst_n = 1;
      end
      begin
        repeat (5) @(posedge reg_clk);
        @(negedge reg_clk) reg_rst_n = 1;
      end
    join
    if (dut.core_rst_n !== 1'b1)
      $error("XCHECK FAIL: the core is still in reset when reg_rst_n rises");

    // first request at the fifth reg_clk edge after the release
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic read_registers(output int failures, output int acknowledged_reads);
    failures = 0;
    acknowledged_reads = 0;
    list_registers();
    foreach (registers[i]) begin
      logic [31:0] data;
      bit acknowledged;
      bit wrong;
      int unknown = 0;

      register_read(registers[i].address, data, acknowledged);
      if (!acknowledged) begin
        $display("XCHECK read %s 0x%04h no reg_ack in %0d reg_clk edges", registers[i].name, registers[i].address,
                 READ_TIMEOUT);
        failures++;
        reg_req <= 0;
        @(posedge reg_clk);
        continue;
      end
      acknowledged_reads++;
      for (int b = 0; b < 32; b++)
        if ($isunknown(data[b]))
          unknown++;
      wrong = (data & registers[i].compared) !== (registers[i].expected & registers[i].compared);
      $display("XCHECK read %s 0x%04h data %08h expected %08h compared %08h unknown %0d %s", registers[i].name,
               registers[i].address, data, registers[i].expected, registers[i].compared, unknown,
               unknown == 0 && !wrong ? "ok" : "FAIL");
      if (unknown != 0 || wrong)
        failures++;
    end
    reg_req <= 0;
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic power_up_reads();
    int failures;
    int acknowledged;

    request_armed = 1;
    power_up_order();
    read_registers(failures, acknowledged);

    $display("XCHECK power_up request unknown %0d of %0d", unknown_request, request_edges);
    $display("XCHECK power_up reads %0d failed %0d", registers.size(), failures);
    if (failures + unknown_request == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
  endtask

  // leftover write
  // A scan test can leave the port holding a raised write that the core has
  // not yet seen. The flops are forced and released at time 0, so each keeps
  // its value until the RTL next assigns it. The core's request synchronizer
  // is cleared too, because an unknown one keeps core_ack unknown through the
  // core reset and the write would then vanish in this simulator.
  localparam logic [15:0] LEFTOVER_ADDR = 16'h0100;
  localparam logic [31:0] LEFTOVER_WDATA = 32'h0000_03ff;

  int acks = 0;

  always @(negedge reg_clk) begin
    if (port_armed && reg_ack === 1'b1)
      acks++;
  end

  task automatic leftover_reads();
    int failures;
    int acknowledged;
    bit preset;
    bit held;

    force dut.u_register_port.request_raised = 1'b1;
    force dut.u_register_port.request_write = 1'b1;
    force dut.u_register_port.request_addr = LEFTOVER_ADDR;
    force dut.u_register_port.request_wdata = LEFTOVER_WDATA;
    force dut.u_register_file.u_request_sync.meta = 1'b0;
    force dut.u_register_file.u_request_sync.q = 1'b0;
    force dut.u_register_file.core_ack = 1'b0;
    release dut.u_register_port.request_raised;
    release dut.u_register_port.request_write;
    release dut.u_register_port.request_addr;
    release dut.u_register_port.request_wdata;
    release dut.u_register_file.u_request_sync.meta;
    release dut.u_register_file.u_request_sync.q;
    release dut.u_register_file.core_ack;
    port_armed = 1;

    fork
      power_up_order();
      begin
        #0.1;
        preset = dut.u_register_port.request_raised === 1'b1 && dut.u_register_port.request_write === 1'b1 &&
                 dut.u_register_port.request_addr === LEFTOVER_ADDR &&
                 dut.u_register_port.request_wdata === LEFTOVER_WDATA &&
                 {dut.u_register_file.u_request_sync.meta, dut.u_register_file.request_sync} === 2'b00 &&
                 dut.u_register_file.core_ack === 1'b0;
        $display("XCHECK leftover preset request %b write %b addr %04h wdata %08h sync %b%b core_ack %b %s",
                 dut.u_register_port.request_raised, dut.u_register_port.request_write,
                 dut.u_register_port.request_addr, dut.u_register_port.request_wdata,
                 dut.u_register_file.u_request_sync.meta, dut.u_register_file.request_sync,
                 dut.u_register_file.core_ack, preset ? "ok" : "FAIL");

        // the write must still be raised when the core can take it
        @(posedge dut.core_rst_n);
        held = dut.u_register_port.request_raised === 1'b1;
        $display("XCHECK leftover request %b when the core leaves reset %s", dut.u_register_port.request_raised,
                 held ? "ok" : "FAIL");
      end
    join
    read_registers(failures, acknowledged);

    $display("XCHECK leftover reg_ack %0d unknown %0d for %0d reads", acks, unknown_ack, acknowledged);
    $display("XCHECK leftover reads %0d failed %0d", registers.size(), failures);
    if (preset && held && failures == 0 && acks == acknowledged && unknown_ack == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
  endtask

  initial begin
    void'($value$plusargs("phase=%s", phase));
    if (phase == "traffic")
      reset_and_traffic();
    else if (phase == "power_up")
      power_up_reads();
    else if (phase == "leftover")
      leftover_reads();
    else
      $error("XCHECK FAIL: unknown phase %s", phase);
    $finish;
  end

endmodule

`timescale 1ns/1ps

// The register port's first transfer after a register-port reset, at the ports of engine.
//
// Bekasi-CE interface, Register port: a transfer starts at a rising edge of reg_clk where
// reg_req is high and the port is idle, and after a register-port reset the port is idle from
// the first edge that may take a request. With test_mode low, both clocks at their periods and
// the core out of reset, reg_ack of a transfer that starts at edge s rises at s + 3. Resets: the
// port accepts a request from the fifth reg_clk edge after reg_rst_n rises, or with test_mode
// high from the first edge with reg_rst_n high.
//
// The run reads ID at the first edge that may take a request
//   - after power-up, both resets low from time zero, test_mode low;
//   - after register-port resets of four edges, test_mode low, that cut a read of ID started at
//     edge s, with reg_rst_n falling in the reg_clk cycle after edge s + k for k = 0 to 8, at each
//     phase of the four-phase handshake, once at the falling edge of reg_clk (5 ns before edge
//     s + k + 1) and once 1 ns before edge s + k + 1;
//   - after the same eighteen resets of one edge with test_mode high.
// Each read must raise reg_ack at exactly the third edge, for one cycle, with the ID value, and
// reg_ack must be low at every sample while reg_rst_n is low.
//
// With test_mode high the table of transfer edges does not apply, and the third edge follows from
// the paragraphs after it: the core takes the transfer at the third clk edge after the edge that
// starts it, and reg_ack rises at the third reg_clk edge after that clk edge unless it lies in the
// acknowledge synchronizer's window. Here that clk edge comes 1.7 or 2.1 ns after the reg_clk
// edge and 8.3 or 7.9 ns before the next, and a simulation without delays has no window.
//
// Where the acknowledge synchronizer can hold a 1 into the first edge that may take a request,
// so that a reset lost from its output delays that read by one edge:
//   - with test_mode low, after a reset that falls while the core's acknowledge is still up at
//     the next reg_clk edge. The raw reg_rst_n closes the request at once, and the core drops its
//     acknowledge about three clk cycles later, so the fall 1 ns before edge s + 1, s + 2 or
//     s + 3 (k = 0 to 2) leaves it up there; the fall at the falling edge leaves it down;
//   - with test_mode high, after a one-edge reset while the acknowledge is up (k = 2 to 4);
//   - at power-up, from some start states: the stages keep their start state if the port's reset
//     holds from the first or second reg_clk edge on. In four states that reset is unknown at
//     those edges, and the registers sample as if it were high, so make register-port-reset also
//     runs this bench from drawn start states of engine, in two states.
module port_reset_tb;
  localparam int CLUSTERS = 3;
  localparam logic [31:0] ID_VALUE = 32'h4243_0000 + CLUSTERS;
  localparam int PHASES = 9;
  // the fall of reg_rst_n before the next rising edge of reg_clk: at the falling edge, and late
  localparam realtime LEADS [2] = '{5.0, 1.0};
  localparam int READS = 2 * $size(LEADS) * PHASES + 1;
  localparam int ACK_TIMEOUT = 20;

  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire coef_tready;
  wire probe_valid;
  wire [511:0] probe_data;
  wire [10:0] scan_out;

  engine #(
    .CLUSTERS (CLUSTERS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_data    (24'd0),
    .coef_tvalid (1'b0),
    .coef_tdata  (64'd0),
    .coef_tlast  (1'b0),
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
    .test_mode   (test_mode),
    .scan_in     (11'd0),
    .scan_out    (scan_out)
  );

  // clocks: clk at the release's 800 ps; reg_clk at 10 ns, its edges never on a clk edge
  initial forever begin
    #0.4 clk = 1;
    #0.4 clk = 0;
  end

  initial begin
    #3.3;
    forever begin
      #5 reg_clk = 1;
      #5 reg_clk = 0;
    end
  end

  // reg_clk edges so far; at a falling edge it numbers the rising edge just before
  longint edges = 0;
  always @(posedge reg_clk)
    edges <= edges + 1;

  int errors = 0;
  int reads_checked = 0;

  function automatic void fail(string message);
    errors++;
    $display("PORTRESET ERROR at reg_clk edge %0d: %s", edges, message);
  endfunction

  // reg_ack is low at every sample while reg_rst_n is low
  always @(negedge reg_clk) begin
    #0.001;
    if (!reg_rst_n && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
  end

  // Holds reg_rst_n low from now, in a low phase of reg_clk, until hold rising edges have passed,
  // and raises it at the falling edge after the last. Returns the first rising edge after that
  // which may take a request: the fifth, or with test_mode high the first.
  task automatic port_reset(int hold, output longint first_active);
    reg_rst_n = 0;
    repeat (hold)
      @(negedge reg_clk);
    reg_rst_n = 1;
    first_active = edges + (test_mode ? 1 : 5);
  endtask

  // Reads ID with the request visible from edge first_active and checks the reg_ack edge.
  task automatic read_at_first_edge(string label, longint first_active);
    longint ack_edge;
    logic [31:0] data;
    int waited;
    while (edges < first_active - 1)
      @(negedge reg_clk);
    if (edges != first_active - 1)
      fail($sformatf("stimulus: %s: the read cannot be raised before edge %0d", label, first_active));
    reg_write = 0;
    reg_addr = 16'h0000;
    reg_wdata = 0;
    reg_req = 1;
    ack_edge = -1;
    waited = 0;
    while (ack_edge < 0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        ack_edge = edges;
        data = reg_rdata;
      end else if (reg_ack !== 1'b0)
        fail($sformatf("%s: reg_ack is %b", label, reg_ack));
    end
    if (ack_edge < 0) begin
      fail($sformatf("%s: no reg_ack in %0d reg_clk edges after edge %0d", label, ACK_TIMEOUT, first_active));
      reg_req = 0;
      return;
    end
    // the requester sees reg_ack at the next edge and lowers reg_req there
    @(negedge reg_clk);
    reg_req = 0;
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack is %b at the edge after the one at which it rose", label, reg_ack));
    reads_checked++;
    if (ack_edge != first_active + 3 || data !== ID_VALUE)
      fail($sformatf("%s: reg_ack rose %0d edges after the first edge that may take a request (edge %0d), expected 3; ID 0x%08h, expected 0x%08h",
                     label, ack_edge - first_active, first_active, data, ID_VALUE));
    else
      $display("PORTRESET %s: read raised for edge %0d, reg_ack at edge %0d, ID 0x%08h ok",
               label, first_active, ack_edge, data);
  endtask

  // Starts a read of ID at edge s, lets reg_rst_n fall lead ns before edge s + k + 1 for hold
  // edges, and reads ID at the first edge that may take a request after the reset.
  task automatic cut_read(int k, int hold, realtime lead);
    longint s;
    longint first_active;
    string label;
    bit acked;
    label = $sformatf("test_mode %0d, reset of %0d edge%s falling %0.0f ns before edge s + %0d", test_mode,
                      hold, hold == 1 ? "" : "s", lead, k + 1);
    // the port is idle: the last read ended long before
    repeat (12)
      @(negedge reg_clk);
    reg_write = 0;
    reg_addr = 16'h0000;
    reg_wdata = 0;
    reg_req = 1;
    s = edges + 1;
    acked = 0;
    while (edges < s + k) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1;
        if (edges != s + 3)
          fail($sformatf("%s: the cut read's reg_ack rose at edge s + %0d, expected s + 3", label, edges - s));
      end else if (acked)
        reg_req = 0;
    end
    // the requester abandons a read that the reset cuts
    reg_req = 0;
    if (acked != (k >= 3))
      fail($sformatf("%s: the cut read was %0sacknowledged before the reset", label, acked ? "" : "not "));
    if (lead < 5.0)
      #(5.0 - lead);
    port_reset(hold, first_active);
    read_at_first_edge(label, first_active);
  endtask

  initial begin
    longint first_active;
    // power-up: both resets low from time zero; rst_n rises first, the core leaves reset well
    // before the port does
    repeat (8)
      @(negedge clk);
    rst_n = 1;
    repeat (6)
      @(negedge reg_clk);
    reg_rst_n = 1;
    first_active = edges + 5;
    read_at_first_edge("after power-up", first_active);

    foreach (LEADS[i])
      for (int k = 0; k < PHASES; k++)
        cut_read(k, 4, LEADS[i]);

    // test mode, entered with the port idle and both resets high
    repeat (12)
      @(negedge reg_clk);
    test_mode = 1;
    foreach (LEADS[i])
      for (int k = 0; k < PHASES; k++)
        cut_read(k, 1, LEADS[i]);

    $display("PORTRESET %0d of %0d reads at the first edge after a register-port reset checked",
             reads_checked, READS);
    if (errors == 0 && reads_checked == READS)
      $display("PORTRESET PASS");
    else
      $display("PORTRESET FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20_000;
    $display("PORTRESET ERROR: watchdog, the run did not finish");
    $finish;
  end

endmodule

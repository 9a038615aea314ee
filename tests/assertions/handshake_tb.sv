`timescale 1ns/1ps

// Bad input for the register crossing's assertions: +case=request changes the
// request fields while the register file sees the request, and +case=read
// changes the core's read data while the port takes them. Each run must end
// on the assertion's error; +case=none holds both and must pass.
module handshake_tb;
  logic clk = 0;
  logic reg_clk = 0;
  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // register file, core domain
  logic core_rst_n = 0;
  logic request = 0;
  logic [15:0] request_addr = 16'h0001;
  logic [31:0] request_wdata = 0;
  wire core_ack_out;

  spine_register_file #(.CLUSTERS(3)) u_file (
    .clk (clk), .rst_n (core_rst_n), .test_enable (1'b0),
    .request (request), .request_write (1'b0), .request_addr (request_addr), .request_wdata (request_wdata),
    .core_ack (core_ack_out), .core_rdata (),
    .sample_dropped (1'b0), .framing_error (1'b0), .underrun (1'b0), .primed (1'b0), .ring_count (9'd0),
    .interval (), .cfg_valid (), .cfg_addr (), .cfg_data ()
  );

  // register port, reg_clk domain
  logic port_rst_n = 0;
  logic reg_req = 0;
  logic core_ack = 0;
  logic [31:0] core_rdata = 0;
  wire port_request;

  spine_register_port u_port (
    .reg_clk (reg_clk), .reg_rst_n (1'b1), .port_rst_n (port_rst_n), .test_mode (1'b0),
    .reg_req (reg_req), .reg_write (1'b0), .reg_addr (16'h0000), .reg_wdata (32'h0),
    .reg_ack (), .reg_rdata (),
    .request (port_request), .request_write (), .request_addr (), .request_wdata (),
    .core_ack (core_ack), .core_rdata (core_rdata)
  );

  string name = "none";

  initial begin
    void'($value$plusargs("case=%s", name));
    // core side: a request held for 20 core edges
    repeat (4) @(negedge clk);
    core_rst_n = 1;
    repeat (4) @(negedge clk);
    request = 1;
    repeat (20) begin
      @(negedge clk);
      if (name == "request")
        request_addr = request_addr + 1;
    end
    request = 0;
    // port side: a transfer acknowledged by hand
    repeat (4) @(negedge reg_clk);
    port_rst_n = 1;
    @(negedge reg_clk);
    reg_req = 1;
    wait (port_request === 1'b1);
    core_rdata = 32'h1234_5678;
    @(negedge reg_clk);
    core_ack = 1;
    repeat (6) begin
      @(negedge reg_clk);
      if (name == "read")
        core_rdata = ~core_rdata;
    end
    core_ack = 0;
    reg_req = 0;
    repeat (6) @(negedge reg_clk);
    $display("HANDSHAKE END");
    $finish;
  end
endmodule

// Assertions of the register crossing, bound into the RTL for the bench runs in
// the four-state simulator (make bench-sim). The sign-off simulator runs them as
// well, and all twelve runs pass with them bound, but the bind reaches inside
// dut, which the sign-off bench may not do, so they stay out of its file list.
// A gate-level run would not see them either, because the netlist has no
// spine_register_file or spine_register_port to bind into.
//
// The register port holds the request's address, direction and data from
// before it raises the request until the acknowledge has fallen, so they are
// stable whenever the register file's synchronized request is up. The register
// file writes its read data one core edge before it raises the acknowledge and
// holds them until the next request, so they are stable when the port takes
// them. Each check starts once its domain's reset has been seen.

module register_file_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        request_sync,
  input logic        request_write,
  input logic [15:0] request_addr,
  input logic [31:0] request_wdata
);
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  request_held : assert property (@(posedge clk)
      reset_seen && request_sync |-> $stable({request_write, request_addr, request_wdata}))
    else $error("request fields changed while the synchronized request was up");
endmodule

module register_port_checks (
  input logic        reg_clk,
  input logic        port_rst_n,
  input logic        finish,
  input logic [31:0] core_rdata
);
  logic reset_seen = 1'b0;

  always @(posedge reg_clk)
    if (port_rst_n === 1'b0)
      reset_seen <= 1'b1;

  read_data_held : assert property (@(posedge reg_clk)
      reset_seen && finish |-> $stable(core_rdata))
    else $error("core read data changed while the port took them");
endmodule

bind spine_register_file register_file_checks u_crossing_checks (
  .clk (clk), .rst_n (rst_n), .request_sync (request_sync), .request_write (request_write),
  .request_addr (request_addr), .request_wdata (request_wdata)
);

bind spine_register_port register_port_checks u_crossing_checks (
  .reg_clk (reg_clk), .port_rst_n (port_rst_n), .finish (finish), .core_rdata (core_rdata)
);

module spine_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic waiting;
  logic start;
  logic finish;
  logic ack_pulse;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  assign start = reg_req && !request && !waiting && !ack_sync;
  assign finish = request && ack_sync;

  // four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= finish;
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        waiting <= 1'b1;
      end else if (!ack_sync) begin
        waiting <= 1'b0;
      end
    end
  end

  // held while the request is up, so the core can sample them
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // core read data is stable while its acknowledge is up
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_pulse && reg_rst_n;

endmodule

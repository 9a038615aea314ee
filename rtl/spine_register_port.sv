module spine_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,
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

  logic request_raised;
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

  assign start = reg_req && !request_raised && !waiting && !ack_sync;
  assign finish = request_raised && ack_sync;

  // four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_raised <= 1'b0;
      waiting <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= finish;
      if (start) begin
        request_raised <= 1'b1;
      end else if (finish) begin
        request_raised <= 1'b0;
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

  // The raw reset closes the request at once, because the synchronized reset
  // clears the flop only at the third edge and the core can leave reset sooner.
  // In test mode the pin resets the port at every edge, and the gate stays
  // open so that the pin, an input of reg_clk there, reaches no clk register.
  assign request = request_raised && (reg_rst_n || test_mode);

  assign reg_ack = ack_pulse && reg_rst_n;

endmodule

module spine_register_file #(
  parameter int CLUSTERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic        sample_dropped,
  input  logic        framing_error,
  input  logic        underrun,
  input  logic        saturated,
  input  logic        primed,
  input  logic [8:0]  ring_count,
  output logic [3:0]  interval,
  output logic [3:0]  cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [19:0] cfg_data
);

  localparam int NC = 4 * CLUSTERS;
  localparam logic [31:0] ID_VALUE = 32'h4243_0000 + CLUSTERS;
  localparam logic [7:0] LATENCY_VALUE = 8'd28;

  logic        request_sync;
  logic        access;
  logic        write;
  logic        config_clk;

  logic [3:0]  cluster;
  logic [1:0]  partition;
  logic [1:0]  slot;
  logic        cluster_valid;
  logic        is_id;
  logic        is_interval;
  logic        is_weight_set;
  logic        is_status;
  logic        is_dropped;
  logic        is_framing;
  logic        is_latency;
  logic        is_delay;
  logic        is_weight;
  logic [1:0]  kind;
  logic [31:0] read_value;

  logic [3:0]  weight_set;
  logic [9:0]  delay [NC];
  logic        underrun_flag;
  logic        saturated_flag;
  logic [15:0] dropped;
  logic [15:0] framing;

  // request crossing
  // This synchronizer is kept out of the core reset because the acknowledge
  // must follow the real request level through a core reset.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !core_ack && rst_n;
  assign write = access && request_write;

  // A core reset clears the acknowledge only once the request has fallen,
  // so a transfer acknowledged before the reset still completes.
  always_ff @(posedge clk) begin
    core_ack <= request_sync && (core_ack || rst_n);
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // address decode
  assign cluster = request_addr[3:0];
  assign partition = 2'(cluster / 4'(CLUSTERS));
  assign slot = 2'(cluster % 4'(CLUSTERS));
  assign cluster_valid = cluster < 4'(NC);
  assign is_id = request_addr == 16'h0000;
  assign is_interval = request_addr == 16'h0001;
  assign is_weight_set = request_addr == 16'h0002;
  assign is_status = request_addr == 16'h0003;
  assign is_dropped = request_addr == 16'h0004;
  assign is_framing = request_addr == 16'h0005;
  assign is_latency = request_addr == 16'h0006;
  assign is_delay = request_addr[15:4] == 12'h010 && cluster_valid;
  assign is_weight = request_addr[15:12] == 4'h1 && cluster_valid;

  always_comb begin
    kind = 2'd0;
    if (is_weight) begin
      kind = 2'd1;
    end
    if (is_weight_set) begin
      kind = 2'd2;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_interval) begin
      read_value[3:0] = interval;
    end
    if (is_weight_set) begin
      read_value[3:0] = weight_set;
    end
    if (is_status) begin
      read_value[0] = underrun_flag;
      read_value[1] = primed;
      read_value[2] = ring_count[8];
      read_value[3] = saturated_flag;
      read_value[24:16] = ring_count;
    end
    if (is_dropped) begin
      read_value[15:0] = dropped;
    end
    if (is_framing) begin
      read_value[15:0] = framing;
    end
    if (is_latency) begin
      read_value[7:0] = LATENCY_VALUE;
    end
    for (int c = 0; c < NC; c++) begin
      if (is_delay && cluster == 4'(c)) begin
        read_value[9:0] = delay[c];
      end
    end
  end

  // configuration registers
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      interval <= '0;
      weight_set <= '0;
      for (int c = 0; c < NC; c++) begin
        delay[c] <= '0;
      end
    end else begin
      if (write && is_interval) begin
        interval <= request_wdata[3:0] > 4'd10 ? 4'd10 : request_wdata[3:0];
      end
      if (write && is_weight_set) begin
        weight_set <= request_wdata[3:0];
      end
      for (int c = 0; c < NC; c++) begin
        if (write && is_delay && cluster == 4'(c)) begin
          delay[c] <= request_wdata[9:0];
        end
      end
    end
  end

  // configuration bus
  always_ff @(posedge config_clk) begin
    cfg_addr <= {kind, is_weight ? request_addr[11:4] : 8'h00, slot};
    case (kind)
      2'd1: cfg_data <= {request_wdata[25:16], request_wdata[9:0]};
      2'd2: cfg_data <= {16'h0000, request_wdata[3:0]};
      default: cfg_data <= {10'h000, request_wdata[9:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (write && is_weight_set) begin
      cfg_valid <= 4'b1111;
    end else if (write && (is_delay || is_weight)) begin
      cfg_valid <= 4'b0001 << partition;
    end else begin
      cfg_valid <= '0;
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_flag <= 1'b0;
    end else if (underrun) begin
      underrun_flag <= 1'b1;
    end else if (write && is_status && request_wdata[0]) begin
      underrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_flag <= 1'b0;
    end else if (saturated) begin
      saturated_flag <= 1'b1;
    end else if (write && is_status && request_wdata[3]) begin
      saturated_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (write && is_dropped) begin
      dropped <= '0;
    end else if (sample_dropped && dropped != 16'hffff) begin
      dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= '0;
    end else if (write && is_framing) begin
      framing <= '0;
    end else if (framing_error && framing != 16'hffff) begin
      framing <= framing + 16'd1;
    end
  end

endmodule

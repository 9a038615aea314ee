module partition_weight_store #(
  parameter int CLUSTERS = 3
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      sample_valid,
  input  logic                      config_valid,
  input  logic [11:0]               config_addr,
  input  logic [19:0]               config_data,
  output logic                      weight_valid,
  output logic [CLUSTERS-1:0][19:0] weight
);

  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_SET = 2'd2;

  logic [3:0]       weight_set;
  logic [3:0]       active_set;
  logic             reading;
  logic [3:0]       probe;
  logic             read_done;
  logic             read_macro;
  logic [1:0][63:0] read_data;
  logic [63:0]      read_word;

  logic [3:0]  write_set;
  logic [3:0]  write_probe;
  logic [1:0]  write_slot;
  logic        write_request;
  logic        write_pending;
  logic        collision;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // weight set, latched at the probe 0 read for the whole frame
  always_ff @(posedge clk) begin
    if (!reset_n)
      weight_set <= '0;
    else if (config_valid && config_addr[11:10] == KIND_SET)
      weight_set <= config_data[3:0];
  end

  // one read a cycle, probes 0 to 15
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      probe <= '0;
      active_set <= '0;
    end else if (sample_valid) begin
      reading <= 1'b1;
      probe <= '0;
      active_set <= weight_set;
    end else if (reading) begin
      reading <= probe != 4'd15;
      probe <= probe + 4'd1;
    end
  end

  // weight write, held one cycle when it meets the read of its word
  assign write_set = config_addr[9:6];
  assign write_probe = config_addr[5:2];
  assign write_slot = config_addr[1:0];
  assign write_request = config_valid && config_addr[11:10] == KIND_WEIGHT && 32'(write_slot) < CLUSTERS;
  assign collision = reading && active_set == write_set && probe == write_probe;

  // address and data stay in the configuration registers until the next
  // transfer, which is a whole register-port access later, far more than the
  // three cycles that a held write needs.
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_pending <= 1'b0;
    else
      write_pending <= write_request | (write_pending & collision);
  end

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int s = 0; s < CLUSTERS; s++) begin
      write_data[20*s +: 20] = config_data;
      write_mask[20*s +: 20] = {20{write_slot == 2'(s)}};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    regfile_128x64 u_regfile (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (reading && active_set[3] == 1'(m)),
      .read_address  ({active_set[2:0], probe}),
      .read_data     (read_data[m]),
      .write_enable  (write_pending && !collision && write_set[3] == 1'(m)),
      .write_address ({write_set[2:0], write_probe}),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // weights registered ahead of the multipliers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      read_done <= reading;
      weight_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= active_set[3];
  end

  assign read_word = read_macro ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < CLUSTERS; s++)
      weight[s] <= read_word[20*s +: 20];
  end

endmodule

module partition_delay_line #(
  parameter int CLUSTERS = 3
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      sample_valid,
  input  logic [23:0]               sample,
  input  logic                      config_valid,
  input  logic [11:0]               config_addr,
  input  logic [19:0]               config_data,
  output logic [CLUSTERS-1:0][23:0] tap
);

  localparam logic [1:0] KIND_DELAY = 2'd0;

  logic [CLUSTERS-1:0][9:0]  delay;
  logic [CLUSTERS-1:0]       bypass;
  logic [CLUSTERS+1:0]       phase;
  logic [9:0]                index;
  logic                      wrapped;
  logic [23:0]               holding;
  logic                      holding_clk;

  logic [9:0] read_delay;
  logic [9:0] source;
  logic       read_step;
  logic       read_bypass;
  logic       read_zero;
  logic       read_holding;
  logic       read_memory;

  logic [1:0]       memory_enable;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic [63:0]      memory_write_data;
  logic [1:0][63:0] memory_read_data;

  logic        fetch_bypass;
  logic        fetch_zero;
  logic        fetch_holding;
  logic        fetch_macro;
  logic        fetch_half;
  logic        capture_bypass;
  logic        capture_zero;
  logic        capture_holding;
  logic        capture_macro;
  logic        capture_half;
  logic [63:0] word;
  logic [23:0] fetched;

  // delay configuration
  for (genvar s = 0; s < CLUSTERS; s++) begin : g_delay
    logic       load;
    logic       delay_clk;
    logic [9:0] value;

    assign load = config_valid && config_addr[11:10] == KIND_DELAY && config_addr[1:0] == 2'(s);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!reset_n)
        value <= '0;
      else
        value <= config_data[9:0];
    end

    assign delay[s] = value;
  end

  // sample index and pair packing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= '0;
      wrapped <= 1'b0;
    end else if (sample_valid) begin
      index <= index + 10'd1;
      if (&index)
        wrapped <= 1'b1;
    end
  end

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (sample_valid & ~index[0]),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= sample;
  end

  // the input register keeps the odd sample until the next one arrives, so the
  // pair needs no write-data register.
  assign memory_write_data = {16'd0, sample, holding};

  // one read per slot in the cycles after the write
  always_ff @(posedge clk) begin
    if (!reset_n)
      phase <= '0;
    else
      phase <= {phase[CLUSTERS:0], sample_valid};
  end

  always_comb begin
    read_delay = '0;
    for (int s = 0; s < CLUSTERS; s++) begin
      if (phase[s])
        read_delay = read_delay | delay[s];
    end
  end

  assign read_step = |phase[CLUSTERS-1:0];
  assign source = index - read_delay;
  assign read_bypass = read_delay == '0;
  assign read_zero = !wrapped && read_delay > index;
  assign read_holding = read_delay == 10'd1 && index[0];
  assign read_memory = read_step && !read_bypass && !read_zero && !read_holding;

  // macro port, the write in the first cycle of a frame and the reads after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_enable <= '0;
      memory_write <= 1'b0;
    end else if (sample_valid) begin
      memory_enable <= {index[0] & index[9], index[0] & ~index[9]};
      memory_write <= 1'b1;
    end else begin
      memory_enable <= {read_memory & source[9], read_memory & ~source[9]};
      memory_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid)
      memory_address <= index[8:1];
    else if (read_step)
      memory_address <= source[8:1];
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    sram_256x64 u_sram (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (memory_enable[m]),
      .write_enable (memory_write),
      .address      (memory_address),
      .write_data   (memory_write_data),
      .read_data    (memory_read_data[m])
    );
  end

  // source of each read, aligned with the macro's read data
  always_ff @(posedge clk) begin
    fetch_bypass <= read_bypass;
    fetch_zero <= read_zero;
    fetch_holding <= read_holding;
    fetch_macro <= source[9];
    fetch_half <= source[0];
    capture_bypass <= fetch_bypass;
    capture_zero <= fetch_zero;
    capture_holding <= fetch_holding;
    capture_macro <= fetch_macro;
    capture_half <= fetch_half;
  end

  assign word = capture_macro ? memory_read_data[1] : memory_read_data[0];

  always_comb begin
    if (capture_zero)
      fetched = '0;
    else if (capture_holding)
      fetched = holding;
    else if (capture_half)
      fetched = word[47:24];
    else
      fetched = word[23:0];
  end

  // delayed samples for the next frame
  for (genvar s = 0; s < CLUSTERS; s++) begin : g_tap
    logic        tap_clk;
    logic [23:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (phase[s + 2]),
      .test_enable (test_enable),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      value <= fetched;
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        bypass[s] <= 1'b1;
      else if (phase[s + 2])
        bypass[s] <= capture_bypass;
    end

    assign tap[s] = bypass[s] ? sample : value;
  end

endmodule

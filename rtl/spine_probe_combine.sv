module spine_probe_combine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       psum_valid,
  input  logic [3:0][47:0] psum_data,
  output logic             word_valid,
  output logic [511:0]     word,
  output logic             word_limited
);

  logic                   partial_valid;
  logic [3:0][47:0]       partial;
  logic                   sum_valid;
  logic [20:0]            sum_i;
  logic [20:0]            sum_q;
  logic [15:0]            probe_i;
  logic [15:0]            probe_q;
  logic                   limit_i;
  logic                   limit_q;
  logic                   limit_seen;
  logic                   last_probe;
  logic                   last_limited;
  logic [3:0]             probe_index;
  logic [15:0]            slot_enable;
  logic [15:0][31:0]      assembly;
  logic                   assembly_done;
  logic                   word_clk;

  // partial-sum registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= &psum_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial <= psum_data;
  end

  // adder, round_6 and shift
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= 21'((27'(signed'(partial[0][23:0])) + 27'(signed'(partial[1][23:0]))
                + 27'(signed'(partial[2][23:0])) + 27'(signed'(partial[3][23:0])) + 27'd32) >> 6);
    sum_q <= 21'((27'(signed'(partial[0][47:24])) + 27'(signed'(partial[1][47:24]))
                + 27'(signed'(partial[2][47:24])) + 27'(signed'(partial[3][47:24])) + 27'd32) >> 6);
  end

  // saturate
  assign limit_i = !(sum_i[20:15] == 6'b000000 || sum_i[20:15] == 6'b111111);
  assign limit_q = !(sum_q[20:15] == 6'b000000 || sum_q[20:15] == 6'b111111);

  always_comb begin
    if (sum_i[20:15] == 6'b000000 || sum_i[20:15] == 6'b111111) begin
      probe_i = sum_i[15:0];
    end else begin
      probe_i = sum_i[20] ? 16'h8000 : 16'h7fff;
    end
    if (sum_q[20:15] == 6'b000000 || sum_q[20:15] == 6'b111111) begin
      probe_q = sum_q[15:0];
    end else begin
      probe_q = sum_q[20] ? 16'h8000 : 16'h7fff;
    end
  end

  // assembly slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_index <= '0;
      assembly_done <= 1'b0;
    end else begin
      assembly_done <= sum_valid && probe_index == 4'd15;
      if (sum_valid) begin
        probe_index <= probe_index + 4'd1;
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : gen_slot
    logic        slot_clk;
    logic [31:0] slot_value;

    assign slot_enable[k] = sum_valid && probe_index == 4'(k);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= {probe_q, probe_i};
    end

    assign assembly[k] = slot_value;
  end

  // limited probes of the word in assembly
  assign last_probe = sum_valid && probe_index == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_seen <= 1'b0;
      last_limited <= 1'b0;
      word_limited <= 1'b0;
    end else begin
      limit_seen <= !last_probe && (limit_seen || (sum_valid && (limit_i || limit_q)));
      last_limited <= last_probe && (limit_seen || (sum_valid && (limit_i || limit_q)));
      word_limited <= last_limited;
    end
  end

  // word register
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (assembly_done),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= assembly;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= assembly_done;
    end
  end

endmodule

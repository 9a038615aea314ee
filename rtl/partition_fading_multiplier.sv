module partition_fading_multiplier (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic [23:0] tap,
  input  logic [31:0] coefficient,
  output logic [33:0] faded
);

  logic             first_valid;
  logic             second_valid;
  logic             first_clk;
  logic             second_clk;
  logic             faded_clk;
  logic [3:0][11:0] left;
  logic [3:0][15:0] right;
  logic [3:0][19:0] high;
  logic [3:0][19:0] low;
  logic [3:0][27:0] product;
  logic [28:0]      real_sum;
  logic [28:0]      imag_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= sample_valid;
      second_valid <= first_valid;
    end
  end

  // terms re*re, im*im, re*im, im*re
  assign left = {tap[23:12], tap[11:0], tap[23:12], tap[11:0]};
  assign right = {coefficient[15:0], coefficient[31:16], coefficient[31:16], coefficient[15:0]};

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  // the coefficient is split into a signed high byte and an unsigned low byte,
  // so each stage holds a 12 by 8 product or one 28-bit add.
  for (genvar t = 0; t < 4; t++) begin : g_term
    logic signed [19:0] high_product;
    logic signed [19:0] low_product;

    assign high_product = $signed(left[t]) * $signed(right[t][15:8]);
    assign low_product = $signed(left[t]) * $signed({1'b0, right[t][7:0]});

    always_ff @(posedge first_clk) begin
      high[t] <= high_product;
      low[t] <= low_product;
    end

    always_ff @(posedge second_clk) begin
      product[t] <= (28'($signed(high[t])) << 8) + 28'($signed(low[t]));
    end
  end

  // round_12 and hold for the frame
  assign real_sum = 29'($signed(product[0])) - 29'($signed(product[1])) + 29'd2048;
  assign imag_sum = 29'($signed(product[2])) + 29'($signed(product[3])) + 29'd2048;

  clock_gate u_faded_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (test_enable),
    .gated_clk   (faded_clk)
  );

  always_ff @(posedge faded_clk) begin
    faded <= {imag_sum[28:12], real_sum[28:12]};
  end

endmodule

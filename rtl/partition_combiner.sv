module partition_combiner #(
  parameter int CLUSTERS = 3
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      weight_valid,
  input  logic [CLUSTERS-1:0][19:0] weight,
  input  logic [CLUSTERS-1:0][33:0] faded,
  output logic                      sum_valid,
  output logic [47:0]               sum
);

  logic                      product_valid;
  logic                      term_valid;
  logic [CLUSTERS-1:0][27:0] slot_real;
  logic [CLUSTERS-1:0][27:0] slot_imag;
  logic [28:0]               real_total;
  logic [28:0]               imag_total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
      term_valid <= product_valid;
      sum_valid <= term_valid;
    end
  end

  // the weight is split into a signed high half and an unsigned low half of
  // five bits each, and the halves are added in the next stage.
  for (genvar s = 0; s < CLUSTERS; s++) begin : g_slot
    logic [3:0][16:0] left;
    logic [3:0][9:0]  right;
    logic [3:0][21:0] high;
    logic [3:0][21:0] low;
    logic [3:0][27:0] aligned;

    // terms re*re, im*im, re*im, im*re
    assign left = {faded[s][33:17], faded[s][16:0], faded[s][33:17], faded[s][16:0]};
    assign right = {weight[s][9:0], weight[s][19:10], weight[s][19:10], weight[s][9:0]};

    for (genvar t = 0; t < 4; t++) begin : g_term
      logic signed [21:0] high_product;
      logic signed [21:0] low_product;

      assign high_product = $signed(left[t]) * $signed(right[t][9:5]);
      assign low_product = $signed(left[t]) * $signed({1'b0, right[t][4:0]});
      assign aligned[t] = (28'($signed(high[t])) << 5) + 28'($signed(low[t]));

      always_ff @(posedge clk) begin
        high[t] <= high_product;
        low[t] <= low_product;
      end
    end

    always_ff @(posedge clk) begin
      slot_real[s] <= aligned[0] - aligned[1];
      slot_imag[s] <= aligned[2] + aligned[3];
    end
  end

  // sum of the slots and round_5
  always_comb begin
    real_total = 29'd16;
    imag_total = 29'd16;
    for (int s = 0; s < CLUSTERS; s++) begin
      real_total = real_total + 29'($signed(slot_real[s]));
      imag_total = imag_total + 29'($signed(slot_imag[s]));
    end
  end

  always_ff @(posedge clk) begin
    sum <= {imag_total[28:5], real_total[28:5]};
  end

endmodule

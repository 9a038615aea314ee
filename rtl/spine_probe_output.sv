module spine_probe_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [511:0] word,
  output logic         probe_valid,
  output logic [511:0] probe_data
);

  logic valid;
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    probe_data <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= word_valid;
    end
  end

  assign probe_valid = valid && port_rst_n;

endmodule

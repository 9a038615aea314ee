module partition_output_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sum_valid,
  input  logic [47:0] sum,
  output logic        psum_valid,
  output logic [47:0] psum_data
);

  always_ff @(posedge clk) begin
    if (!reset_n)
      psum_valid <= 1'b0;
    else
      psum_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    psum_data <= sum;
  end

endmodule

module spine_sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  output logic        sample_valid,
  output logic [23:0] sample_data,
  output logic        sample_dropped
);

  logic       ready;
  logic [3:0] spacing;
  logic       accept;

  assign accept = smp_valid && ready;
  assign sample_dropped = smp_valid && !ready;

  // sixteen-cycle spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      ready <= 1'b1;
      spacing <= '0;
    end else begin
      sample_valid <= accept;
      if (accept) begin
        ready <= 1'b0;
        spacing <= 4'd15;
      end else if (!ready) begin
        ready <= spacing == 4'd1;
        spacing <= spacing - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_data <= smp_data;
    end
  end

endmodule

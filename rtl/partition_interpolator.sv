module partition_interpolator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic        stage,
  input  logic        update,
  input  logic [31:0] point,
  output logic [31:0] coefficient
);

  logic             prime;
  logic [31:0]      staged;
  logic [31:0]      target;
  logic [1:0][16:0] step;
  logic [3:0]       interval;
  logic [1:0][25:0] accumulator;
  logic [1:0][25:0] advanced;
  logic [1:0][25:0] restart;
  logic [31:0]      stepped;
  logic             staged_clk;
  logic             target_clk;
  logic             accumulator_clk;

  assign prime = point[4];

  // next point
  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (stage | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!reset_n)
      staged <= '0;
    else
      staged <= point;
  end

  // interval start, taking u from the update
  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (update | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!reset_n) begin
      target <= '0;
      step <= '0;
      interval <= '0;
    end else begin
      target <= staged;
      interval <= point[3:0];
      for (int c = 0; c < 2; c++) begin
        if (prime)
          step[c] <= '0;
        else
          step[c] <= 17'($signed(staged[16*c +: 16])) - 17'($signed(target[16*c +: 16]));
      end
    end
  end

  // accumulator, one step per sample
  for (genvar c = 0; c < 2; c++) begin : g_component
    assign advanced[c] = accumulator[c] + 26'($signed(step[c]));
    assign restart[c] = 26'($signed(target[16*c +: 16])) << point[3:0];
    assign stepped[16*c +: 16] = 16'($signed(advanced[c]) >>> interval);
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (sample_valid | update | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  // an update replaces the accumulator even when a sample arrives with it,
  // because that sample already used the coefficient before the update.
  always_ff @(posedge accumulator_clk) begin
    if (!reset_n) begin
      accumulator <= '0;
      coefficient <= '0;
    end else if (update && prime) begin
      accumulator <= '0;
      coefficient <= '0;
    end else if (update) begin
      accumulator <= restart;
      coefficient <= target;
    end else begin
      accumulator <= advanced;
      coefficient <= stepped;
    end
  end

endmodule

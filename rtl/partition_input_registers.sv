module partition_input_registers #(
  parameter int CLUSTERS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              smp_valid,
  input  logic [23:0]       smp_data,
  input  logic              coef_valid,
  input  logic [1:0]        coef_slot,
  input  logic [31:0]       coef_data,
  input  logic              coef_update,
  input  logic              cfg_valid,
  input  logic [11:0]       cfg_addr,
  input  logic [19:0]       cfg_data,
  output logic [CLUSTERS:0] reset_n,
  output logic              sample_valid,
  output logic [23:0]       sample,
  output logic              stage,
  output logic              update,
  output logic [1:0]        stage_slot,
  output logic [31:0]       point,
  output logic              config_valid,
  output logic [11:0]       config_addr,
  output logic [19:0]       config_data
);

  logic sample_clk;
  logic point_clk;
  logic config_clk;

  // one reset copy per interpolator, the last for the control logic
  always_ff @(posedge clk) begin
    reset_n <= {(CLUSTERS + 1){rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n[CLUSTERS]) begin
      sample_valid <= 1'b0;
      stage <= 1'b0;
      update <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      stage <= coef_valid;
      update <= coef_update;
      config_valid <= cfg_valid;
    end
  end

  // data registers hold until the next transfer
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= smp_data;
  end

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (coef_valid | coef_update),
    .test_enable (test_enable),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    stage_slot <= coef_slot;
    point <= coef_data;
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_addr <= cfg_addr;
    config_data <= cfg_data;
  end

endmodule

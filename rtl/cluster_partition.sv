module cluster_partition #(
  parameter int CLUSTERS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [23:0]  smp_data,
  input  logic         coef_valid,
  input  logic [1:0]   coef_slot,
  input  logic [31:0]  coef_data,
  input  logic         coef_update,
  input  logic         cfg_valid,
  input  logic [11:0]  cfg_addr,
  input  logic [19:0]  cfg_data,
  output logic         psum_valid,
  output logic [47:0]  psum_data,
  input  logic [256:0] probe_in,
  output logic [256:0] probe_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                      test_enable;
  logic [CLUSTERS:0]         reset_n;
  logic                      sample_valid;
  logic [23:0]               sample;
  logic                      stage;
  logic                      update;
  logic [1:0]                stage_slot;
  logic [31:0]               point;
  logic                      config_valid;
  logic [11:0]               config_addr;
  logic [19:0]               config_data;
  logic [CLUSTERS-1:0][23:0] tap;
  logic [CLUSTERS-1:0][31:0] coefficient;
  logic [CLUSTERS-1:0][33:0] faded;
  logic                      weight_valid;
  logic [CLUSTERS-1:0][19:0] weight;
  logic                      sum_valid;
  logic [47:0]               sum;

  assign test_enable = test_mode | scan_en;

  partition_input_registers #(
    .CLUSTERS (CLUSTERS)
  ) u_inputs (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .coef_valid   (coef_valid),
    .coef_slot    (coef_slot),
    .coef_data    (coef_data),
    .coef_update  (coef_update),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .reset_n      (reset_n),
    .sample_valid (sample_valid),
    .sample       (sample),
    .stage        (stage),
    .update       (update),
    .stage_slot   (stage_slot),
    .point        (point),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data)
  );

  partition_delay_line #(
    .CLUSTERS (CLUSTERS)
  ) u_delay_line (
    .clk          (clk),
    .reset_n      (reset_n[CLUSTERS]),
    .test_enable  (test_enable),
    .sample_valid (sample_valid),
    .sample       (sample),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .tap          (tap)
  );

  for (genvar s = 0; s < CLUSTERS; s++) begin : g_slot
    partition_interpolator u_interpolator (
      .clk          (clk),
      .reset_n      (reset_n[s]),
      .test_enable  (test_enable),
      .sample_valid (sample_valid),
      .stage        (stage && stage_slot == 2'(s)),
      .update       (update),
      .point        (point),
      .coefficient  (coefficient[s])
    );

    partition_fading_multiplier u_fading (
      .clk          (clk),
      .reset_n      (reset_n[s]),
      .test_enable  (test_enable),
      .sample_valid (sample_valid),
      .tap          (tap[s]),
      .coefficient  (coefficient[s]),
      .faded        (faded[s])
    );
  end

  partition_weight_store #(
    .CLUSTERS (CLUSTERS)
  ) u_weight_store (
    .clk          (clk),
    .reset_n      (reset_n[CLUSTERS]),
    .test_enable  (test_enable),
    .sample_valid (sample_valid),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .weight_valid (weight_valid),
    .weight       (weight)
  );

  partition_combiner #(
    .CLUSTERS (CLUSTERS)
  ) u_combiner (
    .clk          (clk),
    .reset_n      (reset_n[CLUSTERS]),
    .weight_valid (weight_valid),
    .weight       (weight),
    .faded        (faded),
    .sum_valid    (sum_valid),
    .sum          (sum)
  );

  partition_output_registers u_outputs (
    .clk        (clk),
    .reset_n    (reset_n[CLUSTERS]),
    .sum_valid  (sum_valid),
    .sum        (sum),
    .psum_valid (psum_valid),
    .psum_data  (psum_data)
  );

  // the feedthrough is buffered in the layout, never registered
  assign probe_out = probe_in;

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule

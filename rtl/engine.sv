module engine #(
  parameter int CLUSTERS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [23:0]  smp_data,
  input  logic         coef_tvalid,
  input  logic [63:0]  coef_tdata,
  input  logic         coef_tlast,
  output logic         coef_tready,
  output logic         probe_valid,
  output logic [511:0] probe_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  logic                       test_enable;
  logic                       core_rst_n;
  logic                       port_rst_n;

  logic                       request;
  logic                       request_write;
  logic [15:0]                request_addr;
  logic [31:0]                request_wdata;
  logic                       core_ack;
  logic [31:0]                core_rdata;
  logic [3:0]                 interval;
  logic [3:0]                 cfg_valid;
  logic [11:0]                cfg_addr;
  logic [19:0]                cfg_data;

  logic                       sample_valid;
  logic [23:0]                sample_data;
  logic                       sample_dropped;

  logic                       point_request;
  logic                       point_read;
  logic [8:0]                 ring_count;
  logic                       framing_error;
  logic                       primed;
  logic                       underrun;
  logic                       word_limited;
  logic [CLUSTERS-1:0]        table_enable;
  logic [CLUSTERS-1:0]        table_write;
  logic [7:0]                 table_address;
  logic [127:0]               table_write_data;
  logic [CLUSTERS-1:0][127:0] table_read_data;

  logic                       coef_valid;
  logic [1:0]                 coef_slot;
  logic                       coef_update;
  logic [3:0][31:0]           coef_data;

  logic [3:0]                 psum_valid;
  logic [3:0][47:0]           psum_data;
  logic                       word_valid;
  logic [511:0]               word;
  logic [256:0]               north_half;
  logic [256:0]               south_half;

  assign test_enable = test_mode || scan_en;

  // resets
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (port_rst_n)
  );

  // register port
  spine_register_port u_register_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .port_rst_n    (port_rst_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  spine_register_file #(
    .CLUSTERS (CLUSTERS)
  ) u_register_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .sample_dropped (sample_dropped),
    .framing_error  (framing_error),
    .underrun       (underrun),
    .saturated      (word_limited),
    .primed         (primed),
    .ring_count     (ring_count),
    .interval       (interval),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  // samples
  spine_sample_input u_sample_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_dropped (sample_dropped)
  );

  // coefficients
  spine_coef_stream #(
    .CLUSTERS (CLUSTERS)
  ) u_coef_stream (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_n),
    .coef_tvalid      (coef_tvalid),
    .coef_tdata       (coef_tdata),
    .coef_tlast       (coef_tlast),
    .coef_tready      (coef_tready),
    .point_request    (point_request),
    .point_read       (point_read),
    .ring_count       (ring_count),
    .framing_error    (framing_error),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data)
  );

  for (genvar s = 0; s < CLUSTERS; s++) begin : gen_table
    sram_256x128 u_table (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (table_enable[s]),
      .write       (table_write[s]),
      .address     (table_address),
      .write_data  (table_write_data),
      .read_data   (table_read_data[s])
    );
  end

  spine_coef_broadcast #(
    .CLUSTERS (CLUSTERS)
  ) u_coef_broadcast (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .sample_valid    (sample_valid),
    .ring_count      (ring_count),
    .interval        (interval),
    .point_request   (point_request),
    .point_read      (point_read),
    .table_read_data (table_read_data),
    .primed          (primed),
    .underrun        (underrun),
    .coef_valid      (coef_valid),
    .coef_slot       (coef_slot),
    .coef_update     (coef_update),
    .coef_data       (coef_data)
  );

  // partitions
  // Only the east pair's feedthroughs carry the probe word. The west pair's
  // are tied low and left open.
  cluster_partition u_partition0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (sample_valid),
    .smp_data    (sample_data),
    .coef_valid  (coef_valid),
    .coef_slot   (coef_slot),
    .coef_data   (coef_data[0]),
    .coef_update (coef_update),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[0]),
    .probe_in    ('0),
    .probe_out   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  cluster_partition u_partition1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (sample_valid),
    .smp_data    (sample_data),
    .coef_valid  (coef_valid),
    .coef_slot   (coef_slot),
    .coef_data   (coef_data[1]),
    .coef_update (coef_update),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[1]),
    .probe_in    ('0),
    .probe_out   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  cluster_partition u_partition2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (sample_valid),
    .smp_data    (sample_data),
    .coef_valid  (coef_valid),
    .coef_slot   (coef_slot),
    .coef_data   (coef_data[2]),
    .coef_update (coef_update),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[2]),
    .probe_in    ({word_valid, word[255:0]}),
    .probe_out   (north_half),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  cluster_partition u_partition3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (sample_valid),
    .smp_data    (sample_data),
    .coef_valid  (coef_valid),
    .coef_slot   (coef_slot),
    .coef_data   (coef_data[3]),
    .coef_update (coef_update),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[3]),
    .probe_in    ({1'b0, word[511:256]}),
    .probe_out   (south_half),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // probe word
  spine_probe_combine u_probe_combine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .psum_valid  (psum_valid),
    .psum_data   (psum_data),
    .word_valid  (word_valid),
    .word        (word),
    .word_limited (word_limited)
  );

  spine_probe_output u_probe_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (rst_n),
    .test_enable (test_enable),
    .word_valid  (north_half[256]),
    .word        ({south_half[255:0], north_half[255:0]}),
    .probe_valid (probe_valid),
    .probe_data  (probe_data)
  );

  // spine chains are stitched after synthesis
  assign scan_out[10:8] = '0;

endmodule

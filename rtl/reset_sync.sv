module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // release synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The two plain stages make the assertion synchronous as well, because the
  // output drives synchronous resets and must never change between edges.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  assign sync_rst_n = test_mode ? rst_n : assert_stage[1];

endmodule

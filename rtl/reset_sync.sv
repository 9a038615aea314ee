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

  // Test bypass: in test mode the reset pin drives the reset directly. The
  // multiplexer is built from two kit cells so that synthesis cannot merge it
  // with the reset gating behind it; with test_mode held at 0 the raw reset
  // then reaches only the synchronizer.
  logic functional;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (assert_stage[1]),
    .Y  (sync_rst_n)
  );

endmodule

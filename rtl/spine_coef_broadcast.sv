module spine_coef_broadcast #(
  parameter int CLUSTERS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       sample_valid,
  input  logic [8:0]                 ring_count,
  input  logic [3:0]                 interval,
  output logic                       point_request,
  input  logic                       point_read,
  input  logic [CLUSTERS-1:0][127:0] table_read_data,
  output logic                       primed,
  output logic                       underrun,
  output logic                       coef_valid,
  output logic [1:0]                 coef_slot,
  output logic                       coef_update,
  output logic [3:0][31:0]           coef_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    STAGE,
    UPDATE
  } state_t;

  state_t                      state;
  logic                        priming;
  logic                        prime_op;
  logic                        prime_flag;
  logic [1:0]                  slot;
  logic [9:0]                  sample_count;
  logic [9:0]                  last_sample;
  logic                        counted;
  logic                        boundary;
  logic                        lane_clk;
  logic                        data_clk;
  logic [CLUSTERS-1:0][127:0]  lane;

  // interval count
  // A sample in the same cycle as the priming update precedes it and uses the
  // old state, so counting starts the cycle after the update leaves.
  assign counted = sample_valid && primed;
  assign boundary = counted && sample_count == last_sample;
  assign underrun = state == IDLE && boundary && ring_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (boundary) begin
      sample_count <= '0;
    end else if (counted) begin
      sample_count <= sample_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sample <= '0;
    end else if (state == UPDATE) begin
      last_sample <= 10'((11'd1 << interval) - 11'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (coef_update && !prime_flag) begin
      primed <= 1'b1;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      priming <= 1'b0;
      prime_op <= 1'b0;
      point_request <= 1'b0;
      slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (!priming && !primed && ring_count >= 9'd2) begin
            state <= READ;
            priming <= 1'b1;
            prime_op <= 1'b1;
            point_request <= 1'b1;
          end else if (boundary && ring_count != '0) begin
            state <= READ;
            point_request <= 1'b1;
          end else if (boundary) begin
            state <= UPDATE;
          end
        end
        READ: begin
          if (point_read) begin
            state <= CAPTURE;
            point_request <= 1'b0;
          end
        end
        CAPTURE: begin
          state <= STAGE;
          slot <= '0;
        end
        STAGE: begin
          slot <= slot + 2'd1;
          if (slot == 2'(CLUSTERS - 1)) begin
            state <= UPDATE;
          end
        end
        // update or prime
        default: begin
          prime_op <= 1'b0;
          if (prime_op) begin
            state <= READ;
            point_request <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // lane registers
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane <= table_read_data;
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_update <= 1'b0;
      prime_flag <= 1'b0;
      coef_slot <= '0;
    end else begin
      coef_valid <= state == STAGE;
      coef_update <= state == UPDATE;
      prime_flag <= state == UPDATE && prime_op;
      coef_slot <= slot;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (state == STAGE || state == UPDATE),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (state == UPDATE) begin
        coef_data[p] <= {27'd0, prime_op, interval};
      end else begin
        for (int s = 0; s < CLUSTERS; s++) begin
          if (slot == 2'(s)) begin
            coef_data[p] <= lane[s][32 * p +: 32];
          end
        end
      end
    end
  end

endmodule

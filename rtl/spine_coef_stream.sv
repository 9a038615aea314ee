module spine_coef_stream #(
  parameter int CLUSTERS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                coef_tvalid,
  input  logic [63:0]         coef_tdata,
  input  logic                coef_tlast,
  output logic                coef_tready,
  input  logic                point_request,
  output logic                point_read,
  output logic [8:0]          ring_count,
  output logic                framing_error,
  output logic [CLUSTERS-1:0] table_enable,
  output logic [CLUSTERS-1:0] table_write,
  output logic [7:0]          table_address,
  output logic [127:0]        table_write_data
);

  localparam logic [2:0] LAST_BEAT = 3'(2 * CLUSTERS - 1);

  logic        ready;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [63:0] pair;
  logic [2:0]  beat_index;
  logic        discard;
  logic        final_beat;
  logic        write_now;
  logic        commit;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [2:0]  index_after;
  logic        discard_after;
  logic        taking_final;
  logic [8:0]  count_after;

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= coef_tvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= coef_tlast;
    beat_data <= coef_tdata;
  end

  // framing
  assign final_beat = beat_index == LAST_BEAT;
  assign commit = beat_valid && !discard && beat_last && final_beat;
  assign framing_error = beat_valid && !discard && (beat_last != final_beat);

  // After a reset or a missing coef_tlast, beats are discarded through the
  // next coef_tlast. The reset value of discard swallows the host's flush beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      beat_index <= '0;
    end else if (beat_valid) begin
      if (discard) begin
        discard <= !beat_last;
      end else if (beat_last) begin
        beat_index <= '0;
      end else if (final_beat) begin
        discard <= 1'b1;
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0]) begin
      pair <= beat_data;
    end
  end

  // table access
  // Writes to the point under construction are harmless until it is
  // committed, so a dropped point needs no write suppression.
  assign write_now = beat_valid && !discard && beat_index[0];
  assign point_read = point_request && !write_now;
  assign table_address = point_read ? read_pointer : write_pointer;
  assign table_write_data = {beat_data, pair};

  always_comb begin
    for (int s = 0; s < CLUSTERS; s++) begin
      table_write[s] = write_now && beat_index[2:1] == 2'(s);
      table_enable[s] = table_write[s] || point_read;
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (commit) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (point_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (commit && !point_read) begin
        ring_count <= ring_count + 9'd1;
      end else if (point_read && !commit) begin
        ring_count <= ring_count - 9'd1;
      end
    end
  end

  // framing of the beat that the port offers now
  always_comb begin
    index_after = beat_index;
    discard_after = discard;
    if (beat_valid) begin
      if (discard) begin
        discard_after = !beat_last;
      end else if (beat_last) begin
        index_after = '0;
      end else if (final_beat) begin
        discard_after = 1'b1;
        index_after = '0;
      end else begin
        index_after = beat_index + 3'd1;
      end
    end
  end

  assign taking_final = coef_tvalid && ready && coef_tlast && !discard_after && index_after == LAST_BEAT;

  always_comb begin
    count_after = ring_count;
    if (commit && !point_read) begin
      count_after = ring_count + 9'd1;
    end else if (point_read && !commit) begin
      count_after = ring_count - 9'd1;
    end
  end

  // ready
  // Ready is registered, so it falls at the edge that takes the last beat of
  // the 256th point, one edge before that point is committed. It also falls
  // while a table read waits for the single port. Its reset value is high and
  // the core reset masks it, so the first beat can be taken at the first edge
  // after the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= !count_after[8] && !(count_after == 9'd255 && taking_final) && !point_request;
    end
  end

  assign coef_tready = ready && rst_n && port_rst_n;

endmodule

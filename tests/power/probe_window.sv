`timescale 1ns/1ps

// first and last probe word of a run, for the power window
module probe_window (
  input logic clk,
  input logic probe_valid
);

  realtime first_word = -1.0;
  realtime last_word = -1.0;

  always @(posedge clk) begin
    if (probe_valid) begin
      if (first_word < 0.0) first_word = $realtime;
      last_word = $realtime;
    end
  end

  final $display("WINDOW first_ns %.1f last_ns %.1f", first_word, last_word);

endmodule

bind engine probe_window u_probe_window (
  .clk         (clk),
  .probe_valid (probe_valid)
);

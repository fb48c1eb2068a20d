`timescale 1ns/1ps

module power_access_count #(
  parameter string CELL = "",
  parameter string PIN = ""
) (
  input wire clock,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  // Rising clock edges inside the window, by the state of the enables: index {MEN, WEN, REN}
  longint edges [8];
  longint unknown_edges = 0;

  initial begin
    foreach (edges[state]) edges[state] = 0;
  end

  always @(posedge clock) begin
    if (power_window_tb.started && !power_window_tb.done) begin
      if ($isunknown({memory_enable, write_enable, read_enable})) begin
        unknown_edges++;
      end else begin
        edges[{memory_enable, write_enable, read_enable}]++;
      end
    end
  end

  final begin
    if (power_window_tb.done) begin
      $display("MACRO EDGES %m %s %s %0d %0d %0d %0d %0d %0d %0d %0d %0d", CELL, PIN, edges[0], edges[1], edges[2],
               edges[3], edges[4], edges[5], edges[6], edges[7], unknown_edges);
    end
  end

endmodule

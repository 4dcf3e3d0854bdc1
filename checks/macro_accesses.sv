`timescale 1ns / 1ps

module macro_access_counter #(
    parameter MACRO = ""
) (
    input wire clk,
    input wire enable,
    input wire write
);

  // Each access is printed with its time, and the window is cut from the log
  // afterwards, because the window's figures are printed by the bench only as
  // it runs.
  always @(posedge clk)
    if (enable !== 1'b0)
      $display("ACCESS %s %m %0d %s", MACRO, longint'($realtime * 1000.0),
               enable !== 1'b1 || (write !== 1'b0 && write !== 1'b1) ? "X" : write ? "W" : "R");

endmodule

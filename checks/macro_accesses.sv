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

// WRAPPERS
bind sram_512x64 macro_access_counter #(.MACRO("RM_IHPSG13_1P_512x64_c2_bm_bist")) u_access_counter (
    .clk    (clk),
    .enable (enable),
    .write  (write)
);

bind sram_256x32 macro_access_counter #(.MACRO("RM_IHPSG13_1P_256x32_c2_bm_bist")) u_access_counter (
    .clk    (clk),
    .enable (enable),
    .write  (write)
);

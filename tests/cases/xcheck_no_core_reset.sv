`timescale 1ns/1ps

// Fault for the unknown-value check: rst_n is never asserted, so the core
// starts from unknown state.
module xcheck_resets (
  input  logic clk,
  input  logic cfg_clk,
  output logic rst_n,
  output logic cfg_rst_n,
  output logic released
);

  localparam int HOLD_CYCLES = 8;

  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b0;
    released = 1'b0;
    repeat (HOLD_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    released = 1'b1;
  end

endmodule

`timescale 1ns/1ps

// Fault for the unknown-value check: cfg_rst_n is never asserted, so the
// register port starts from unknown state and stays there.
module xcheck_resets (
  input  logic clk,
  input  logic cfg_clk,
  output logic rst_n,
  output logic cfg_rst_n,
  output logic released
);

  localparam int HOLD_CYCLES = 8;

  initial begin
    cfg_rst_n = 1'b1;
    rst_n = 1'b0;
    released = 1'b0;
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (HOLD_CYCLES) @(negedge cfg_clk);
    released = 1'b1;
  end

endmodule

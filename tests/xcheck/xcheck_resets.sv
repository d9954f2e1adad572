`timescale 1ns/1ps

// Both resets low for eight cycles of their own clock, then high
module xcheck_resets (
  input  logic clk,
  input  logic cfg_clk,
  output logic rst_n,
  output logic cfg_rst_n,
  output logic released
);

  localparam int HOLD_CYCLES = 8;

  logic core_released = 1'b0;
  logic cfg_released = 1'b0;

  initial begin
    rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    cfg_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
  end

  assign released = core_released && cfg_released;

endmodule

`timescale 1ns/1ps

// Unknown values at the ports of agu_top after reset, in four states: the
// resets come from xcheck_resets, the inputs stay idle, and every valid,
// ready and acknowledge must be 0 or 1 from the end of reset on.  STATUS is
// read once through the register port and must be known in every bit.
module xcheck_tb;

  localparam int SLICES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int ACCESS_LIMIT = 64;
  localparam int REPORTED = 4;
  localparam logic [3:0] STATUS = 4'd5;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic released;

  always #0.4545 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  xcheck_resets resets (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .released  (released)
  );

  // Idle inputs: no requests or returns, every consumer ready
  logic          req_ready;
  logic          reg_req = 1'b0;
  logic          reg_ack;
  logic [3:0]    reg_addr = '0;
  logic [31:0]   reg_rdata;
  logic          rd_valid [SLICES];
  logic          ret_ready [SLICES];
  logic          sec_valid [SLICES];
  logic [9:0]    scan_out;

  agu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_data   ('0),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  ('0),
    .reg_rdata  (reg_rdata),
    .rd0_valid  (rd_valid[0]), .rd0_ready (1'b1), .rd0_data (), .ret0_valid (1'b0), .ret0_ready (ret_ready[0]),
    .ret0_data  ('0), .sec0_valid (sec_valid[0]), .sec0_ready (1'b1), .sec0_data (),
    .rd1_valid  (rd_valid[1]), .rd1_ready (1'b1), .rd1_data (), .ret1_valid (1'b0), .ret1_ready (ret_ready[1]),
    .ret1_data  ('0), .sec1_valid (sec_valid[1]), .sec1_ready (1'b1), .sec1_data (),
    .rd2_valid  (rd_valid[2]), .rd2_ready (1'b1), .rd2_data (), .ret2_valid (1'b0), .ret2_ready (ret_ready[2]),
    .ret2_data  ('0), .sec2_valid (sec_valid[2]), .sec2_ready (1'b1), .sec2_data (),
    .rd3_valid  (rd_valid[3]), .rd3_ready (1'b1), .rd3_data (), .ret3_valid (1'b0), .ret3_ready (ret_ready[3]),
    .ret3_data  ('0), .sec3_valid (sec_valid[3]), .sec3_ready (1'b1), .sec3_data (),
    .rd4_valid  (rd_valid[4]), .rd4_ready (1'b1), .rd4_data (), .ret4_valid (1'b0), .ret4_ready (ret_ready[4]),
    .ret4_data  ('0), .sec4_valid (sec_valid[4]), .sec4_ready (1'b1), .sec4_data (),
    .rd5_valid  (rd_valid[5]), .rd5_ready (1'b1), .rd5_data (), .ret5_valid (1'b0), .ret5_ready (ret_ready[5]),
    .ret5_data  ('0), .sec5_valid (sec_valid[5]), .sec5_ready (1'b1), .sec5_data (),
    .rd6_valid  (rd_valid[6]), .rd6_ready (1'b1), .rd6_data (), .ret6_valid (1'b0), .ret6_ready (ret_ready[6]),
    .ret6_data  ('0), .sec6_valid (sec_valid[6]), .sec6_ready (1'b1), .sec6_data (),
    .rd7_valid  (rd_valid[7]), .rd7_ready (1'b1), .rd7_data (), .ret7_valid (1'b0), .ret7_ready (ret_ready[7]),
    .ret7_data  ('0), .sec7_valid (sec_valid[7]), .sec7_ready (1'b1), .sec7_data (),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int unknown [string];
  int samples;
  int failures;

  function automatic void sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
      end
      unknown[name]++;
      if (unknown[name] <= REPORTED) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endfunction

  // Core side, at each falling edge of clk
  bit checking = 1'b0;
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample("req_ready", req_ready);
      for (int slice = 0; slice < SLICES; slice++) begin
        sample($sformatf("rd%0d_valid", slice), rd_valid[slice]);
        sample($sformatf("ret%0d_ready", slice), ret_ready[slice]);
        sample($sformatf("sec%0d_valid", slice), sec_valid[slice]);
      end
    end
  end

  // Register port, at each falling edge of cfg_clk
  always @(negedge cfg_clk) begin
    if (checking) begin
      sample("reg_ack", reg_ack);
    end
  end

  // STATUS read: request at a falling edge, held until the acknowledge
  task automatic read_status();
    int waited;
    @(negedge cfg_clk);
    reg_addr = STATUS;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $display("%0.3f ns: STATUS read not acknowledged in %0d cfg_clk cycles (reg_ack %b)", $realtime, waited, reg_ack);
      failures++;
    end else if ($isunknown(reg_rdata)) begin
      $display("%0.3f ns: STATUS reads %b", $realtime, reg_rdata);
      failures++;
    end else begin
      $display("%0.3f ns: STATUS reads %h after %0d cfg_clk cycles", $realtime, reg_rdata, waited);
    end
    reg_req = 1'b0;
  endtask

  initial begin
    failures = 0;
    samples = 0;
    wait (released === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    fork
      read_status();
      repeat (RUN_CYCLES) @(posedge clk);
    join
    checking = 1'b0;

    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples", name, unknown[name]);
      failures++;
    end
    $display("%0d clk samples of %0d outputs", samples, 1 + 3 * SLICES);
    if (failures != 0 || samples < RUN_CYCLES) begin
      $error("XCHECK FAIL: %0d unknown outputs or failed reads", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

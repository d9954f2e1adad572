`timescale 1ns/1ps

// Shifts two streams through every chain with scan_en high: 0011 repeated,
// then random bits.  Each scan output must show its chain's input after as
// many cycles as the chain has flops, inverted where the chain inverts.
// Lengths and inversions come as plusargs from the netlist.
module scan_shifter #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CHECKED = 256;
  localparam int REPORTED = 4;

  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int chains;
  int seed;
  int phase;
  int failures;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains gives %0d chains, the bench has %0d", chains, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_%0d_invert=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length or inversion for chain %0d", chain);
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Streams: each chain its own phase of 0011 and its own random bits, so
    // that two chains swapped at their ports can't pass.
    phase = 0;
    foreach (length[chain]) begin
      phase = phase > length[chain] ? phase : length[chain];
    end
    phase += CHECKED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < phase; cycle++) begin
        stream[chain].push_back(((cycle + chain) % 4) >= 2);
      end
      for (int cycle = 0; cycle < phase; cycle++) begin
        stream[chain].push_back($urandom_range(1));
      end
    end

    // Shift: inputs change and outputs are read at the falling edge.
    for (int cycle = 0; cycle < 2 * phase; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stream[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORTED) begin
              $display("chain %0d: cycle %0d read %b, want %b (%s bit %0d)", chain, cycle, scan_out[chain],
                       expected, cycle - length[chain] < phase ? "0011" : "random", cycle - length[chain]);
            end
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits read, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < 2 * CHECKED) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

module scan_slice_tb;

  logic clk = 1'b0;
  logic scan_in;
  logic scan_out;

  always #5 clk = ~clk;

  agu_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .strip_valid    (1'b0),
    .strip_ready    (),
    .strip_data     ('0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .rd_valid       (),
    .rd_ready       (1'b0),
    .rd_data        (),
    .ret_valid      (1'b0),
    .ret_ready      (),
    .ret_data       ('0),
    .sec_valid      (),
    .sec_ready      (1'b0),
    .sec_data       (),
    .err            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shifter #(.CHAINS(1)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_top_tb;

  // Both clocks shift together; chain 9 runs on cfg_clk.
  logic clk = 1'b0;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  always #5 clk = ~clk;

  agu_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .req_valid  (1'b0),
    .req_ready  (),
    .req_data   ('0),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (),
    .rd0_valid  (), .rd0_ready (1'b0), .rd0_data (), .ret0_valid (1'b0), .ret0_ready (), .ret0_data ('0),
    .sec0_valid (), .sec0_ready (1'b0), .sec0_data (),
    .rd1_valid  (), .rd1_ready (1'b0), .rd1_data (), .ret1_valid (1'b0), .ret1_ready (), .ret1_data ('0),
    .sec1_valid (), .sec1_ready (1'b0), .sec1_data (),
    .rd2_valid  (), .rd2_ready (1'b0), .rd2_data (), .ret2_valid (1'b0), .ret2_ready (), .ret2_data ('0),
    .sec2_valid (), .sec2_ready (1'b0), .sec2_data (),
    .rd3_valid  (), .rd3_ready (1'b0), .rd3_data (), .ret3_valid (1'b0), .ret3_ready (), .ret3_data ('0),
    .sec3_valid (), .sec3_ready (1'b0), .sec3_data (),
    .rd4_valid  (), .rd4_ready (1'b0), .rd4_data (), .ret4_valid (1'b0), .ret4_ready (), .ret4_data ('0),
    .sec4_valid (), .sec4_ready (1'b0), .sec4_data (),
    .rd5_valid  (), .rd5_ready (1'b0), .rd5_data (), .ret5_valid (1'b0), .ret5_ready (), .ret5_data ('0),
    .sec5_valid (), .sec5_ready (1'b0), .sec5_data (),
    .rd6_valid  (), .rd6_ready (1'b0), .rd6_data (), .ret6_valid (1'b0), .ret6_ready (), .ret6_data ('0),
    .sec6_valid (), .sec6_ready (1'b0), .sec6_data (),
    .rd7_valid  (), .rd7_ready (1'b0), .rd7_data (), .ret7_valid (1'b0), .ret7_ready (), .ret7_data ('0),
    .sec7_valid (), .sec7_ready (1'b0), .sec7_data (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(10)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

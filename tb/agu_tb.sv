`timescale 1ns/1ps

// Self-checking top-level testbench of agu_top, driven by a program from tests/cases
module agu_tb;

  localparam int SLICES = 8;
  localparam int PROGRAM_WORDS = 4096;
  localparam int EXPECTED_WORDS = 16384;
  localparam int REQUEST_LIMIT = 16384;
  localparam int FAILURE_LIMIT = 8;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int PROGRESS_CYCLES = 3000;

  // program op codes, as written by model/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_SETUP = 1;
  localparam int OP_REG_WRITE = 2;
  localparam int OP_REG_READ = 3;
  localparam int OP_REQUEST = 4;
  localparam int OP_WAIT_REQUESTS = 5;
  localparam int OP_WAIT_DONE = 6;
  localparam int OP_WAIT_CYCLES = 7;
  localparam int OP_CONSUMER = 8;
  localparam int OP_READ_PORT = 9;
  localparam int OP_MEMORY = 10;
  localparam int OP_ERROR_RETURN = 11;
  localparam int OP_CORE_RESET = 12;
  localparam int OP_CFG_RESET = 13;
  localparam int OP_WAIT_READY_LOW = 14;
  localparam int OP_READY_BOUND = 15;
  localparam int OP_RATE = 16;
  localparam int OP_FIRST_READ = 17;
  localparam int OP_WAIT_REGISTERS = 18;
  localparam int OP_WAIT_ACCESS_AGE = 19;
  localparam int OP_PEAK_START = 20;
  localparam int OP_PEAK_CHECK = 21;
  localparam int OP_TAKE_WINDOW = 22;
  localparam int OP_LINES_CHECK = 23;

  localparam int MEMORY_RANDOM = 0;
  localparam int MEMORY_LINE_GROUPS = 1;
  localparam int MEMORY_ROUND_TRIP = 2;

  // random stream numbers
  localparam int STREAM_MEMORY = 1;
  localparam int STREAM_CONSUMER = 9;
  localparam int STREAM_READ_PORT = 17;
  localparam int STREAMS = 25;

  // clocks and resets
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  real clk_period;
  real cfg_period;
  longint cycle;
  longint cfg_cycle;
  longint reset_release_cycle;
  int reset_generation;
  bit core_reset_active;
  event monitor_done;

  // unit ports
  logic          req_valid;
  logic          req_ready;
  logic [74:0]   req_data;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_we;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          rd_valid [SLICES];
  logic          rd_ready [SLICES];
  logic [47:0]   rd_data [SLICES];
  logic          ret_valid [SLICES];
  logic          ret_ready [SLICES];
  logic [264:0]  ret_data [SLICES];
  logic          sec_valid [SLICES];
  logic          sec_ready [SLICES];
  logic [255:0]  sec_data [SLICES];
  logic          scan_en;
  logic [9:0]    scan_in;
  logic [9:0]    scan_out;

  agu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .rd0_valid  (rd_valid[0]),
    .rd0_ready  (rd_ready[0]),
    .rd0_data   (rd_data[0]),
    .ret0_valid (ret_valid[0]),
    .ret0_ready (ret_ready[0]),
    .ret0_data  (ret_data[0]),
    .sec0_valid (sec_valid[0]),
    .sec0_ready (sec_ready[0]),
    .sec0_data  (sec_data[0]),
    .rd1_valid  (rd_valid[1]),
    .rd1_ready  (rd_ready[1]),
    .rd1_data   (rd_data[1]),
    .ret1_valid (ret_valid[1]),
    .ret1_ready (ret_ready[1]),
    .ret1_data  (ret_data[1]),
    .sec1_valid (sec_valid[1]),
    .sec1_ready (sec_ready[1]),
    .sec1_data  (sec_data[1]),
    .rd2_valid  (rd_valid[2]),
    .rd2_ready  (rd_ready[2]),
    .rd2_data   (rd_data[2]),
    .ret2_valid (ret_valid[2]),
    .ret2_ready (ret_ready[2]),
    .ret2_data  (ret_data[2]),
    .sec2_valid (sec_valid[2]),
    .sec2_ready (sec_ready[2]),
    .sec2_data  (sec_data[2]),
    .rd3_valid  (rd_valid[3]),
    .rd3_ready  (rd_ready[3]),
    .rd3_data   (rd_data[3]),
    .ret3_valid (ret_valid[3]),
    .ret3_ready (ret_ready[3]),
    .ret3_data  (ret_data[3]),
    .sec3_valid (sec_valid[3]),
    .sec3_ready (sec_ready[3]),
    .sec3_data  (sec_data[3]),
    .rd4_valid  (rd_valid[4]),
    .rd4_ready  (rd_ready[4]),
    .rd4_data   (rd_data[4]),
    .ret4_valid (ret_valid[4]),
    .ret4_ready (ret_ready[4]),
    .ret4_data  (ret_data[4]),
    .sec4_valid (sec_valid[4]),
    .sec4_ready (sec_ready[4]),
    .sec4_data  (sec_data[4]),
    .rd5_valid  (rd_valid[5]),
    .rd5_ready  (rd_ready[5]),
    .rd5_data   (rd_data[5]),
    .ret5_valid (ret_valid[5]),
    .ret5_ready (ret_ready[5]),
    .ret5_data  (ret_data[5]),
    .sec5_valid (sec_valid[5]),
    .sec5_ready (sec_ready[5]),
    .sec5_data  (sec_data[5]),
    .rd6_valid  (rd_valid[6]),
    .rd6_ready  (rd_ready[6]),
    .rd6_data   (rd_data[6]),
    .ret6_valid (ret_valid[6]),
    .ret6_ready (ret_ready[6]),
    .ret6_data  (ret_data[6]),
    .sec6_valid (sec_valid[6]),
    .sec6_ready (sec_ready[6]),
    .sec6_data  (sec_data[6]),
    .rd7_valid  (rd_valid[7]),
    .rd7_ready  (rd_ready[7]),
    .rd7_data   (rd_data[7]),
    .ret7_valid (ret_valid[7]),
    .ret7_ready (ret_ready[7]),
    .ret7_data  (ret_data[7]),
    .sec7_valid (sec_valid[7]),
    .sec7_ready (sec_ready[7]),
    .sec7_data  (sec_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string test_name;
  string cases_folder;
  bit verbose;
  int failures;
  longint watchdog_cycles;
  longint progress_cycle;

  logic [127:0] program_words [PROGRAM_WORDS];
  logic [63:0] expected_words [EXPECTED_WORDS];

  // request driver
  typedef struct {
    logic [74:0] data;
    int gap;
    int index;
  } request_entry_t;

  request_entry_t request_queue [$];
  bit request_presented;
  bit request_taken;
  int request_presented_index;
  int requests_issued;
  int requests_transferred;
  longint request_transfer_cycle [REQUEST_LIMIT];
  int ready_low_run;
  int ready_low_longest;
  int ready_low_bound;

  // register driver
  typedef struct {
    bit write;
    logic [3:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alternative;
    bit has_alternative;
    int bound;
    bit mark;
  } register_entry_t;

  register_entry_t register_queue [$];
  register_entry_t register_current;
  bit register_busy;
  bit register_acked;
  bit register_first_cycle;
  longint register_start_cycle;
  int registers_issued;
  int registers_finished;
  int registers_abandoned;

  // memory model, one per slice
  bit pending_valid [SLICES][256];
  longint pending_due [SLICES][256];
  logic [39:0] pending_address [SLICES][256];
  bit pending_error [SLICES][256];
  logic [7:0] pending_order [SLICES][256];
  int pending_count [SLICES];
  int pending_peak [SLICES];
  longint next_due [SLICES];
  bit slot_used [SLICES][1024];
  bit return_presented [SLICES];
  logic [7:0] return_tag [SLICES];
  logic [39:0] return_address [SLICES];
  int memory_mode [SLICES];
  int memory_low [SLICES];
  int memory_high [SLICES];
  bit error_armed [SLICES];
  logic [37:0] group_line [SLICES];
  longint group_cycle [SLICES];
  longint group_due [SLICES];
  int outstanding_by_address [bit [63:0]];
  int line_reads_outstanding [bit [63:0]];
  logic [5:0] line_entry [bit [63:0]];
  bit [63:0] entry_line [bit [15:0]];
  int entry_reads_outstanding [bit [15:0]];
  int lines_outstanding [SLICES];
  int lines_peak [SLICES];
  logic [3:0] line_sectors_read [bit [63:0]];
  int line_last_request [bit [63:0]];
  longint line_last_out [bit [63:0]];
  longint line_earlier_out [bit [63:0]];
  longint reads_taken [SLICES];
  longint returns_given [SLICES];
  longint error_returns [SLICES];
  longint round_trip_longest [SLICES];
  longint read_cycle [SLICES][256];
  bit read_hold [SLICES];
  logic [47:0] read_held [SLICES];
  int read_hold_generation [SLICES];

  // consumers and read ports
  int consumer_chance [SLICES];
  int read_chance [SLICES];

  // checkers
  typedef struct packed {
    logic [39:0] address;
    logic [39:0] alternative;
    logic [13:0] request;
    logic [3:0] segment;
    logic has_alternative;
  } expected_t;

  expected_t expected_queue [SLICES][$];
  bit read_allowed [bit [63:0]];
  logic [1:0] version [REQUEST_LIMIT];
  bit request_has_alternative [REQUEST_LIMIT];
  longint version_start;
  longint version_end;
  int segment;
  logic [7:0] core_resets;
  longint sectors_emitted [SLICES];
  bit sector_hold [SLICES];
  logic [255:0] sector_held [SLICES];
  int sector_hold_generation [SLICES];

  // measurements
  bit first_read_armed;
  int first_read_bound;
  longint first_read_start;
  bit take_window_armed;
  int take_window_first;
  int take_window_count;
  int take_window_bound;
  longint take_window_offered;

  // random streams
  logic [63:0] random_state [STREAMS];

  function automatic logic [31:0] random_word(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic bit chance(int stream, int out_of_256);
    return int'(random_word(stream) & 32'hff) < out_of_256;
  endfunction

  // The lower 224 bits of a sector; the memory puts the cycle of the read in the top 32
  function automatic logic [223:0] sector_data(logic [39:0] address, logic [7:0] resets,
                                               logic [2:0] slice_index);
    logic [223:0] data;
    logic [31:0] mix;
    data[39:0] = address;
    data[47:40] = resets;
    data[50:48] = slice_index;
    data[63:51] = 13'h15a3;
    mix = address[31:0] ^ {address[39:32], resets, 13'h0a5, slice_index};
    for (int i = 0; i < 5; i++) begin
      mix = mix * 32'h9e3779b1 + 32'h7f4a7c15 + i;
      mix = mix ^ (mix >> 15);
      data[64 + 32 * i +: 32] = mix;
    end
    return data;
  endfunction

  // failures

  task automatic finish_run();
    if (failures > 0) begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (failures >= FAILURE_LIMIT) finish_run();
  endtask

  // clocks

  initial begin : clock_generator
    real edge_time;
    clk = 1'b0;
    clk_period = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin : cfg_clock_generator
    real edge_time;
    cfg_clk = 1'b0;
    cfg_period = 5.003;
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    edge_time = 1.37;
    #(edge_time);
    forever begin
      cfg_clk = ~cfg_clk;
      edge_time = edge_time + cfg_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  // reset checks: no valid or ready output of the core while rst_n is low

  task automatic check_quiet_in_reset(string where);
    if (req_ready !== 1'b0) fail($sformatf("req_ready not low in core reset (%s)", where));
    for (int s = 0; s < SLICES; s++) begin
      if (rd_valid[s] !== 1'b0) fail($sformatf("rd%0d_valid not low in core reset (%s)", s, where));
      if (sec_valid[s] !== 1'b0) fail($sformatf("sec%0d_valid not low in core reset (%s)", s, where));
      if (ret_ready[s] !== 1'b0) fail($sformatf("ret%0d_ready not low in core reset (%s)", s, where));
    end
  endtask

  // The core leaves reset on the second rising edge after rst_n rises: until then every
  // ready output is low, and from then on every retN_ready is high

  task automatic check_reset_release();
    if (cycle - reset_release_cycle <= 1) begin
      if (req_ready !== 1'b0) fail("req_ready high before the second clk edge after the core reset");
      for (int s = 0; s < SLICES; s++) begin
        if (ret_ready[s] !== 1'b0) fail($sformatf("ret%0d_ready high before the second clk edge after the core reset", s));
      end
    end else if (cycle - reset_release_cycle == 2) begin
      for (int s = 0; s < SLICES; s++) begin
        if (ret_ready[s] !== 1'b1) fail($sformatf("ret%0d_ready still low after the second clk edge after the core reset", s));
      end
    end
  endtask

  // expected sectors

  task automatic load_files();
    string path;
    int count;
    int index;
    logic [63:0] word;
    logic [37:0] line;
    logic [37:0] alternative_line;
    expected_t entry;

    for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = '0;
    for (int i = 0; i < EXPECTED_WORDS; i++) expected_words[i] = '0;
    path = {cases_folder, "/", test_name, ".prog.hex"};
    $readmemh(path, program_words);
    path = {cases_folder, "/", test_name, ".exp.hex"};
    $readmemh(path, expected_words);
    if (program_words[0][127:120] != OP_SETUP) begin
      fail($sformatf("no program for test %s in %s", test_name, cases_folder));
      finish_run();
    end

    count = int'(expected_words[0]);
    if (count >= EXPECTED_WORDS) begin
      fail($sformatf("%0d expected words do not fit in %0d", count, EXPECTED_WORDS));
      finish_run();
    end
    index = 1;
    while (index <= count) begin
      word = expected_words[index];
      line = word[37:0];
      alternative_line = word[45] ? expected_words[index + 1][37:0] : line;
      index += word[45] ? 2 : 1;
      for (int k = 0; k < 4; k++) begin
        if (word[38 + k]) begin
          entry.address = {line, 2'(k)};
          entry.alternative = {alternative_line, 2'(k)};
          entry.request = word[63:50];
          entry.segment = word[49:46];
          entry.has_alternative = word[45];
          expected_queue[word[44:42]].push_back(entry);
          read_allowed[{20'(word[49:46]), word[44:42], entry.address}] = 1'b1;
          read_allowed[{20'(word[49:46]), word[44:42], entry.alternative}] = 1'b1;
          if (word[45]) request_has_alternative[word[63:50]] = 1'b1;
        end
      end
    end
  endtask

  task automatic check_sector(int s);
    expected_t head;
    logic [39:0] address;
    logic [255:0] data;
    bit [63:0] line;
    longint taken;
    data = sec_data[s];
    if (expected_queue[s].size() == 0) begin
      fail($sformatf("slice %0d emitted sector %0d (data of address %h) with no sector expected",
                     s, sectors_emitted[s], data[39:0]));
      return;
    end
    head = expected_queue[s][0];
    if (int'(head.segment) != segment || int'(head.request) >= requests_issued) begin
      fail($sformatf("slice %0d emitted sector %0d (data of address %h) before its request",
                     s, sectors_emitted[s], data[39:0]));
      return;
    end
    address = head.address;
    if (head.has_alternative && head.alternative != head.address) begin
      if (version[head.request] == 2'd0) begin
        if (data[223:0] === sector_data(head.address, core_resets, 3'(s))) version[head.request] = 2'd1;
        else if (data[223:0] === sector_data(head.alternative, core_resets, 3'(s))) version[head.request] = 2'd2;
      end
      if (version[head.request] == 2'd2) address = head.alternative;
    end
    if (data[223:0] !== sector_data(address, core_resets, 3'(s))) begin
      fail($sformatf("slice %0d sector %0d of request %0d: expected address %h, got data of address %h after %0d resets, slice %0d%s",
                     s, sectors_emitted[s], head.request, address, data[39:0], data[47:40],
                     data[50:48], data[63:51] == 13'h15a3 ? "" : " (not memory data)"));
    end

    // When every earlier use of the line on this slice was out before the request was taken,
    // the line was no longer tracked then, so its sectors must come from reads made after it
    line = {26'(s), address[39:2]};
    taken = request_transfer_cycle[head.request];
    if (!line_last_request.exists(line) || line_last_request[line] != int'(head.request)) begin
      line_earlier_out[line] = line_last_out.exists(line) ? line_last_out[line] : -1;
      line_last_request[line] = int'(head.request);
    end
    line_last_out[line] = cycle;
    if (line_earlier_out[line] <= taken && longint'(data[255:224]) <= taken) begin
      fail($sformatf("slice %0d sector %0d of request %0d: data read at cycle %0d, but its line was free when the request was taken at cycle %0d",
                     s, sectors_emitted[s], head.request, data[255:224], taken));
    end
    void'(expected_queue[s].pop_front());
    sectors_emitted[s]++;
  endtask

  // memory model

  task automatic schedule_return(int s, logic [39:0] address, output longint due);
    int span;
    int target;
    span = memory_high[s] - memory_low[s] + 1;
    if (span < 1) span = 1;
    case (memory_mode[s])
      MEMORY_LINE_GROUPS: begin
        if (group_line[s] == address[39:2] && cycle - group_cycle[s] <= 8) begin
          due = group_due[s];
        end else begin
          due = cycle + memory_low[s] + longint'(random_word(STREAM_MEMORY + s) % span);
          group_line[s] = address[39:2];
          group_due[s] = due;
        end
        group_cycle[s] = cycle;
      end
      MEMORY_ROUND_TRIP: begin
        // Most reads return after exactly the round trip; one in four returns up to 16
        // cycles early, into a free slot, so returns come back out of order.
        due = cycle + memory_high[s];
        if ((random_word(STREAM_MEMORY + s) & 3) == 0) begin
          target = 1 + int'(random_word(STREAM_MEMORY + s) % 16);
          for (int early = target; early >= 1; early--) begin
            if (!slot_used[s][(cycle + memory_high[s] - early) % 1024]) begin
              due = cycle + memory_high[s] - early;
              break;
            end
          end
        end
        if (slot_used[s][due % 1024]) fail($sformatf("memory %0d return slot taken", s));
        slot_used[s][due % 1024] = 1'b1;
      end
      default: begin
        due = cycle + memory_low[s] + longint'(random_word(STREAM_MEMORY + s) % span);
      end
    endcase
    if (due <= cycle) due = cycle + 1;
  endtask

  task automatic take_read(int s);
    logic [7:0] tag;
    logic [39:0] address;
    bit [63:0] line;
    bit [15:0] entry;
    longint due;
    tag = rd_data[s][47:40];
    address = rd_data[s][39:0];
    reads_taken[s]++;
    if (!read_allowed.exists({20'(segment), 3'(s), address})) begin
      fail($sformatf("slice %0d read sector %h, which it never has to emit", s, address));
    end
    if (tag[1:0] != address[1:0]) begin
      fail($sformatf("slice %0d read sector %h with tag %h of another sector index", s, address, tag));
    end
    if (pending_valid[s][tag] || (return_presented[s] && return_tag[s] == tag)) begin
      fail($sformatf("slice %0d reused tag %h before its return", s, tag));
      return;
    end
    line = {26'(s), address[39:2]};
    entry = {8'(s), 2'b00, tag[7:2]};

    // one entry per tracked line, one line per entry
    if (line_reads_outstanding.exists(line) && line_entry[line] != tag[7:2]) begin
      fail($sformatf("slice %0d read sector %h with entry %0d while its line's reads in entry %0d are outstanding",
                     s, address, tag[7:2], line_entry[line]));
    end
    if (entry_reads_outstanding.exists(entry) && entry_line[entry] != line) begin
      fail($sformatf("slice %0d read sector %h with entry %0d, which holds line %h with reads outstanding",
                     s, address, tag[7:2], entry_line[entry][37:0]));
    end

    // A read outstanding on a line holds its entry, so the line has stayed tracked since the
    // first of the line's reads now outstanding, and none of its sectors may be read twice
    if (outstanding_by_address.exists({24'(s), address})) begin
      fail($sformatf("slice %0d read sector %h again while its first read is outstanding", s, address));
    end else if (line_reads_outstanding.exists(line) && line_sectors_read[line][address[1:0]]) begin
      fail($sformatf("slice %0d read sector %h a second time while a read of its line is outstanding",
                     s, address));
    end
    outstanding_by_address[{24'(s), address}] = 1;
    if (!line_reads_outstanding.exists(line)) begin
      line_reads_outstanding[line] = 0;
      line_sectors_read[line] = 4'd0;
      line_entry[line] = tag[7:2];
      lines_outstanding[s]++;
      if (lines_outstanding[s] > lines_peak[s]) lines_peak[s] = lines_outstanding[s];
    end
    line_reads_outstanding[line]++;
    if (!entry_reads_outstanding.exists(entry)) begin
      entry_reads_outstanding[entry] = 0;
      entry_line[entry] = line;
    end
    entry_reads_outstanding[entry]++;
    line_sectors_read[line][address[1:0]] = 1'b1;
    schedule_return(s, address, due);
    pending_valid[s][tag] = 1'b1;
    pending_due[s][tag] = due;
    pending_address[s][tag] = address;
    pending_error[s][tag] = error_armed[s];
    pending_order[s][tag] = 8'(random_word(STREAM_MEMORY + s));
    read_cycle[s][tag] = cycle;
    error_armed[s] = 1'b0;
    pending_count[s]++;
    if (pending_count[s] > pending_peak[s]) pending_peak[s] = pending_count[s];
    if (pending_count[s] == 1 || due < next_due[s]) next_due[s] = due;
  endtask

  task automatic present_return(int s);
    int chosen;
    longint chosen_key;
    longint key;
    longint earliest;
    chosen = -1;
    chosen_key = 0;
    earliest = 64'h7fffffffffffffff;
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[s][tag]) begin
        key = pending_due[s][tag] * 256 + longint'(pending_order[s][tag]);
        if (pending_due[s][tag] <= cycle + 1 && (chosen < 0 || key < chosen_key)) begin
          if (chosen >= 0 && pending_due[s][chosen] < earliest) earliest = pending_due[s][chosen];
          chosen = tag;
          chosen_key = key;
        end else if (pending_due[s][tag] < earliest) begin
          earliest = pending_due[s][tag];
        end
      end
    end
    next_due[s] = earliest;
    if (chosen < 0) return;
    pending_valid[s][chosen] = 1'b0;
    pending_count[s]--;
    if (memory_mode[s] == MEMORY_ROUND_TRIP) slot_used[s][pending_due[s][chosen] % 1024] = 1'b0;
    return_presented[s] = 1'b1;
    return_tag[s] = 8'(chosen);
    return_address[s] = pending_address[s][chosen];
    ret_valid[s] = 1'b1;
    ret_data[s] = {pending_error[s][chosen], 8'(chosen),
                   32'(read_cycle[s][chosen]), sector_data(pending_address[s][chosen], core_resets, 3'(s))};
  endtask

  task automatic drop_traffic();
    request_queue.delete();
    request_presented = 1'b0;
    request_taken = 1'b0;
    req_valid = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int tag = 0; tag < 256; tag++) pending_valid[s][tag] = 1'b0;
      for (int slot = 0; slot < 1024; slot++) slot_used[s][slot] = 1'b0;
      pending_count[s] = 0;
      return_presented[s] = 1'b0;
      ret_valid[s] = 1'b0;
      while (expected_queue[s].size() > 0 && int'(expected_queue[s][0].segment) == segment) begin
        void'(expected_queue[s].pop_front());
      end
    end
    outstanding_by_address.delete();
    line_reads_outstanding.delete();
    line_entry.delete();
    entry_line.delete();
    entry_reads_outstanding.delete();
    for (int s = 0; s < SLICES; s++) lines_outstanding[s] = 0;
    line_sectors_read.delete();
    line_last_request.delete();
    line_last_out.delete();
    line_earlier_out.delete();
  endtask

  task automatic dump_state();
    int waiting;
    $display("requests: %0d issued, %0d taken, %0d queued, req_valid %b req_ready %b",
             requests_issued, requests_transferred, request_queue.size(), req_valid, req_ready);
    $display("registers: %0d issued, %0d finished, %0d abandoned, busy %b", registers_issued,
             registers_finished, registers_abandoned, register_busy);
    for (int s = 0; s < SLICES; s++) begin
      waiting = 0;
      for (int i = 0; i < expected_queue[s].size(); i++) begin
        if (int'(expected_queue[s][i].request) < requests_issued &&
            int'(expected_queue[s][i].segment) == segment) waiting++;
      end
      $display("slice %0d: %0d sectors out, %0d waiting (next of request %0d), %0d reads, %0d pending, rd_valid %b rd_ready %b sec_valid %b sec_ready %b",
               s, sectors_emitted[s], waiting,
               expected_queue[s].size() > 0 ? int'(expected_queue[s][0].request) : -1,
               reads_taken[s], pending_count[s], rd_valid[s], rd_ready[s], sec_valid[s],
               sec_ready[s]);
    end
  endtask

  function automatic bit ports_held();
    for (int s = 0; s < SLICES; s++) begin
      if (consumer_chance[s] == 0 || read_chance[s] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit work_finished();
    if (register_queue.size() > 0 || (register_busy && !register_acked)) return 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (expected_queue[s].size() > 0 && int'(expected_queue[s][0].segment) == segment &&
          int'(expected_queue[s][0].request) < requests_issued) return 1'b0;
      if (pending_count[s] > 0 || return_presented[s]) return 1'b0;
    end
    return request_queue.size() == 0 && !request_presented;
  endfunction

  // monitors on clk

  always @(posedge clk) begin : clk_monitor
    bit [63:0] line;
    bit [15:0] entry;
    cycle = cycle + 1;

    if (!rst_n) begin
      check_quiet_in_reset("posedge");
      ready_low_run = 0;
    end else begin
      // requests
      if (req_ready !== 1'b0 && req_ready !== 1'b1) fail("req_ready unknown");
      if (take_window_armed && take_window_offered < 0 && req_valid &&
          request_presented_index == take_window_first) begin
        take_window_offered = cycle;
      end
      if (req_valid && req_ready === 1'b1) begin
        if (take_window_armed && request_presented_index == take_window_first + take_window_count - 1) begin
          $display("FIGURE request_window_cycles %0d", cycle - take_window_offered + 1);
          if (cycle - take_window_offered + 1 > take_window_bound) begin
            fail($sformatf("%0d requests offered back to back took %0d cycles, more than %0d",
                           take_window_count, cycle - take_window_offered + 1, take_window_bound));
          end
          take_window_armed = 1'b0;
        end
        request_transfer_cycle[request_presented_index] = cycle;
        request_taken = 1'b1;
        progress_cycle = cycle;
        requests_transferred++;
        if (first_read_armed && first_read_start < 0) begin
          first_read_start = cycle;
          for (int s = 0; s < SLICES; s++) begin
            if (rd_valid[s]) fail("first-read measurement started on a unit that is not idle");
          end
        end
      end
      if (req_valid && req_ready !== 1'b1) ready_low_run++;
      else ready_low_run = 0;
      if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
      if (ready_low_bound > 0 && ready_low_run == ready_low_bound + 1) begin
        fail($sformatf("req_ready low for more than %0d cycles under requests", ready_low_bound));
      end

      // first read
      if (first_read_armed && first_read_start >= 0 && cycle > first_read_start) begin
        for (int s = 0; s < SLICES; s++) begin
          if (first_read_armed && rd_valid[s] === 1'b1) begin
            $display("FIGURE first_read_cycles %0d", cycle - 1 - first_read_start);
            if (cycle - 1 - first_read_start > first_read_bound) begin
              fail($sformatf("first read %0d cycles after the request, more than %0d",
                             cycle - 1 - first_read_start, first_read_bound));
            end
            first_read_armed = 1'b0;
          end
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        if (rd_valid[s] !== 1'b0 && rd_valid[s] !== 1'b1) fail($sformatf("rd%0d_valid unknown", s));
        if (sec_valid[s] !== 1'b0 && sec_valid[s] !== 1'b1) fail($sformatf("sec%0d_valid unknown", s));

        // reads: valid and data held until taken
        if (read_hold[s] && read_hold_generation[s] == reset_generation) begin
          if (rd_valid[s] !== 1'b1 || rd_data[s] !== read_held[s]) begin
            fail($sformatf("rd%0d dropped or changed a read before it was taken", s));
          end
        end
        if (rd_valid[s] === 1'b1 && rd_ready[s]) begin
          take_read(s);
          progress_cycle = cycle;
        end
        read_hold[s] = rd_valid[s] === 1'b1 && !rd_ready[s];
        read_held[s] = rd_data[s];
        read_hold_generation[s] = reset_generation;

        // returns
        if (cycle - reset_release_cycle > RESET_SETTLE_CYCLES && ret_ready[s] !== 1'b1) begin
          fail($sformatf("ret%0d_ready low outside reset", s));
        end
        if (ret_valid[s] && ret_ready[s] === 1'b1) begin
          return_presented[s] = 1'b0;
          returns_given[s]++;
          if (ret_data[s][264]) error_returns[s]++;
          if (cycle - read_cycle[s][return_tag[s]] > round_trip_longest[s]) begin
            round_trip_longest[s] = cycle - read_cycle[s][return_tag[s]];
          end
          outstanding_by_address.delete({24'(s), return_address[s]});
          line = {26'(s), return_address[s][39:2]};
          if (line_reads_outstanding.exists(line)) begin
            line_reads_outstanding[line]--;
            if (line_reads_outstanding[line] == 0) begin
              line_reads_outstanding.delete(line);
              line_sectors_read.delete(line);
              line_entry.delete(line);
              lines_outstanding[s]--;
            end
          end
          entry = {8'(s), 2'b00, return_tag[s][7:2]};
          if (entry_reads_outstanding.exists(entry)) begin
            entry_reads_outstanding[entry]--;
            if (entry_reads_outstanding[entry] == 0) begin
              entry_reads_outstanding.delete(entry);
              entry_line.delete(entry);
            end
          end
        end

        // sectors: valid and data held until taken, each checked in order
        if (sector_hold[s] && sector_hold_generation[s] == reset_generation) begin
          if (sec_valid[s] !== 1'b1 || sec_data[s] !== sector_held[s]) begin
            fail($sformatf("sec%0d dropped or changed a sector before it was taken", s));
          end
        end
        if (sec_valid[s] === 1'b1 && sec_ready[s]) begin
          check_sector(s);
          progress_cycle = cycle;
        end
        sector_hold[s] = sec_valid[s] === 1'b1 && !sec_ready[s];
        sector_held[s] = sec_data[s];
        sector_hold_generation[s] = reset_generation;
      end

      // register accesses that must finish in bounded time
      if (register_busy && !register_acked && register_current.bound > 0 &&
          cycle - register_start_cycle == longint'(register_current.bound) + 1) begin
        fail($sformatf("register access to %0d not acknowledged within %0d clk cycles",
                       register_current.address, register_current.bound));
      end
    end

    // A hang shows as no transfer on any port while work is left, unless a port is held on purpose
    if (ports_held() || work_finished()) begin
      progress_cycle = cycle;
    end else if (cycle - progress_cycle == PROGRESS_CYCLES) begin
      dump_state();
      fail($sformatf("no progress for %0d cycles", PROGRESS_CYCLES));
      finish_run();
    end
    if (cycle == watchdog_cycles) begin
      dump_state();
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    -> monitor_done;
  end

  // drivers on clk, away from the sampling edge

  always @(negedge clk) begin : clk_drivers
    if (!rst_n) check_quiet_in_reset("negedge");
    if (rst_n && !core_reset_active) check_reset_release();
    if (!core_reset_active) begin
      if (request_taken) begin
        req_valid = 1'b0;
        request_presented = 1'b0;
        request_taken = 1'b0;
      end
      if (!request_presented && request_queue.size() > 0) begin
        if (request_queue[0].gap > 0) begin
          request_queue[0].gap = request_queue[0].gap - 1;
        end else begin
          req_valid = 1'b1;
          req_data = request_queue[0].data;
          request_presented_index = request_queue[0].index;
          request_presented = 1'b1;
          void'(request_queue.pop_front());
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!return_presented[s]) begin
          ret_valid[s] = 1'b0;
          if (pending_count[s] > 0 && next_due[s] <= cycle + 1) present_return(s);
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      sec_ready[s] = chance(STREAM_CONSUMER + s, consumer_chance[s]);
      rd_ready[s] = chance(STREAM_READ_PORT + s, read_chance[s]);
    end
  end

  // register port

  always @(posedge cfg_clk) begin : register_monitor
    cfg_cycle = cfg_cycle + 1;
    if (!cfg_rst_n) begin
      if (reg_ack !== 1'b0 && cfg_cycle > 2) fail("reg_ack not low in cfg reset");
    end else if (reg_ack === 1'b1) begin
      if (!register_busy || register_acked) begin
        fail("reg_ack with no access pending");
      end else if (register_first_cycle) begin
        fail($sformatf("reg_ack in the first cycle of the access to %0d", register_current.address));
      end else begin
        register_acked = 1'b1;
        registers_finished++;
        if (verbose) begin
          $display("cycle %0d: reg_ack for the %s of register %0d started at cycle %0d, reg_rdata %h",
                   cycle, register_current.write ? "write" : "read", register_current.address,
                   register_start_cycle, reg_rdata);
        end
        progress_cycle = cycle;
        if (register_current.write && reg_rdata !== 32'h0) begin
          fail($sformatf("reg_rdata %h after a write to %0d", reg_rdata, register_current.address));
        end
        if (!register_current.write && register_current.has_alternative &&
            (reg_rdata & register_current.mask) === (register_current.alternative & register_current.mask)) begin
          $display("register %0d read %h, the second value allowed here",
                   register_current.address, reg_rdata);
        end else if (!register_current.write &&
            (reg_rdata & register_current.mask) !== (register_current.data & register_current.mask)) begin
          fail($sformatf("register %0d read %h, expected %h under mask %h", register_current.address,
                         reg_rdata, register_current.data, register_current.mask));
        end
        if (register_current.mark) version_end = cycle;
      end
    end else if (reg_ack !== 1'b0) begin
      fail("reg_ack unknown");
    end
    register_first_cycle = 1'b0;
  end

  always @(negedge cfg_clk) begin : register_driver
    if (cfg_rst_n) begin
      if (register_busy && register_acked) begin
        register_busy = 1'b0;
        register_acked = 1'b0;
        reg_req = 1'b0;
      end
      if (!register_busy && register_queue.size() > 0) begin
        register_current = register_queue.pop_front();
        reg_req = 1'b1;
        reg_we = register_current.write;
        reg_addr = register_current.address;
        reg_wdata = register_current.write ? register_current.data : 32'hdead_beef;
        register_busy = 1'b1;
        register_first_cycle = 1'b1;
        register_start_cycle = cycle;
        if (register_current.mark) version_start = cycle;
      end
    end
  end

  // sequencer helpers

  task automatic wait_cycles(longint count);
    for (longint i = 0; i < count; i++) @(monitor_done);
  endtask

  task automatic wait_registers();
    while (register_queue.size() > 0 || (register_busy && !register_acked)) @(monitor_done);
  endtask

  task automatic register_access(bit write, logic [3:0] address, logic [31:0] data,
                                 logic [31:0] mask, logic [31:0] alternative, bit has_alternative,
                                 int bound, bit mark, bit wait_for_it);
    register_entry_t entry;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    entry.alternative = alternative;
    entry.has_alternative = has_alternative;
    entry.bound = bound;
    entry.mark = mark;
    register_queue.push_back(entry);
    registers_issued++;
    if (wait_for_it) wait_registers();
  endtask

  function automatic bit slices_done();
    for (int s = 0; s < SLICES; s++) begin
      if (expected_queue[s].size() > 0 && int'(expected_queue[s][0].segment) == segment &&
          int'(expected_queue[s][0].request) < requests_issued) return 1'b0;
      if (pending_count[s] > 0 || return_presented[s]) return 1'b0;
    end
    return request_queue.size() == 0 && !request_presented;
  endfunction

  task automatic pulse_core_reset(int count);
    @(monitor_done);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    if (verbose) $display("cycle %0d: rst_n asserted", cycle);
    core_reset_active = 1'b1;
    reset_generation++;
    drop_traffic();
    segment++;
    core_resets = core_resets + 8'd1;
    wait_cycles(count);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    if (verbose) $display("cycle %0d: rst_n released", cycle);
    core_reset_active = 1'b0;
    reset_release_cycle = cycle;
    progress_cycle = cycle;
  endtask

  task automatic pulse_cfg_reset(int count);
    @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b0;
    $display("cfg reset at cycle %0d: access pending %b, req_ready %b, low under requests for %0d cycles",
             cycle, register_busy && !register_acked, req_ready, ready_low_run);
    reg_req = 1'b0;
    if (register_busy && !register_acked) registers_abandoned++;
    registers_abandoned += register_queue.size();
    register_queue.delete();
    register_busy = 1'b0;
    register_acked = 1'b0;
    repeat (count) @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic measure_rate(int figure, int included, int minimum, int warm_up, int window);
    longint start [SLICES];
    longint slowest;
    longint rate;
    string name;
    name = figure == 3 ? "misaligned_sectors_per_kcycle" :
           figure == 2 ? "one_row_sectors_per_kcycle" :
           figure == 1 ? "two_macro_sectors_per_kcycle" : "sectors_per_kcycle";
    if (included == 0) included = 8'hff;
    for (int s = 0; s < SLICES; s++) start[s] = sectors_emitted[s];
    for (int s = 0; s < SLICES; s++) begin
      while (sectors_emitted[s] == start[s]) @(monitor_done);
    end
    wait_cycles(warm_up);
    for (int s = 0; s < SLICES; s++) start[s] = sectors_emitted[s];
    wait_cycles(window);
    slowest = 64'h7fffffffffffffff;
    for (int s = 0; s < SLICES; s++) begin
      rate = (sectors_emitted[s] - start[s]) * 1000 / window;
      $display("slice %0d: %0d sectors per 1000 cycles%s", s, rate, included[s] ? "" : " (not counted)");
      if (included[s] && rate < slowest) slowest = rate;
    end
    // The one-row rate is reported only: one strip a cycle from the router bounds it
    if (figure == 2) $display("measured %s %0d", name, slowest);
    else $display("FIGURE %s %0d", name, slowest);
    if (slowest < minimum) fail($sformatf("%s %0d below %0d", name, slowest, minimum));
    for (int s = 0; s < SLICES; s++) begin
      if (expected_queue[s].size() == 0 || int'(expected_queue[s][0].request) >= requests_issued) begin
        fail($sformatf("slice %0d ran out of work inside the rate window", s));
      end
    end
  endtask

  task automatic check_versions();
    int last;
    int old_count;
    int new_count;
    longint last_old;
    longint first_new;
    last = 0;
    old_count = 0;
    new_count = 0;
    last_old = -1;
    first_new = -1;
    for (int i = 0; i < requests_issued && i < REQUEST_LIMIT; i++) begin
      if (request_has_alternative[i] && version[i] != 2'd0) begin
        if (version[i] == 2'd1) begin
          old_count++;
          last_old = request_transfer_cycle[i];
        end else begin
          new_count++;
          if (first_new < 0) first_new = request_transfer_cycle[i];
        end
        if (int'(version[i]) < last) begin
          fail($sformatf("request %0d used the old descriptor after a later one used the new", i));
        end
        last = int'(version[i]);
        if (request_transfer_cycle[i] < version_start && version[i] != 2'd1) begin
          fail($sformatf("request %0d, taken before the commit started, used the new descriptor", i));
        end
        if (request_transfer_cycle[i] > version_end && version[i] != 2'd2) begin
          fail($sformatf("request %0d, taken after the commit ended, used the old descriptor", i));
        end
      end
    end
    if (old_count + new_count > 0) begin
      $display("commit under traffic: %0d requests on the old surface, the last taken at cycle %0d, %0d on the new, the first at cycle %0d; access from cycle %0d to %0d",
               old_count, last_old, new_count, first_new, version_start, version_end);
      if (old_count == 0 || new_count == 0) fail("the commit under traffic did not fall among its requests");
    end
  endtask

  task automatic final_checks();
    for (int s = 0; s < SLICES; s++) begin
      if (expected_queue[s].size() > 0) begin
        fail($sformatf("slice %0d never emitted %0d expected sectors, the first of request %0d",
                       s, expected_queue[s].size(), expected_queue[s][0].request));
      end
      if (pending_count[s] > 0 || return_presented[s] || rd_valid[s]) begin
        fail($sformatf("slice %0d has reads outstanding at the end", s));
      end
    end
    if (register_queue.size() > 0 || (register_busy && !register_acked)) begin
      fail("register accesses left at the end");
    end
    check_versions();
    if (first_read_armed) fail("the first-read measurement never saw a read");
    if (take_window_armed) fail("the request window never saw its last request taken");
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d sectors, %0d reads, %0d error returns, longest round trip %0d",
               s, sectors_emitted[s], reads_taken[s], error_returns[s], round_trip_longest[s]);
    end
    $display("test %s: %0d requests, %0d register accesses, %0d cycles, longest req_ready low %0d",
             test_name, requests_transferred, registers_finished, cycle, ready_low_longest);
  endtask

  // sequencer

  initial begin : sequencer
    logic [127:0] word;
    int pc;
    int op;
    int seed;
    int mask;
    request_entry_t request;

    failures = 0;
    cycle = 0;
    progress_cycle = 0;
    cfg_cycle = 0;
    reset_release_cycle = 0;
    reset_generation = 0;
    core_reset_active = 1'b1;
    segment = 0;
    core_resets = 8'd1;
    watchdog_cycles = 200000;
    requests_issued = 0;
    requests_transferred = 0;
    request_presented = 1'b0;
    request_taken = 1'b0;
    request_presented_index = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_low_bound = 0;
    register_busy = 1'b0;
    register_acked = 1'b0;
    register_first_cycle = 1'b0;
    register_start_cycle = 0;
    registers_issued = 0;
    registers_finished = 0;
    registers_abandoned = 0;
    version_start = 0;
    version_end = 64'h7fffffffffffffff;
    first_read_armed = 1'b0;
    first_read_bound = 0;
    first_read_start = -1;
    take_window_armed = 1'b0;
    take_window_first = 0;
    take_window_count = 0;
    take_window_bound = 0;
    take_window_offered = -1;
    for (int i = 0; i < REQUEST_LIMIT; i++) begin
      version[i] = 2'd0;
      request_has_alternative[i] = 1'b0;
      request_transfer_cycle[i] = -1;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int tag = 0; tag < 256; tag++) begin
        pending_valid[s][tag] = 1'b0;
        read_cycle[s][tag] = 0;
      end
      for (int slot = 0; slot < 1024; slot++) slot_used[s][slot] = 1'b0;
      pending_count[s] = 0;
      pending_peak[s] = 0;
      lines_outstanding[s] = 0;
      lines_peak[s] = 0;
      next_due[s] = 0;
      return_presented[s] = 1'b0;
      return_tag[s] = 8'd0;
      return_address[s] = 40'd0;
      memory_mode[s] = MEMORY_RANDOM;
      memory_low[s] = 1;
      memory_high[s] = 20;
      error_armed[s] = 1'b0;
      group_line[s] = '1;
      group_cycle[s] = 0;
      group_due[s] = 0;
      reads_taken[s] = 0;
      returns_given[s] = 0;
      error_returns[s] = 0;
      round_trip_longest[s] = 0;
      read_hold[s] = 1'b0;
      read_held[s] = '0;
      read_hold_generation[s] = 0;
      sector_hold[s] = 1'b0;
      sector_held[s] = '0;
      sector_hold_generation[s] = 0;
      sectors_emitted[s] = 0;
      consumer_chance[s] = 256;
      read_chance[s] = 256;
      rd_ready[s] = 1'b0;
      sec_ready[s] = 1'b0;
      ret_valid[s] = 1'b0;
      ret_data[s] = '0;
    end

    // ports at rest
    req_valid = 1'b0;
    req_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    test_name = "regs";
    void'($value$plusargs("test=%s", test_name));
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < STREAMS; i++) begin
      random_state[i] = 64'h9e3779b97f4a7c15 * longint'(i + 1) ^ (64'(seed) << 20) ^ 64'h2545f4914f6cdd1d;
      for (int j = 0; j < 4; j++) void'(random_word(i));
    end
    load_files();
    $display("test %s, seed %0d, clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, seed,
             clk_period, cfg_period);

    // both resets asserted as the run starts
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(24);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_reset_active = 1'b0;
    reset_release_cycle = cycle;
    wait_cycles(10);

    pc = 0;
    forever begin
      word = program_words[pc];
      pc++;
      op = int'(word[127:120]);
      mask = int'(word[103:96]);
      if (verbose) $display("cycle %0d: op %0d at word %0d (%h)", cycle, op, pc - 1, word[119:0]);
      case (op)
        OP_END: begin
          wait_cycles(50);
          while (!slices_done()) @(monitor_done);
          wait_cycles(100);
          final_checks();
          finish_run();
        end
        OP_SETUP: watchdog_cycles = longint'(word[31:0]);
        OP_REG_WRITE: register_access(1'b1, word[99:96], word[31:0], 32'hffffffff, 32'h0, 1'b0,
                                      int'(word[95:64]), word[105], !word[104]);
        OP_REG_READ: register_access(1'b0, word[99:96], word[31:0], word[63:32], word[95:64], word[106],
                                     0, 1'b0, !word[104]);
        OP_REQUEST: begin
          request.data = word[74:0];
          request.gap = int'(word[119:96]);
          request.index = requests_issued;
          request_queue.push_back(request);
          requests_issued++;
        end
        OP_WAIT_REQUESTS: begin
          while (request_queue.size() > 0 || request_presented) @(monitor_done);
        end
        OP_WAIT_DONE: begin
          while (!slices_done()) @(monitor_done);
          wait_cycles(longint'(word[31:0]));
        end
        OP_WAIT_CYCLES: wait_cycles(longint'(word[31:0]));
        OP_CONSUMER: begin
          for (int s = 0; s < SLICES; s++) if (mask[s]) consumer_chance[s] = int'(word[31:0]);
        end
        OP_READ_PORT: begin
          for (int s = 0; s < SLICES; s++) if (mask[s]) read_chance[s] = int'(word[31:0]);
        end
        OP_MEMORY: begin
          for (int s = 0; s < SLICES; s++) begin
            if (mask[s]) begin
              memory_mode[s] = int'(word[107:104]);
              memory_low[s] = int'(word[63:32]);
              memory_high[s] = int'(word[31:0]);
            end
          end
        end
        OP_ERROR_RETURN: begin
          for (int s = 0; s < SLICES; s++) if (mask[s]) error_armed[s] = 1'b1;
        end
        OP_CORE_RESET: pulse_core_reset(int'(word[31:0]));
        OP_CFG_RESET: pulse_cfg_reset(int'(word[31:0]));
        OP_WAIT_READY_LOW: begin
          longint waited;
          waited = 0;
          while (req_ready !== 1'b0) begin
            @(monitor_done);
            waited++;
            if (waited > longint'(word[95:64])) begin
              fail("req_ready never fell while a commit was under way");
              break;
            end
          end
          wait_cycles(longint'(word[31:0]));
        end
        OP_READY_BOUND: begin
          if (ready_low_bound > 0) begin
            $display("req_ready low under requests for at most %0d cycles in a row, bound %0d",
                     ready_low_longest, ready_low_bound);
          end
          ready_low_bound = int'(word[31:0]);
          ready_low_longest = 0;
        end
        OP_RATE: measure_rate(int'(word[103:96]), int'(word[111:104]), int'(word[95:64]),
                              int'(word[63:32]), int'(word[31:0]));
        OP_FIRST_READ: begin
          first_read_armed = 1'b1;
          first_read_bound = int'(word[31:0]);
          first_read_start = -1;
        end
        OP_WAIT_REGISTERS: wait_registers();
        OP_TAKE_WINDOW: begin
          if (!work_finished()) fail("the request window does not start on an idle unit");
          take_window_armed = 1'b1;
          take_window_first = requests_issued;
          take_window_count = int'(word[63:32]);
          take_window_bound = int'(word[31:0]);
          take_window_offered = -1;
        end
        OP_PEAK_START: begin
          for (int s = 0; s < SLICES; s++) begin
            pending_peak[s] = pending_count[s];
            lines_peak[s] = lines_outstanding[s];
          end
        end
        OP_PEAK_CHECK: begin
          for (int s = 0; s < SLICES; s++) begin
            $display("slice %0d: at most %0d reads outstanding", s, pending_peak[s]);
            if (pending_peak[s] < int'(word[31:0])) begin
              fail($sformatf("slice %0d held at most %0d reads with its returns held back, not %0d",
                             s, pending_peak[s], int'(word[31:0])));
            end
          end
        end
        // Each line with reads outstanding holds an entry of its own, so on a full tracker the
        // peak reaches the entry count and never passes it
        OP_LINES_CHECK: begin
          for (int s = 0; s < SLICES; s++) begin
            $display("slice %0d: at most %0d lines with reads outstanding", s, lines_peak[s]);
            if (lines_peak[s] < int'(word[31:0])) begin
              fail($sformatf("slice %0d tracked at most %0d lines with reads outstanding, not %0d",
                             s, lines_peak[s], int'(word[31:0])));
            end else if (lines_peak[s] > int'(word[31:0])) begin
              fail($sformatf("slice %0d had %0d lines with reads outstanding, more than its %0d entries",
                             s, lines_peak[s], int'(word[31:0])));
            end
          end
        end
        OP_WAIT_ACCESS_AGE: begin
          while (!(register_busy && !register_acked && cycle - register_start_cycle >= longint'(word[31:0]))) begin
            if (!register_busy && register_queue.size() == 0) begin
              fail("the access to be reset finished before it reached its age");
              break;
            end
            @(monitor_done);
          end
        end
        default: begin
          fail($sformatf("unknown op %0d at program word %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule

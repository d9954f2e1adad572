diff --git a/model/gen_cases.py b/model/gen_cases.py
index f726fbe..83b1be3 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -40,6 +40,14 @@ OP_PEAK_CHECK = 21
 OP_TAKE_WINDOW = 22
 OP_LINES_CHECK = 23
 OP_OUTCOMES_CHECK = 24
+OP_RESET_SWEEP = 25
+OP_IDLE_RESET_SWEEP = 26
+OP_WATCHDOG = 27
+
+SWEEP_STATUS_READ = 0
+SWEEP_STATUS_CLEAR = 1
+SWEEP_STAGING_WRITE = 2
+SWEEP_COMMIT = 3
 
 MEMORY_RANDOM = 0
 MEMORY_LINE_GROUPS = 1
@@ -70,6 +78,10 @@ class Program:
         self.accesses = 0
         self.op(OP_SETUP, d=watchdog)
 
+    def restart_watchdog(self, cycles):
+        """A fresh watchdog for the rest of the run, `cycles` clk cycles from here."""
+        self.op(OP_WATCHDOG, d=cycles)
+
     def op(self, code, a=0, b=0, c=0, d=0):
         self.ops.append(code << 120 | a << 96 | b << 64 | c << 32 | d)
 
@@ -212,6 +224,25 @@ class Program:
     def outcomes_check(self, reads, points, ordered):
         self.op(OP_OUTCOMES_CHECK, b=int(ordered), c=points, d=reads)
 
+    def reset_sweep(self, kind, first, stride=1, dense=0, levels=1, reset_cycles=3, period_ps=0,
+                    from_ready=False):
+        """A core reset moved across one access of a host registered on the rising edge of
+        cfg_clk, from `first` clk cycles after reg_req rises, or after req_ready comes back
+        from the commit when from_ready is set. The bench works out the outcomes, and each
+        step ends in a core reset."""
+        assert stride < 1 << 12 and dense < 1 << 12 and reset_cycles < 1 << 8 and levels < 16
+        self.op(OP_RESET_SWEEP, a=kind | int(from_ready) << 4 | levels << 8, b=period_ps,
+                c=first & 0xFFFFFFFF, d=stride | dense << 12 | reset_cycles << 24)
+        self.unit.reset()
+
+    def idle_reset_sweep(self, period_ps, first, last, reset_cycles=3):
+        """A short core reset on an idle port, from `first` to `last` clk cycles before the
+        cfg_clk edge at which the port takes a COMMIT, with STATUS read after each."""
+        assert first <= last and reset_cycles < 1 << 8
+        self.op(OP_IDLE_RESET_SWEEP, a=reset_cycles, b=period_ps, c=first, d=last)
+        self.unit.reset()
+        self.unit.write(COMMIT, 3)
+
     # output
 
     def write_files(self):
@@ -995,6 +1026,14 @@ def case_core_reset():
     assert [strip.slice for strip in decision.strips] == list(range(8)) * 2
     p.wait_done()
     p.read(STATUS)
+
+    # The register port sweeps start as from power-on, with nothing committed and STATUS
+    # clear, and have their own watchdog. They expect no sectors, so the segments
+    # counted from here on do not matter.
+    p.core_reset(24)
+    p.wait_cycles(10)
+    p.restart_watchdog(60000)
+    reg_reset_sweeps(p)
     return p
 
 
@@ -1066,6 +1105,24 @@ def case_cfg_reset():
     return p
 
 
+def reg_reset_sweeps(p):
+    # every clk cycle of a STATUS read and its acknowledge, at the usual cfg_clk
+    p.reset_sweep(SWEEP_STATUS_READ, first=1)
+
+    # From just before req_ready comes back after a commit to past reg_ack, cycle by cycle at
+    # the usual cfg_clk. At a slow cfg_clk the steps are about a cfg_clk period apart, but
+    # four cycle by cycle where the commit may no longer run again.
+    p.reset_sweep(SWEEP_COMMIT, first=-2, from_ready=True)
+    p.reset_sweep(SWEEP_COMMIT, first=-2, stride=25, dense=4, levels=15, period_ps=23_000,
+                  from_ready=True)
+
+    # A short reset on an idle port at a slow cfg_clk, from after the COMMIT is raised back
+    # to a cfg_clk period before that, where the port may see the reset late
+    p.idle_reset_sweep(23_000, first=16, last=40)
+    p.idle_reset_sweep(37_000, first=36, last=50)
+    p.read(STATUS)
+
+
 def case_two_macro():
     p = Program("two_macro", watchdog=4000, seed=81)
     # a 1-row level: sectors 0 and 1 of every line
diff --git a/rtl/agu_reg_cfg_side.sv b/rtl/agu_reg_cfg_side.sv
index 49975d4..9b2b0f4 100644
--- a/rtl/agu_reg_cfg_side.sv
+++ b/rtl/agu_reg_cfg_side.sv
@@ -1,8 +1,11 @@
 // Register port, cfg_clk side. We hold one access at a time: its fields are
-// captured when it is taken and a request level carries it into clk. The core
-// answers with two levels, busy and done. We complete the access on done and
-// take the next one only once both levels are seen low, so after a cfg_clk
-// reset an acknowledge can never belong to an access that was abandoned.
+// captured when it is taken, and two levels carry it into clk, pending while
+// we owe the access and request while we offer it. The core answers with
+// busy and done, and with armed, which is low from a core reset until the
+// core has seen our request low. We complete the access on done and take the
+// next one only once busy and done are seen low and the acknowledge cycle is
+// over, so an acknowledge always belongs to the access that was requested,
+// after a reset of either side.
 module agu_reg_cfg_side (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
@@ -17,6 +20,7 @@ module agu_reg_cfg_side (
 
   // crossing into clk
   output logic        access_request,
+  output logic        access_pending,
   output logic        access_we,
   output logic [3:0]  access_addr,
   output logic [31:0] access_wdata,
@@ -24,12 +28,15 @@ module agu_reg_cfg_side (
   // crossing back from clk
   input  logic        core_busy,
   input  logic        core_done,
+  input  logic        core_armed,
   input  logic [31:0] core_rdata
 );
 
   logic busy_seen;
   logic done_seen;
+  logic armed_seen;
   logic [1:0] settle;
+  logic pending_q;
   logic request_q;
   logic ack_q;
   logic take;
@@ -37,12 +44,12 @@ module agu_reg_cfg_side (
 
   // Core levels
   agu_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_sync_core (
     .clk      (cfg_clk),
     .rst_n    (cfg_rst_n),
-    .async_in ({core_busy, core_done}),
-    .sync_out ({busy_seen, done_seen})
+    .async_in ({core_armed, core_busy, core_done}),
+    .sync_out ({armed_seen, busy_seen, done_seen})
   );
 
   // The synchronizer shows zero for two cycles after a reset, whatever the
@@ -55,21 +62,29 @@ module agu_reg_cfg_side (
     end
   end
 
-  assign take = reg_req && !request_q && settle[1] && !busy_seen && !done_seen;
-  assign complete = request_q && done_seen;
+  // The host still holds reg_req in the acknowledge cycle, and after a core
+  // reset busy and done can already read low then, so that cycle never takes.
+  assign take = reg_req && !pending_q && !ack_q && settle[1] && !busy_seen && !done_seen;
+  assign complete = pending_q && done_seen;
 
   // Handshake
+  // pending_q holds the access until its acknowledge. The request level
+  // follows it only while the core shows armed, so after a core reset an
+  // access still owed is lowered and raised again, and the core never takes
+  // the level of an access that we complete from a done seen before the reset.
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
+      pending_q <= 1'b0;
       request_q <= 1'b0;
       ack_q <= 1'b0;
     end else begin
       ack_q <= complete;
       if (take) begin
-        request_q <= 1'b1;
+        pending_q <= 1'b1;
       end else if (complete) begin
-        request_q <= 1'b0;
+        pending_q <= 1'b0;
       end
+      request_q <= (take || (pending_q && !complete)) && armed_seen;
     end
   end
 
@@ -90,6 +105,7 @@ module agu_reg_cfg_side (
   end
 
   assign access_request = request_q;
+  assign access_pending = pending_q;
   assign reg_ack = ack_q && cfg_rst_n;
 
 endmodule
diff --git a/rtl/agu_reg_core_side.sv b/rtl/agu_reg_core_side.sv
index 9b0725a..3138ea4 100644
--- a/rtl/agu_reg_core_side.sv
+++ b/rtl/agu_reg_core_side.sv
@@ -2,6 +2,10 @@
 // access sequencer. An access is copied from the cfg_clk side when its synchronized
 // request rises, performed, and shown back as busy and done. A COMMIT write
 // is handed to the level table and stays busy until the table has finished.
+// After a core reset we take a request only once we have seen it low, which
+// armed tells the cfg_clk side. An access is held as done until the cfg_clk
+// side no longer owes it, so a request lowered and raised again while we
+// hold it is not taken twice.
 module agu_reg_core_side (
   input  logic        clk,
   input  logic        rst_n,
@@ -9,6 +13,7 @@ module agu_reg_core_side (
 
   // crossing from cfg_clk
   input  logic        access_request,
+  input  logic        access_pending,
   input  logic        access_we,
   input  logic [3:0]  access_addr,
   input  logic [31:0] access_wdata,
@@ -16,6 +21,7 @@ module agu_reg_core_side (
   // crossing back to cfg_clk
   output logic        core_busy,
   output logic        core_done,
+  output logic        core_armed,
   output logic [31:0] core_rdata,
 
   // staging descriptor
@@ -58,7 +64,9 @@ module agu_reg_core_side (
 
   state_t state;
   logic request_seen;
-  logic [3:0] holdoff;
+  logic pending_seen;
+  logic [1:0] settle;
+  logic armed;
   logic take;
   logic we_q;
   logic [3:0] addr_q;
@@ -80,7 +88,7 @@ module agu_reg_core_side (
   logic extent_clk;
   logic format_clk;
 
-  // Request level
+  // Request and pending levels
   agu_sync #(
     .WIDTH (1)
   ) u_sync_request (
@@ -90,19 +98,33 @@ module agu_reg_core_side (
     .sync_out (request_seen)
   );
 
-  // After a core reset we wait 16 cycles before taking a request. The cfg_clk
-  // side may still act on a done level from before the reset for two of its
-  // cycles, and its request must have fallen by then, or we would perform an
-  // access that was already acknowledged a second time.
+  agu_sync #(
+    .WIDTH (1)
+  ) u_sync_pending (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .async_in (access_pending),
+    .sync_out (pending_seen)
+  );
+
+  // The synchronizer shows zero for two cycles after a reset, whatever the
+  // request is. Only a low seen after that may arm us: the cfg_clk side may
+  // still complete an access from a done level seen before the reset, and its
+  // request for that access must have fallen before we take a request again.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      holdoff <= 4'd0;
-    end else if (holdoff != 4'd15) begin
-      holdoff <= holdoff + 4'd1;
+      settle <= 2'b00;
+      armed <= 1'b0;
+    end else begin
+      settle <= {settle[0], 1'b1};
+      if (settle[1] && !request_seen) begin
+        armed <= 1'b1;
+      end
     end
   end
 
-  assign take = (state == IDLE) && request_seen && (holdoff == 4'd15);
+  assign take = (state == IDLE) && request_seen && pending_seen && armed;
+  assign core_armed = armed;
 
   // Access sequencer
   always_ff @(posedge clk) begin
@@ -133,7 +155,7 @@ module agu_reg_core_side (
           end
         end
         HOLD: begin
-          if (!request_seen) begin
+          if (!pending_seen) begin
             state <= IDLE;
             core_busy <= 1'b0;
             core_done <= 1'b0;
diff --git a/rtl/agu_reg_port.sv b/rtl/agu_reg_port.sv
index 1329f6d..842832c 100644
--- a/rtl/agu_reg_port.sv
+++ b/rtl/agu_reg_port.sv
@@ -38,11 +38,13 @@ module agu_reg_port (
 );
 
   logic access_request;
+  logic access_pending;
   logic access_we;
   logic [3:0] access_addr;
   logic [31:0] access_wdata;
   logic core_busy;
   logic core_done;
+  logic core_armed;
   logic [31:0] core_rdata;
 
   agu_reg_cfg_side u_cfg_side (
@@ -55,11 +57,13 @@ module agu_reg_port (
     .reg_wdata      (reg_wdata),
     .reg_rdata      (reg_rdata),
     .access_request (access_request),
+    .access_pending (access_pending),
     .access_we      (access_we),
     .access_addr    (access_addr),
     .access_wdata   (access_wdata),
     .core_busy      (core_busy),
     .core_done      (core_done),
+    .core_armed     (core_armed),
     .core_rdata     (core_rdata)
   );
 
@@ -68,11 +72,13 @@ module agu_reg_port (
     .rst_n              (rst_n),
     .scan_en            (scan_en),
     .access_request     (access_request),
+    .access_pending     (access_pending),
     .access_we          (access_we),
     .access_addr        (access_addr),
     .access_wdata       (access_wdata),
     .core_busy          (core_busy),
     .core_done          (core_done),
+    .core_armed         (core_armed),
     .core_rdata         (core_rdata),
     .staging_base       (staging_base),
     .staging_width_m1   (staging_width_m1),
diff --git a/tb/agu_tb.sv b/tb/agu_tb.sv
index d1f6d72..e1302c8 100644
--- a/tb/agu_tb.sv
+++ b/tb/agu_tb.sv
@@ -37,11 +37,28 @@ module agu_tb;
   localparam int OP_TAKE_WINDOW = 22;
   localparam int OP_LINES_CHECK = 23;
   localparam int OP_OUTCOMES_CHECK = 24;
+  localparam int OP_RESET_SWEEP = 25;
+  localparam int OP_IDLE_RESET_SWEEP = 26;
+  localparam int OP_WATCHDOG = 27;
 
   localparam int MEMORY_RANDOM = 0;
   localparam int MEMORY_LINE_GROUPS = 1;
   localparam int MEMORY_ROUND_TRIP = 2;
 
+  // accesses under a core reset sweep
+  localparam int SWEEP_STATUS_READ = 0;
+  localparam int SWEEP_STATUS_CLEAR = 1;
+  localparam int SWEEP_STAGING_WRITE = 2;
+  localparam int SWEEP_COMMIT = 3;
+  localparam int SWEEP_STEP_LIMIT = 200;
+  localparam int SWEEP_BOUND_PERIODS = 60;
+  localparam real HOST_OUTPUT_DELAY = 0.05;
+  localparam logic [3:0] ADDRESS_BASE_HI = 4'd1;
+  localparam logic [3:0] ADDRESS_EXTENT = 4'd2;
+  localparam logic [3:0] ADDRESS_FORMAT = 4'd3;
+  localparam logic [3:0] ADDRESS_COMMIT = 4'd4;
+  localparam logic [3:0] ADDRESS_STATUS = 4'd5;
+
   // random stream numbers
   localparam int STREAM_MEMORY = 1;
   localparam int STREAM_CONSUMER = 9;
@@ -216,6 +233,7 @@ module agu_tb;
     int bound;
     bit mark;
     bit record;
+    string note;
   } register_entry_t;
 
   register_entry_t register_queue [$];
@@ -228,6 +246,17 @@ module agu_tb;
   int registers_finished;
   int registers_abandoned;
 
+  // Rising-edge host and the timing of its accesses, by the number of the access
+  bit register_host_rising;
+  int registers_presented;
+  int register_number;
+  event register_presented;
+  longint register_rise_cycle [int];
+  longint register_take_cycle [int];
+  longint register_ack_cycle [int];
+  realtime register_take_time;
+  realtime register_present_after;
+
   // A recorded read keeps 0 for the expected value, 1 for the alternative and -1 for neither,
   // for a sweep's check
   int read_outcomes [$];
@@ -308,6 +337,19 @@ module agu_tb;
   int take_window_bound;
   longint take_window_offered;
 
+  // core reset timing, for the reset sweeps
+  realtime clk_edge_time [1024];
+  longint reset_fall_cycle;
+  realtime reset_fall_time;
+  real reset_fall_cfg_period;
+  int reset_fall_finished;
+  logic ready_last;
+  bit ready_up;
+  longint ready_rise_cycle;
+  longint reset_ready_rise_cycle;
+  int ready_low_after_reset;
+  int ready_walks_after_reset;
+
   // random streams
   logic [63:0] random_state [STREAMS];
 
@@ -726,6 +768,19 @@ module agu_tb;
     bit [63:0] line;
     bit [15:0] entry;
     cycle = cycle + 1;
+    clk_edge_time[cycle % 1024] = $realtime;
+
+    // req_ready's return after a commit, and any low once it is up after a core reset
+    if (rst_n && cycle - reset_release_cycle >= 2) begin
+      if (req_ready === 1'b1) begin
+        if (ready_last === 1'b0 && ready_up) ready_rise_cycle = cycle - 1;
+        ready_up = 1'b1;
+      end else if (ready_up) begin
+        if (ready_last === 1'b1) ready_walks_after_reset++;
+        ready_low_after_reset++;
+      end
+    end
+    ready_last = rst_n ? req_ready : 1'b0;
 
     if (!rst_n) begin
       check_quiet_in_reset("posedge");
@@ -906,6 +961,10 @@ module agu_tb;
 
   always @(posedge cfg_clk) begin : register_monitor
     cfg_cycle = cfg_cycle + 1;
+    if (register_busy && register_first_cycle) begin
+      register_take_cycle[register_number] = cycle;
+      register_take_time = $realtime;
+    end
     if (!cfg_rst_n) begin
       if (reg_ack !== 1'b0 && cfg_cycle > 2) fail("reg_ack not low in cfg reset");
     end else if (reg_ack === 1'b1) begin
@@ -916,6 +975,7 @@ module agu_tb;
       end else begin
         register_acked = 1'b1;
         registers_finished++;
+        register_ack_cycle[register_number] = cycle;
         if (verbose) begin
           $display("cycle %0d: reg_ack for the %s of register %0d started at cycle %0d, reg_rdata %h",
                    cycle, register_current.write ? "write" : "read", register_current.address,
@@ -923,7 +983,8 @@ module agu_tb;
         end
         progress_cycle = cycle;
         if (register_current.write && reg_rdata !== 32'h0) begin
-          fail($sformatf("reg_rdata %h after a write to %0d", reg_rdata, register_current.address));
+          fail($sformatf("reg_rdata %h after a write to %0d%s", reg_rdata, register_current.address,
+                         register_current.note));
         end
         if (!register_current.write && register_current.has_alternative &&
             (reg_rdata & register_current.mask) === (register_current.alternative & register_current.mask)) begin
@@ -934,8 +995,8 @@ module agu_tb;
           if (register_current.record) read_outcomes.push_back(1);
         end else if (!register_current.write &&
             (reg_rdata & register_current.mask) !== (register_current.data & register_current.mask)) begin
-          fail($sformatf("register %0d read %h, expected %h under mask %h", register_current.address,
-                         reg_rdata, register_current.data, register_current.mask));
+          fail($sformatf("register %0d read %h, expected %h under mask %h%s", register_current.address,
+                         reg_rdata, register_current.data, register_current.mask, register_current.note));
           if (register_current.record) read_outcomes.push_back(-1);
         end else if (register_current.record) begin
           read_outcomes.push_back(0);
@@ -948,23 +1009,47 @@ module agu_tb;
     register_first_cycle = 1'b0;
   end
 
+  task automatic present_register();
+    register_current = register_queue.pop_front();
+    reg_req = 1'b1;
+    reg_we = register_current.write;
+    reg_addr = register_current.address;
+    reg_wdata = register_current.write ? register_current.data : 32'hdead_beef;
+    register_busy = 1'b1;
+    register_first_cycle = 1'b1;
+    register_start_cycle = cycle;
+    register_number = registers_presented;
+    registers_presented++;
+    -> register_presented;
+    if (register_current.mark) version_start = cycle;
+  endtask
+
   always @(negedge cfg_clk) begin : register_driver
-    if (cfg_rst_n) begin
+    if (cfg_rst_n && !register_host_rising) begin
       if (register_busy && register_acked) begin
         register_busy = 1'b0;
         register_acked = 1'b0;
         reg_req = 1'b0;
       end
-      if (!register_busy && register_queue.size() > 0) begin
-        register_current = register_queue.pop_front();
-        reg_req = 1'b1;
-        reg_we = register_current.write;
-        reg_addr = register_current.address;
-        reg_wdata = register_current.write ? register_current.data : 32'hdead_beef;
-        register_busy = 1'b1;
-        register_first_cycle = 1'b1;
-        register_start_cycle = cycle;
-        if (register_current.mark) version_start = cycle;
+      if (!register_busy && register_queue.size() > 0) present_register();
+    end
+  end
+
+  // A host registered on the rising edge of cfg_clk. It holds reg_req through the acknowledge
+  // cycle and presents its next access, if it has one, at the edge that ends that cycle.
+  always @(posedge cfg_clk) begin : rising_register_driver
+    longint edge_cycle;
+    if (register_host_rising && cfg_rst_n) begin
+      edge_cycle = cycle;
+      #(HOST_OUTPUT_DELAY);
+      if (register_busy && register_acked) begin
+        register_busy = 1'b0;
+        register_acked = 1'b0;
+        reg_req = 1'b0;
+      end
+      if (!register_busy && register_queue.size() > 0 && $realtime >= register_present_after) begin
+        present_register();
+        register_rise_cycle[register_number] = edge_cycle;
       end
     end
   end
@@ -981,7 +1066,8 @@ module agu_tb;
 
   task automatic register_access(bit write, logic [3:0] address, logic [31:0] data,
                                  logic [31:0] mask, logic [31:0] alternative, bit has_alternative,
-                                 int bound, bit mark, bit wait_for_it, bit record = 1'b0);
+                                 int bound, bit mark, bit wait_for_it, bit record = 1'b0,
+                                 string note = "");
     register_entry_t entry;
     entry.write = write;
     entry.address = address;
@@ -992,6 +1078,7 @@ module agu_tb;
     entry.bound = bound;
     entry.mark = mark;
     entry.record = record;
+    entry.note = note;
     register_queue.push_back(entry);
     registers_issued++;
     if (wait_for_it) wait_registers();
@@ -1044,8 +1131,21 @@ module agu_tb;
 
   task automatic pulse_core_reset(int count);
     @(monitor_done);
+    hold_core_reset(count);
+  endtask
+
+  // rst_n falls a quarter period after the clk edge just taken
+  task automatic hold_core_reset(int count);
     #(clk_period / 4.0);
+    if (rst_n && req_ready === 1'b1 && ready_last === 1'b0 && ready_up) begin
+      ready_rise_cycle = cycle;
+    end
     rst_n = 1'b0;
+    reset_fall_cycle = cycle;
+    reset_fall_time = $realtime;
+    reset_fall_cfg_period = cfg_period;
+    reset_fall_finished = registers_finished;
+    reset_ready_rise_cycle = ready_rise_cycle;
     if (verbose) $display("cycle %0d: rst_n asserted", cycle);
     core_reset_active = 1'b1;
     reset_generation++;
@@ -1058,6 +1158,9 @@ module agu_tb;
     if (verbose) $display("cycle %0d: rst_n released", cycle);
     core_reset_active = 1'b0;
     reset_release_cycle = cycle;
+    ready_up = 1'b0;
+    ready_low_after_reset = 0;
+    ready_walks_after_reset = 0;
     progress_cycle = cycle;
   endtask
 
@@ -1078,6 +1181,342 @@ module agu_tb;
     cfg_rst_n = 1'b1;
   endtask
 
+  // reset sweeps
+
+  task automatic wait_register_idle();
+    while (register_busy || register_queue.size() > 0) @(monitor_done);
+  endtask
+
+  task automatic set_cfg_period(real period);
+    if (period != cfg_period) begin
+      cfg_period = period;
+      @(posedge cfg_clk);
+    end
+  endtask
+
+  // A sweep's access, bounded at the cfg_clk period it is issued at. A read with an
+  // alternative is recorded.
+  task automatic sweep_access(bit write, logic [3:0] address, logic [31:0] data, string note,
+                              logic [31:0] alternative = 32'h0, bit has_alternative = 1'b0);
+    register_access(write, address, data, 32'hffffffff, alternative, has_alternative,
+                    int'(SWEEP_BOUND_PERIODS * cfg_period / clk_period), 1'b0, 1'b0,
+                    has_alternative, {" (", note, ")"});
+  endtask
+
+  // rejected, since no descriptor is committed after a core reset
+  task automatic reject_request();
+    request_entry_t request;
+    request.data = '0;
+    request.gap = 0;
+    request.index = requests_issued;
+    request_queue.push_back(request);
+    requests_issued++;
+  endtask
+
+  // A core reset moved across one access of the rising-edge host, until it falls after the
+  // access's acknowledge. By when the core finished the access, it must be performed again
+  // (r), must keep its result from before the reset (k), or may do either (e), and the
+  // accesses behind it must each be performed once. Step -1 runs the access without a reset,
+  // to measure it. A sweep from req_ready's return moves `stride` cycles a step, but one
+  // cycle a step for `dense` steps from where the rule turns to k.
+  task automatic reset_sweep(int kind, bit from_ready, int levels, int period_ps, int first,
+                             int stride, int dense, int reset_cycles);
+    real fast_period;
+    real slow_period;
+    logic [31:0] redone;
+    logic [31:0] kept;
+    logic [31:0] written;
+    int access;
+    int finished;
+    int outcome;
+    int failures_before;
+    int step;
+    longint rise;
+    longint take;
+    longint finish;
+    longint offset;
+    longint first_offset;
+    longint ready_offset;
+    longint band;
+    real lead;
+    bit acked_before;
+    bit seen [2];
+    string name;
+    string where;
+    string windows;
+    string outcomes;
+    string window;
+    string not_redone;
+    string redone_again;
+
+    case (kind)
+      SWEEP_STATUS_READ: begin
+        name = "STATUS read";
+        redone = 32'h0;
+        kept = 32'h100;
+        not_redone = "the read returned STATUS as it was before the reset";
+        redone_again = "the read returned STATUS as it is after the reset";
+      end
+      SWEEP_STATUS_CLEAR: begin
+        name = "STATUS clear";
+        redone = 32'h0;
+        kept = 32'h100;
+        not_redone = "request_error from a request taken just after the reset was not cleared by the write performed again";
+        redone_again = "the write cleared request_error set after the reset, so it was performed again";
+      end
+      SWEEP_STAGING_WRITE: begin
+        name = "EXTENT write";
+        redone = 32'h0abc_0def;
+        kept = 32'h0;
+        not_redone = "EXTENT does not hold the write, so it was not performed again";
+        redone_again = "EXTENT holds the write after the reset, so it was performed again";
+      end
+      default: begin
+        name = "COMMIT";
+        redone = 32'h200;
+        kept = 32'h0;
+        not_redone = "STATUS shows no commit_error, so the commit was not run again on the zero staging descriptor";
+        redone_again = "STATUS shows commit_error, so the commit was run again after the reset";
+      end
+    endcase
+    fast_period = cfg_period;
+    slow_period = period_ps > 0 ? real'(period_ps) / 1000.0 : cfg_period;
+    windows = "";
+    outcomes = "";
+    seen[0] = 1'b0;
+    seen[1] = 1'b0;
+    ready_offset = 0;
+    band = 0;
+    first_offset = 0;
+    offset = 0;
+    acked_before = 1'b0;
+
+    for (step = -1; step < SWEEP_STEP_LIMIT && !acked_before; step++) begin
+      failures_before = failures;
+      where = $sformatf("reset sweep %s at cfg_clk %0.3f ns, step %0d", name, slow_period, step);
+
+      // setup, by the bench's own host
+      wait_register_idle();
+      register_host_rising = 1'b0;
+      set_cfg_period(fast_period);
+      if (kind == SWEEP_STATUS_READ || kind == SWEEP_STATUS_CLEAR) begin
+        reject_request();
+        while (request_queue.size() > 0 || request_presented) @(monitor_done);
+        wait_cycles(4);
+      end else if (kind == SWEEP_COMMIT) begin
+        sweep_access(1'b1, ADDRESS_FORMAT, 32'h0000_0102 | 32'(levels) << 4, {where, ", staging"});
+        wait_registers();
+      end
+      wait_register_idle();
+      set_cfg_period(slow_period);
+
+      // the access under test, and behind it the accesses that must not see it again
+      register_host_rising = 1'b1;
+      register_rise_cycle.delete();
+      register_take_cycle.delete();
+      register_ack_cycle.delete();
+      access = registers_presented;
+      finished = registers_finished;
+      ready_rise_cycle = -1;
+      written = ((32'h0a5 + 32'd53 * step) & 32'h1fff) | 32'h1;
+      case (kind)
+        SWEEP_STATUS_READ: sweep_access(1'b0, ADDRESS_STATUS, step < 0 ? kept : redone,
+                                        {where, ", the access under the reset"}, kept, step >= 0);
+        SWEEP_STATUS_CLEAR: sweep_access(1'b1, ADDRESS_STATUS, 32'h100, {where, ", the access under the reset"});
+        SWEEP_STAGING_WRITE: sweep_access(1'b1, ADDRESS_EXTENT, 32'h0abc_0def, {where, ", the access under the reset"});
+        default: sweep_access(1'b1, ADDRESS_COMMIT, 32'd3, {where, ", the access under the reset"});
+      endcase
+      if (step >= 0 && !from_ready) begin
+        sweep_access(1'b1, ADDRESS_BASE_HI, written, {where, ", the write behind the access"});
+        sweep_access(1'b0, ADDRESS_BASE_HI, written, {where, ", BASE_HI read back after that write"});
+        if (kind != SWEEP_STATUS_READ) begin
+          sweep_access(1'b0, kind == SWEEP_STAGING_WRITE ? ADDRESS_EXTENT : ADDRESS_STATUS,
+                       redone, {where, ", the result of the access under the reset"}, kept, 1'b1);
+        end
+      end
+      while (registers_presented == access) @(register_presented);
+      rise = register_rise_cycle[access];
+
+      // the core reset, at its place
+      if (step == 0) begin
+        offset = (from_ready ? ready_offset : 0) + first;
+        first_offset = offset;
+      end else if (step > 0) begin
+        if (from_ready && offset < band && offset + stride > band) offset = band;
+        else if (from_ready && offset >= band && offset < band + dense - 1) offset = offset + 1;
+        else offset = offset + stride;
+      end
+      if (step >= 0) begin
+        while (cycle < rise + offset) @(monitor_done);
+        if (cycle > rise + offset) fail($sformatf("%s: clk cycle %0d after reg_req rose has passed already", where, offset));
+        hold_core_reset(reset_cycles);
+        acked_before = reset_fall_finished > finished;
+        if (kind == SWEEP_STATUS_CLEAR) reject_request();
+      end
+      wait_registers();
+      if (from_ready && step >= 0) begin
+        wait_register_idle();
+        set_cfg_period(fast_period);
+        sweep_access(1'b0, ADDRESS_STATUS, redone, {where, ", the result of the commit under the reset"},
+                     kept, 1'b1);
+        wait_registers();
+      end
+      if (!register_take_cycle.exists(access)) begin
+        fail($sformatf("%s: the access was never presented", where));
+        continue;
+      end
+      take = register_take_cycle[access];
+
+      if (step < 0) begin
+        $display("%s, without reset: taken %0d clk cycles after reg_req rose, reg_ack seen at %0d",
+                 where, take - rise, register_ack_cycle.exists(access) ? register_ack_cycle[access] - rise : -1);
+        if (kind == SWEEP_COMMIT) begin
+          if (ready_rise_cycle <= take) begin
+            fail($sformatf("%s: req_ready never came back after the commit", where));
+            break;
+          end
+          ready_offset = ready_rise_cycle - rise;
+          band = ready_offset + longint'($ceil(2.0 * cfg_period / clk_period)) - 1;
+          $display("%s, without reset: req_ready back at clk cycle %0d after reg_req rose", where, ready_offset);
+        end
+        continue;
+      end
+
+      // the rule for the access, from the core's finish
+      if (kind == SWEEP_COMMIT) begin
+        finish = reset_ready_rise_cycle > take ? reset_ready_rise_cycle : -1;
+      end else begin
+        finish = reset_fall_cycle < take + 4 ? -1 : reset_fall_cycle < take + 5 ? 0 : take + 5;
+      end
+      lead = finish > 0 ? (reset_fall_time - clk_edge_time[finish % 1024]) / reset_fall_cfg_period : 0.0;
+      window = finish < 0 ? "r" : finish > 0 && lead >= 2.0 ? "k" : "e";
+
+      outcome = read_outcomes.size() == 1 ? read_outcomes[0] : -1;
+      if (read_outcomes.size() != 1) fail($sformatf("%s: recorded %0d reads, not 1", where, read_outcomes.size()));
+      read_outcomes.delete();
+      if (window == "r" && outcome == 1) begin
+        fail($sformatf("%s: rst_n fell before the core finished the access, but %s", where, not_redone));
+      end
+      if (window == "k" && outcome == 0) begin
+        fail($sformatf("%s: the core finished the access %0.2f cfg_clk periods before rst_n fell, but %s",
+                       where, lead, redone_again));
+      end
+      if (kind == SWEEP_COMMIT) begin
+        if (window == "k" && ready_low_after_reset > 0) begin
+          fail($sformatf("%s: req_ready low for %0d clk cycles after the core reset, a second walk of a commit that finished %0.2f cfg_clk periods before it",
+                         where, ready_low_after_reset, lead));
+        end
+        if (window == "r" && ready_low_after_reset == 0) begin
+          fail($sformatf("%s: req_ready never fell after the core reset, so the interrupted commit was not run again", where));
+        end
+        if (window == "e" && outcome >= 0 && (outcome == 0) != (ready_low_after_reset > 0)) begin
+          fail($sformatf("%s: STATUS and req_ready disagree on whether the commit ran again (req_ready low for %0d cycles)",
+                         where, ready_low_after_reset));
+        end
+      end
+      windows = {windows, window};
+      outcomes = {outcomes, outcome < 0 ? "x" : outcome == 1 ? "k" : "r"};
+      if (outcome >= 0) seen[outcome] = 1'b1;
+      if (failures > failures_before || verbose) begin
+        $display("%s: rst_n fell %0d clk cycles after reg_req rose, %0d after the take, %0.2f cfg_clk periods after the finish, rule %s, outcome %s",
+                 where, offset, reset_fall_cycle - take, lead, window, outcomes.substr(outcomes.len() - 1, outcomes.len() - 1));
+      end
+    end
+
+    $display("reset sweep %s at cfg_clk %0.3f ns, rst_n falling %0d to %0d clk cycles after reg_req rose:",
+             name, slow_period, first_offset, offset);
+    $display("  rule    %s", windows);
+    $display("  outcome %s", outcomes);
+    if (!acked_before) fail($sformatf("reset sweep %s did not reach the acknowledge in %0d steps", name, SWEEP_STEP_LIMIT));
+    if (!seen[0] || !seen[1]) fail($sformatf("reset sweep %s never showed both outcomes", name));
+
+    // an acknowledge with nothing requested shows in the monitor
+    wait_register_idle();
+    register_host_rising = 1'b0;
+    set_cfg_period(fast_period);
+    wait_cycles(longint'(10.0 * cfg_period / clk_period));
+  endtask
+
+  // A short core reset on an idle port, moved clk cycle by clk cycle before the cfg_clk edge
+  // at which the port takes a COMMIT. The cfg_clk side sees the end of the reset up to two of
+  // its cycles late, so it may take the access on what it saw before the reset and then offer
+  // it a second time. The commit must still run exactly once after the reset, on the zero
+  // staging descriptor, and get exactly one reg_ack.
+  task automatic idle_reset_sweep(int period_ps, int first, int last, int reset_cycles);
+    real fast_period;
+    real slow_period;
+    real take_time;
+    real position_time;
+    real lead;
+    int periods;
+    int access;
+    int walks;
+    int failures_before;
+    string where;
+    string walk_counts;
+
+    fast_period = cfg_period;
+    slow_period = real'(period_ps) / 1000.0;
+    walk_counts = "";
+    for (int position = first; position <= last; position++) begin
+      failures_before = failures;
+      where = $sformatf("idle reset sweep at cfg_clk %0.3f ns, rst_n falling %0d clk cycles before the take",
+                        slow_period, position);
+
+      // The COMMIT is held back so that the port takes it at a chosen edge, far enough ahead
+      // for the reset to fall after the edge at which we start
+      wait_register_idle();
+      register_host_rising = 1'b1;
+      cfg_period = slow_period;
+      @(posedge cfg_clk);
+      periods = int'($ceil((position + 1) * clk_period / slow_period));
+      if (periods < 1) periods = 1;
+      take_time = $realtime + periods * slow_period;
+      register_present_after = take_time - 1.5 * slow_period;
+      access = registers_presented;
+      sweep_access(1'b1, ADDRESS_COMMIT, 32'd3, {where, ", the COMMIT"});
+
+      // the core reset, a quarter clk period after the clk edge at or before its place
+      position_time = take_time - position * clk_period;
+      @(monitor_done);
+      while ($realtime + 1.25 * clk_period <= position_time) @(monitor_done);
+      if ($realtime + 0.25 * clk_period > position_time) begin
+        fail($sformatf("%s: the reset's place has passed already", where));
+      end
+      hold_core_reset(reset_cycles);
+      wait_registers();
+      register_present_after = 0.0;
+      if (!register_take_cycle.exists(access) || register_take_time < take_time - 0.5 * slow_period ||
+          register_take_time > take_time + 0.5 * slow_period) begin
+        fail($sformatf("%s: the COMMIT was not taken at the chosen edge", where));
+      end
+      lead = register_take_time - reset_fall_time;
+
+      // STATUS at the fast cfg_clk, and the walks since the reset
+      register_host_rising = 1'b0;
+      set_cfg_period(fast_period);
+      sweep_access(1'b0, ADDRESS_STATUS, 32'h200,
+                   {where, ", STATUS after the COMMIT run once on the zero staging descriptor"});
+      wait_registers();
+      walks = ready_walks_after_reset;
+      walk_counts = {walk_counts, walks > 9 ? "+" : $sformatf("%0d", walks)};
+      if (walks != 1) begin
+        fail($sformatf("%s (%0.2f ns): req_ready fell %0d times after the reset, for one COMMIT",
+                       where, lead, walks));
+      end
+      if (failures > failures_before || verbose) begin
+        $display("%s: rst_n fell %0.2f ns before the take, req_ready low %0d times, %0d cycles in all",
+                 where, lead, walks, ready_low_after_reset);
+      end
+    end
+    $display("idle reset sweep at cfg_clk %0.3f ns, rst_n falling %0d to %0d clk cycles before the take:",
+             slow_period, first, last);
+    $display("  req_ready walks %s", walk_counts);
+    wait_register_idle();
+    register_host_rising = 1'b0;
+    set_cfg_period(fast_period);
+  endtask
+
   task automatic measure_rate(int figure, int included, int minimum, int warm_up, int window);
     longint start [SLICES];
     longint slowest;
@@ -1209,6 +1648,21 @@ module agu_tb;
     registers_issued = 0;
     registers_finished = 0;
     registers_abandoned = 0;
+    register_host_rising = 1'b0;
+    registers_presented = 0;
+    register_number = 0;
+    reset_fall_cycle = -1;
+    reset_fall_time = 0.0;
+    reset_fall_cfg_period = 0.0;
+    reset_fall_finished = 0;
+    ready_last = 1'b0;
+    ready_up = 1'b0;
+    ready_rise_cycle = -1;
+    reset_ready_rise_cycle = -1;
+    ready_low_after_reset = 0;
+    ready_walks_after_reset = 0;
+    register_take_time = 0.0;
+    register_present_after = 0.0;
     version_start = 0;
     version_end = 64'h7fffffffffffffff;
     first_read_armed = 1'b0;
@@ -1319,6 +1773,7 @@ module agu_tb;
           finish_run();
         end
         OP_SETUP: watchdog_cycles = longint'(word[31:0]);
+        OP_WATCHDOG: watchdog_cycles = cycle + longint'(word[31:0]);
         OP_REG_WRITE: register_access(1'b1, word[99:96], word[31:0], 32'hffffffff, 32'h0, 1'b0,
                                       int'(word[95:64]), word[105], !word[104]);
         OP_REG_READ: register_access(1'b0, word[99:96], word[31:0], word[63:32], word[95:64], word[106],
@@ -1434,6 +1889,11 @@ module agu_tb;
           end
         end
         OP_OUTCOMES_CHECK: check_outcomes(int'(word[31:0]), int'(word[63:32]), word[64]);
+        OP_IDLE_RESET_SWEEP: idle_reset_sweep(int'(word[95:64]), int'(word[63:32]), int'(word[31:0]),
+                                              int'(word[103:96]));
+        OP_RESET_SWEEP: reset_sweep(int'(word[99:96]), word[100], int'(word[107:104]), int'(word[95:64]),
+                                    int'($signed(word[63:32])), int'(word[11:0]), int'(word[23:12]),
+                                    int'(word[31:24]));
         default: begin
           fail($sformatf("unknown op %0d at program word %0d", op, pc - 1));
           finish_run();
diff --git a/tests/cases/core_reset.prog.hex b/tests/cases/core_reset.prog.hex
index 6a2cd3b..2cb36b1 100644
--- a/tests/cases/core_reset.prog.hex
+++ b/tests/cases/core_reset.prog.hex
@@ -357,4 +357,13 @@
 0400000000000003e07f820000040000
 06000000000000000000000000000032
 0300000500000000ffffffff00010100
+0c000000000000000000000000000018
+0700000000000000000000000000000a
+1b00000000000000000000000000ea60
+19000100000000000000000103000001
+1900011300000000fffffffe03000001
+19000f13000059d8fffffffe03004019
+1a000003000059d80000001000000028
+1a000003000090880000002400000032
+0300000500000000ffffffff00000200
 00000000000000000000000000000000

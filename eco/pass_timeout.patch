--- a/model/reference.py
+++ b/model/reference.py
@@ -267,6 +267,78 @@
         return driven
 
 
+# Pass count and time-out
+
+PASS_TIMEOUT_CYCLES = 600_000
+PASS_CYCLES_LIMIT = (1 << 20) - 1
+
+
+class PassTimer:
+    """Pass length count and core_fault of the test scheduler.
+
+    Call edge() once per clock edge with the state of the cycle that the edge closes.
+    A cycle counts while the walk is enabled (test enabled, no table fill, no
+    production test) or a slice is running. core_fault is set on every edge that
+    closes a cycle in which the count already stood at PASS_TIMEOUT_CYCLES or more,
+    whatever fault_clear says, so it rises on the edge after the one that brings the
+    count to the limit.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.cycles = 0
+        self.core_fault = False
+        self.pass_count = 0
+        self.last_pass_cycles = 0
+
+    @property
+    def timed_out(self):
+        return self.cycles >= PASS_TIMEOUT_CYCLES
+
+    def edge(self, test_enable=False, slice_running=False, fill_active=False, production_idle=True,
+             production_run=False, pass_end=False, fault_clear=False, slice_failed=False):
+        walk_enable = test_enable and not fill_active and production_idle
+        if pass_end and not walk_enable:
+            raise ValueError("a pass can end only while the walk is enabled")
+        if production_run and production_idle:
+            raise ValueError("production test runs only outside the idle state")
+        timed_out = self.timed_out
+
+        # Set or clear the fault, with a failure in the clearing cycle standing
+        if slice_failed:
+            self.core_fault = True
+        elif fault_clear:
+            self.core_fault = False
+        if timed_out:
+            self.core_fault = True
+
+        # Count the pass
+        if production_run:
+            self.cycles = 0
+        elif pass_end:
+            self.pass_count = (self.pass_count + 1) & 0xFF
+            self.last_pass_cycles = min(self.cycles + 1, PASS_CYCLES_LIMIT)
+            self.cycles = 0
+        elif (walk_enable or slice_running) and self.cycles != PASS_CYCLES_LIMIT:
+            self.cycles += 1
+        return self.core_fault
+
+
+def timeout_edge():
+    """Edge on which core_fault rises in a pass that counts every cycle.
+
+    Edges are numbered from 1, the edge that closes the first counted cycle.
+    """
+    timer = PassTimer()
+    edge = 0
+    while not timer.core_fault:
+        edge += 1
+        timer.edge(test_enable=True)
+    return edge
+
+
 # Test cases for the testbench
 
 def case_slices():
@@ -312,12 +384,15 @@
     signature = commands.add_parser("signature", help="print the predicted signature of one slice")
     signature.add_argument("--width", type=int, default=32, choices=(16, 32))
     signature.add_argument("words", nargs=SLICE_WORDS, type=lambda text: int(text, 16))
+    commands.add_parser("timeout", help="print the edge on which the pass time-out raises core_fault")
     options = parser.parse_args(arguments)
 
     if options.command == "cases":
         out = Path(options.out)
         out.mkdir(parents=True, exist_ok=True)
         write_slice_signatures(out / "slice_signatures.hex")
+    elif options.command == "timeout":
+        print(f"timeout: core_fault rises on edge {timeout_edge()} of a pass that counts every cycle")
     else:
         print(f"{predicted_signature(options.words, options.width):08x}")
     return 0
--- a/rtl/test_scheduler.sv
+++ b/rtl/test_scheduler.sv
@@ -71,6 +71,7 @@
   localparam logic [7:0] LAST_ENTRY = 8'd255;
   localparam logic [3:0] LAST_ONLINE_MEMORY = MEM_RF1;
   localparam logic [19:0] PASS_CYCLES_LIMIT = 20'hFFFFF;
+  localparam logic [19:0] PASS_TIMEOUT_CYCLES = 20'd600000;
 
   typedef enum logic [2:0] {
     PRODUCTION_IDLE,
@@ -167,6 +168,7 @@
   logic [3:0] walk_entry_memory;
   logic walk_entry_match;
   logic pass_end;
+  logic pass_timed_out;
   logic drained;
   logic [31:0] fill_word;
   logic fill_last;
@@ -179,6 +181,7 @@
   assign ring_to_signature = ring_service & ring_valid_command & (ring_macro == 2'd1);
   assign ring_to_status = ring_service & ring_valid_command & (ring_macro == 2'd2);
   assign pass_end = walk_enable & (&wrapped) & ~(|running);
+  assign pass_timed_out = (pass_cycles >= PASS_TIMEOUT_CYCLES);
   assign drained = ~(|running) & ~(|reading) & ~(|engine_production_busy) & ~fill_active & ~ring_issue & ~ring_middle & ~ring_result;
 
   // Build the default table entry
@@ -517,6 +520,12 @@
         slice_failed <= 1'b0;
         first_fail_slice <= '0;
       end
+
+      // Hold the fault while the running pass is past its time-out
+      // A clear in these cycles does not take, since the pass has still not ended.
+      if (pass_timed_out) begin
+        core_fault <= 1'b1;
+      end
     end
   end
 
--- a/tb/barometer_tb.sv
+++ b/tb/barometer_tb.sv
@@ -1028,6 +1028,7 @@
   int unsigned ring_capture_ready_cycles = 0;
   int unsigned ring_shift = 0;
   real ring_fall_ns = 0.0;
+  longint unsigned ring_fall_edge = 0;
 
   function automatic bit [FRAME_BITS-1:0] frame_bits(bit fault_clear, bit production_start,
                                                      bit [1:0] command, bit [1:0] macro,
@@ -1068,6 +1069,7 @@
     ring_sel = 1'b0;
     ring_in = 1'b0;
     ring_fall_ns = $realtime;
+    ring_fall_edge = port_cycle;
     repeat (RING_GAP) @(negedge ring_clk);
     ring_frames++;
     if (cut_at == 0) begin
@@ -1182,6 +1184,43 @@
     return state;
   endfunction
 
+  // Pass time-out monitor
+  // The walk reads entry 0 one edge after the edge that closes the first counted
+  // cycle of a pass, and core_fault rises on the 600,001st edge counted from that
+  // one, so the rise is due 599,999 edges after the read.
+  bit timeout_checks = 1'b0;
+  bit timeout_reported = 1'b0;
+  longint unsigned timeout_edge = 0;
+  longint unsigned walk_reads[$];
+  int unsigned walk_reads_seen = 0;
+
+  always @(negedge clk) begin : timeout_monitor
+    bit expected;
+
+    // Note the edge of each read of the watched entry
+    while (walk_reads_seen < bench_monitor::watch_edges.size()) begin
+      walk_reads.push_back(port_cycle);
+      walk_reads_seen++;
+    end
+
+    if (timeout_checks && rst_n) begin
+      if (timeout_edge == 0 && walk_reads.size() != 0)
+        timeout_edge = walk_reads[0] + PASS_LIMIT - 1;
+      expected = timeout_edge != 0 && port_cycle >= timeout_edge;
+      if (core_fault !== expected && !timeout_reported) begin
+        fail($sformatf("core_fault %b on edge %0d, time-out edge %0d", core_fault, port_cycle,
+                       timeout_edge));
+        timeout_reported = 1'b1;
+      end
+    end
+  end
+
+  task automatic watch_walk();
+    bench_monitor::watch("slice_table", 0);
+    walk_reads.delete();
+    walk_reads_seen = 0;
+  endtask
+
   // Common steps
   task automatic wait_cycles(int unsigned cycles);
     repeat (cycles) @(negedge clk);
@@ -1487,6 +1526,7 @@
     check(slice_cycles == 224, $sformatf("max_slice_cycles %0d, expected 224 (14 idle cycles a word)",
                                          slice_cycles));
     check(!result_slice_failed() && core_fault === 1'b0, "slice failure in the workload");
+    note($sformatf("no time-out after a pass of %0d cycles, core_fault %b", pass_cycles, core_fault));
 
     // Read back the status of slices that took stores, refills and register writes
     if (heavy_writes) begin
@@ -1871,6 +1911,7 @@
 
   // Ring frames and table access
   task automatic run_ring();
+    longint unsigned enable_fall;
     bit [31:0] data;
     bit [31:0] words [16];
     int entries[$];
@@ -1919,13 +1960,20 @@
     table_write(MACRO_TABLE, 8'd0, {1'b1, 3'b0, 4'd8, 15'b0, 9'd0});
     fetch_traffic = '{1'b1, 1000, 0, 0, 0, 3, 3};
     wait_cycles(200);
+    watch_walk();
+    fault_allowed = 1'b1;
+    timeout_checks = 1'b1;
     set_test_enable(1'b1);
+    enable_fall = ring_fall_edge;
     wait_cycles(3000);
     ring_frame();
     check(result_max_slice_cycles() == 12'd224,
           $sformatf("max_slice_cycles %0d over register-file slices, expected 224",
                     result_max_slice_cycles()));
     note($sformatf("register-file slices: max_slice_cycles %0d", result_max_slice_cycles()));
+
+    // The held instruction cache slice keeps the first pass open
+    pass_timeout(enable_fall);
     stop_traffic();
 
     note("register file signatures");
@@ -1963,6 +2011,147 @@
     end
   endtask
 
+  // Pass time-out of the first pass of the ring run
+  // From the ports the count start is known only to within the delivery of the
+  // enable frame, whose update crosses into the core domain through two-flop
+  // synchronizers from the asynchronous ring clock, about a dozen edges after
+  // ring_sel falls and uncertain by an edge or two. The slice table model records
+  // the walk's first read of entry 0, which fixes the start to the edge, so the
+  // monitor above checks the rise on exactly one edge and the frame only bounds it.
+  task automatic pass_timeout(longint unsigned enable_fall);
+    longint unsigned start_edge;
+    longint unsigned disable_fall;
+    longint unsigned stop_edge;
+    longint unsigned reenable_fall;
+    longint unsigned restart;
+    longint elapsed;
+    longint held_least;
+    longint held_most;
+    longint delivery;
+    longint length;
+    int unsigned i;
+
+    // Place the count start against the enable frame
+    check(walk_reads.size() != 0 && walk_reads[0] > enable_fall,
+          "the walk did not read entry 0 after the enable frame");
+    start_edge = walk_reads[0] - 1;
+    delivery = start_edge - enable_fall;
+    check(delivery >= 4 && delivery <= 24,
+          $sformatf("pass count started %0d edges after the enable frame, expected 4 to 24", delivery));
+    note($sformatf("pass time-out: count started on edge %0d, %0d edges after ring_sel fell, core_fault due on edge %0d",
+                   start_edge, delivery, timeout_edge));
+
+    // Keep fetching until the time-out
+    while (port_cycle < timeout_edge + 100) begin
+      @(negedge clk);
+      if ((port_cycle - start_edge) % 200000 == 0)
+        note($sformatf("pass at edge %0d, core_fault %b", port_cycle - start_edge + 1, core_fault));
+    end
+    check(core_fault === 1'b1, "core_fault low after the time-out");
+    note($sformatf("core_fault rose on edge %0d of the pass", timeout_edge - start_edge + 1));
+    ring_frame();
+    check(ring_control_status[1] == 1'b1 && !result_slice_failed() && result_first_fail() == 8'd0,
+          $sformatf("time-out read as core_fault %b, slice failed %b, first failing slice %0d",
+                    ring_control_status[1], result_slice_failed(), result_first_fail()));
+
+    note("fault clear during the time-out");
+    ring_frame(.fault_clear(1'b1));
+    wait_cycles(50);
+    check(core_fault === 1'b1, "a fault clear during the time-out cleared core_fault");
+
+    note("ring reset during the time-out");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    ring_frame();
+    ring_frame();
+    check(ring_control_status[0] == 1'b1 && ring_control_status[1] == 1'b1 && !result_slice_failed(),
+          $sformatf("after a ring reset: test enable %b, core_fault %b, slice failed %b",
+                    ring_control_status[0], ring_control_status[1], result_slice_failed()));
+
+    // Disable the test and let the held slice end, so that the count holds
+    note("test disabled during the time-out");
+    set_test_enable(1'b0);
+    disable_fall = ring_fall_edge;
+    stop_traffic();
+    stop_edge = port_cycle;
+    wait_cycles(3000);
+    ring_frame(.fault_clear(1'b1));
+    wait_cycles(50);
+    check(core_fault === 1'b1, "a fault clear while the timed-out count holds cleared core_fault");
+
+    // Lower rst_n in capture mode, where scan_mode holds the core reset off
+    // The core ports keep working, so their reset rules are not checked, and the
+    // register ports stay quiet, because the bench's writes in reset would land.
+    note("rst_n low in capture mode during the time-out");
+    port_checks = 1'b0;
+    register_quiet = 1'b1;
+    clock_running = 1'b0;
+    #20;
+    scan_mode = 1'b1;
+    #20;
+    clock_running = 1'b1;
+    wait_cycles(4);
+    #1;
+    rst_n = 1'b0;
+    for (int c = 0; c < 20; c++) begin
+      @(negedge clk);
+      check(core_fault === 1'b1, "rst_n in capture mode cleared core_fault");
+    end
+    #1;
+    rst_n = 1'b1;
+    wait_cycles(4);
+    clock_running = 1'b0;
+    #20;
+    scan_mode = 1'b0;
+    #20;
+    clock_running = 1'b1;
+    wait_cycles(4);
+    port_checks = 1'b1;
+    register_quiet = 1'b0;
+    check(core_fault === 1'b1, "core_fault low after capture mode");
+
+    // Let the pass end
+    set_test_enable(1'b1);
+    reenable_fall = ring_fall_edge;
+    i = 0;
+    while (i < 100000 && !(walk_reads.size() > 2 && walk_reads[walk_reads.size() - 1] > walk_reads[0] + 16)) begin
+      @(negedge clk);
+      i++;
+    end
+    check(i < 100000, "the timed-out pass did not end");
+    restart = walk_reads[walk_reads.size() - 1];
+    wait_cycles(200);
+    ring_frame();
+    length = result_last_pass_cycles();
+
+    // Bound the cycles in which the count held
+    // It holds from the end of the held slice, which comes at most 300 edges after the
+    // traffic stops, until the enable is delivered, and every frame is delivered
+    // within 3 edges of the first one's delay.
+    elapsed = longint'(restart - walk_reads[0]);
+    held_most = longint'(reenable_fall - disable_fall) + 6;
+    held_least = longint'(reenable_fall - stop_edge) + delivery - 303;
+    note($sformatf("pass ended after %0d edges: last_pass_cycles %0d, expected %0d to %0d",
+                   elapsed, length, elapsed - held_most, elapsed - held_least));
+    check(result_pass_count() == 8'd1 && length >= elapsed - held_most && length <= elapsed - held_least,
+          $sformatf("pass count %0d, last_pass_cycles %0d", result_pass_count(), length));
+    check(core_fault === 1'b1 && !result_slice_failed(),
+          $sformatf("core_fault %b, slice failed %b once the timed-out pass ended", core_fault,
+                    result_slice_failed()));
+
+    note("fault clear after the pass ended");
+    timeout_checks = 1'b0;
+    ring_frame(.fault_clear(1'b1));
+    wait_cycles(20);
+    check(core_fault === 1'b0, "a fault clear after the pass ended left core_fault set");
+    fault_allowed = 1'b0;
+    ring_frame();
+    check(ring_control_status[1] == 1'b0, "S1 shows core_fault after the clear");
+  endtask
+
   // Production March
   // Both caches must hold ready low between two captures that see the test busy
   task automatic wait_production(output bit failed);
@@ -2340,6 +2529,8 @@
     limit_ns = 2.0e6;
     if ($test$plusargs("test=workload") || $test$plusargs("test=writes"))
       limit_ns = 6.0e6;
+    if ($test$plusargs("test=ring"))
+      limit_ns = 8.0e6;
     #(limit_ns);
     fail($sformatf("watchdog after %.0f ns", limit_ns));
     finished = 1'b1;
--- a/tests/model/test_pass_timer.py
+++ b/tests/model/test_pass_timer.py
@@ -0,0 +1,139 @@
+# Pass time-out reference tests
+
+import pytest
+
+import reference
+
+LIMIT = reference.PASS_TIMEOUT_CYCLES
+SATURATED = reference.PASS_CYCLES_LIMIT
+
+
+def run(timer, edges, **state):
+    """Clock the timer for a number of edges and return the edges on which core_fault was high."""
+    high = []
+    for edge in range(edges):
+        if timer.edge(**state):
+            high.append(edge)
+    return high
+
+
+def test_rise_edge():
+    assert reference.timeout_edge() == LIMIT + 1
+
+    timer = reference.PassTimer()
+    assert run(timer, LIMIT, test_enable=True) == []
+    assert timer.cycles == LIMIT and not timer.core_fault
+    assert timer.edge(test_enable=True)
+
+
+def test_pass_ending_at_the_limit_raises_nothing():
+    timer = reference.PassTimer()
+    assert run(timer, LIMIT - 1, test_enable=True) == []
+    assert not timer.edge(test_enable=True, pass_end=True)
+    assert timer.last_pass_cycles == LIMIT
+    assert timer.cycles == 0 and timer.pass_count == 1
+    assert run(timer, 1000, test_enable=True) == []
+
+
+def test_pass_one_cycle_over_the_limit_raises_on_its_last_edge():
+    timer = reference.PassTimer()
+    assert run(timer, LIMIT, test_enable=True) == []
+    assert timer.edge(test_enable=True, pass_end=True)
+    assert timer.last_pass_cycles == LIMIT + 1
+    assert timer.cycles == 0
+
+    # Clear after the pass has ended
+    assert timer.edge(test_enable=True)
+    assert not timer.edge(test_enable=True, fault_clear=True)
+    assert run(timer, 1000, test_enable=True) == []
+
+
+def test_clear_during_the_time_out_does_not_take():
+    timer = reference.PassTimer()
+    run(timer, LIMIT - 1, test_enable=True)
+
+    # Clear in the cycle before the count reaches the limit and in the rise cycle
+    assert not timer.edge(test_enable=True, fault_clear=True)
+    assert timer.edge(test_enable=True, fault_clear=True)
+    assert timer.edge(test_enable=True, fault_clear=True)
+    assert len(run(timer, 100, test_enable=True, fault_clear=True)) == 100
+
+
+def test_count_holds_while_the_test_is_disabled():
+    timer = reference.PassTimer()
+    run(timer, 1000, test_enable=True)
+
+    # A running slice keeps counting with the test disabled
+    run(timer, 200, slice_running=True)
+    assert timer.cycles == 1200
+    run(timer, 5000)
+    assert timer.cycles == 1200
+
+    # The rise moves by the held edges
+    assert run(timer, LIMIT - 1200, test_enable=True) == []
+    assert timer.edge(test_enable=True)
+
+
+def test_fault_stays_while_a_timed_out_count_holds():
+    timer = reference.PassTimer()
+    run(timer, LIMIT + 1, test_enable=True)
+    assert timer.core_fault
+    assert len(run(timer, 3000, fault_clear=True)) == 3000
+    assert timer.cycles == LIMIT + 1
+
+
+def test_count_saturates():
+    timer = reference.PassTimer()
+    high = run(timer, SATURATED + 500, test_enable=True)
+    assert high[0] == LIMIT and len(high) == SATURATED + 500 - LIMIT
+    assert timer.cycles == SATURATED
+    timer.edge(test_enable=True, pass_end=True)
+    assert timer.last_pass_cycles == SATURATED
+    assert timer.core_fault
+    assert not timer.edge(test_enable=True, fault_clear=True)
+
+
+def test_production_start_during_the_time_out():
+    timer = reference.PassTimer()
+    run(timer, LIMIT + 10, test_enable=True)
+
+    # Drain: the slice runs on and a clear does not take
+    assert len(run(timer, 50, test_enable=True, production_idle=False, slice_running=True,
+                   fault_clear=True)) == 50
+    assert timer.cycles == LIMIT + 60
+
+    # Run: the count clears, core_fault stays until a clear
+    assert timer.edge(test_enable=True, production_idle=False, production_run=True)
+    assert timer.cycles == 0
+    assert len(run(timer, 300, test_enable=True, production_idle=False, production_run=True)) == 300
+    assert len(run(timer, 256, test_enable=True, production_idle=False, fill_active=True)) == 256
+    assert timer.cycles == 0
+    assert not timer.edge(test_enable=True, fault_clear=True)
+
+
+def test_reset_clears_count_and_fault():
+    timer = reference.PassTimer()
+    run(timer, LIMIT + 5, test_enable=True)
+    timer.reset()
+    assert (timer.cycles, timer.core_fault) == (0, False)
+    assert run(timer, 100, test_enable=True) == []
+
+
+def test_table_fill_counts_nothing():
+    timer = reference.PassTimer()
+    run(timer, 256, test_enable=True, fill_active=True)
+    assert timer.cycles == 0
+    run(timer, 10, test_enable=True)
+    assert timer.cycles == 10
+
+
+def test_failure_in_the_clearing_cycle_stands():
+    timer = reference.PassTimer()
+    assert timer.edge(test_enable=True, slice_failed=True, fault_clear=True)
+    assert not timer.edge(test_enable=True, fault_clear=True)
+
+
+def test_pass_end_needs_the_walk():
+    timer = reference.PassTimer()
+    with pytest.raises(ValueError):
+        timer.edge(test_enable=False, pass_end=True)
--- a/tests/unit/test_core/Makefile
+++ b/tests/unit/test_core/Makefile
@@ -15,7 +15,7 @@
   $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
 VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL
 
-.PHONY: all run clean
+.PHONY: all run run-scheduler clean
 
 all: run
 
@@ -54,10 +54,18 @@
 	if [ "$$(grep -vE "^(- |.*finish called)" $(BUILD)/core_four_state.log | tail -1)" != "PASS" ]; then echo "four-state run failed, see $(BUILD)/core_four_state.log"; status=FAIL; fi; \
 	echo "running test_scheduler_bench"; \
 	$(BUILD)/scheduler/Vtest_scheduler_bench > $(BUILD)/scheduler.log 2>&1; \
-	grep -E "^(ERROR|\[)" $(BUILD)/scheduler.log | head -30; \
+	grep -E "^(ERROR|\[)" $(BUILD)/scheduler.log | head -40; \
 	if [ "$$(grep -v "^- " $(BUILD)/scheduler.log | tail -1)" != "PASS" ]; then echo "scheduler bench failed, see $(BUILD)/scheduler.log"; status=FAIL; fi; \
 	echo $$status; \
 	test $$status = PASS
 
+# Run the scheduler bench alone
+run-scheduler: $(BUILD)/scheduler/Vtest_scheduler_bench
+	@echo "running test_scheduler_bench"; \
+	$(BUILD)/scheduler/Vtest_scheduler_bench > $(BUILD)/scheduler.log 2>&1; \
+	grep -E "^(ERROR|\[)" $(BUILD)/scheduler.log | head -40; \
+	if [ "$$(grep -v "^- " $(BUILD)/scheduler.log | tail -1)" != "PASS" ]; then echo "scheduler bench failed, see $(BUILD)/scheduler.log"; exit 1; fi; \
+	echo PASS
+
 clean:
 	rm -rf $(BUILD)
--- a/tests/unit/test_core/engine_stub.sv
+++ b/tests/unit/test_core/engine_stub.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        slice_start,
+  input  logic        slice_hold,
   input  logic [3:0]  slice_memory,
   input  logic [8:0]  slice_base,
   output logic        slice_busy,
@@ -35,6 +36,8 @@
   endfunction
 
   // Run slices of random length
+  // A slice that reaches its last cycle while slice_hold is high waits there, so
+  // that its end follows the release of slice_hold by a fixed number of cycles.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slice_busy <= 1'b0;
@@ -57,7 +60,7 @@
         remaining <= 20 + $urandom_range(40);
         memory <= slice_memory;
         base <= slice_base;
-      end else if (slice_busy) begin
+      end else if (slice_busy && !(slice_hold && remaining == 0)) begin
         remaining <= remaining - 1;
         if (remaining == 12) begin
           prediction_done <= 1'b1;
--- a/tests/unit/test_core/scheduler_harness.sv
+++ b/tests/unit/test_core/scheduler_harness.sv
@@ -11,7 +11,12 @@
   import barometer_pkg::*;
 
   localparam int PASS_LIMIT = 4;
+  localparam int PASS_TIMEOUT_CYCLES = 600000;
+  localparam int PASS_CYCLES_LIMIT = 1048575;
 
+  logic core_reset_n = 1'b1;
+  logic scheduler_rst_n;
+  logic [ENGINES-1:0] engine_hold = '0;
   logic test_enable = 1'b0;
   logic fault_clear = 1'b0;
   logic production_start = 1'b0;
@@ -59,12 +64,19 @@
   logic [2:0][7:0] memory_address;
   logic [2:0][31:0] memory_wdata;
   logic [2:0][31:0] memory_rdata;
+  longint unsigned edges = 0;
+
+  assign scheduler_rst_n = rst_n & core_reset_n;
+
+  always @(posedge clk) begin
+    edges <= edges + 1;
+  end
 
   test_scheduler #(
     .ENGINES(ENGINES)
   ) u_scheduler (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(scheduler_rst_n),
     .test_enable(test_enable),
     .fault_clear(fault_clear),
     .production_start(production_start),
@@ -145,7 +157,7 @@
       .DATA_WIDTH(32)
     ) u_port (
       .clk(clk),
-      .rst_n(rst_n),
+      .rst_n(scheduler_rst_n),
       .shift_mode(1'b0),
       .core_select(1'b0),
       .core_request(1'b0),
@@ -205,8 +217,9 @@
       .ENGINES(ENGINES)
     ) u_engine (
       .clk(clk),
-      .rst_n(rst_n),
+      .rst_n(scheduler_rst_n),
       .slice_start(engine_slice_start[e]),
+      .slice_hold(engine_hold[e]),
       .slice_memory(engine_slice_memory[e*4 +: 4]),
       .slice_base(engine_slice_base[e*9 +: 9]),
       .slice_busy(engine_slice_busy[e]),
@@ -308,6 +321,86 @@
     end
   end
 
+  // Reference pass count and core_fault
+  // Each rising edge samples the cycle that it closes, before the scheduler's flops
+  // change, and the reference steps at the next falling edge, where the edge's own
+  // results (the pass count and a failed status write) can be seen.
+  int reference_cycles = 0;
+  int reference_last = 0;
+  logic reference_fault = 1'b0;
+  int reference_running = 0;
+  logic reference_production = 1'b0;
+  logic reference_sampled = 1'b0;
+  logic sampled_counted = 1'b0;
+  logic sampled_production = 1'b0;
+  logic sampled_clear = 1'b0;
+  logic [7:0] sampled_pass_count = '0;
+  int reference_mismatches = 0;
+  longint unsigned reference_edges = 0;
+
+  always @(posedge clk) begin
+    if (scheduler_rst_n) begin
+      reference_running = reference_running + $countones(engine_slice_start) - int'(memory_request[2] && memory_write[2]);
+      reference_production = (|engine_production_start) || (reference_production && !table_busy);
+      sampled_counted = (test_enable && !table_busy && !production_busy) || reference_running > 0;
+      sampled_production = reference_production;
+      sampled_clear = fault_clear;
+      sampled_pass_count = pass_count;
+      reference_sampled = 1'b1;
+    end
+  end
+
+  always @(negedge scheduler_rst_n) begin
+    reference_cycles = 0;
+    reference_fault = 1'b0;
+    reference_running = 0;
+    reference_production = 1'b0;
+    reference_sampled = 1'b0;
+  end
+
+  always @(negedge clk) begin
+    logic timed_out;
+    if (scheduler_rst_n && reference_sampled) begin
+      reference_edges++;
+      timed_out = reference_cycles >= PASS_TIMEOUT_CYCLES;
+
+      // Step core_fault
+      if (memory_request[2] && memory_write[2] && memory_wdata[2][1]) begin
+        reference_fault = 1'b1;
+      end else if (sampled_clear) begin
+        reference_fault = 1'b0;
+      end
+      if (timed_out) begin
+        reference_fault = 1'b1;
+      end
+
+      // Step the count
+      if (sampled_production) begin
+        reference_cycles = 0;
+      end else if (pass_count != sampled_pass_count) begin
+        reference_last = (reference_cycles == PASS_CYCLES_LIMIT) ? PASS_CYCLES_LIMIT : reference_cycles + 1;
+        reference_cycles = 0;
+        if (int'(last_pass_cycles) != reference_last) begin
+          reference_mismatch($sformatf("last_pass_cycles %0d, reference %0d", last_pass_cycles, reference_last));
+        end
+      end else if (sampled_counted && reference_cycles != PASS_CYCLES_LIMIT) begin
+        reference_cycles++;
+      end
+
+      if (core_fault !== reference_fault) begin
+        reference_mismatch($sformatf("core_fault %b, reference %b at a count of %0d", core_fault, reference_fault, reference_cycles));
+      end
+    end
+  end
+
+  function automatic void reference_mismatch(input string text);
+    reference_mismatches++;
+    errors++;
+    if (reference_mismatches <= 5) begin
+      $display("ERROR [%0d engines] edge %0d: %s", ENGINES, edges, text);
+    end
+  endfunction
+
   task automatic fail(input string text);
     errors++;
     $display("ERROR [%0d engines] %s", ENGINES, text);
@@ -346,6 +439,284 @@
     end
   endtask
 
+  // Pass time-out steps
+  task automatic wait_edge(input longint unsigned number);
+    while (edges < number) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic pulse_clear();
+    @(negedge clk);
+    fault_clear = 1'b1;
+    @(negedge clk);
+    fault_clear = 1'b0;
+  endtask
+
+  task automatic expect_fault(input logic value, input int cycles, input string text);
+    for (int i = 0; i < cycles; i++) begin
+      @(negedge clk);
+      if (core_fault !== value) begin
+        fail($sformatf("core_fault %b %s, edge %0d", core_fault, text, edges));
+        break;
+      end
+    end
+  endtask
+
+  // Reset the core between falling edges, on which the reference steps
+  task automatic core_reset();
+    @(negedge clk);
+    #1;
+    core_reset_n = 1'b0;
+    repeat (3) @(negedge clk);
+    if (core_fault !== 1'b0) begin
+      fail("core_fault high during a core reset");
+    end
+    #1;
+    core_reset_n = 1'b1;
+  endtask
+
+  // Reset, then keep only the first slices of memory 0 in the table
+  task automatic prepare_timeout(input int slices);
+    logic [31:0] result;
+    test_enable = 1'b0;
+    engine_hold = '0;
+    core_reset();
+    @(negedge clk);
+    while (table_busy) begin
+      @(negedge clk);
+    end
+    for (int entry = 0; entry < 256; entry++) begin
+      ring_access(TABLE_WRITE, 2'd0, entry, (entry < slices) ? {1'b1, 3'b000, 4'd0, 15'd0, 9'(16 * entry)} : 32'd0, result);
+    end
+    if (core_fault !== 1'b0 || int'(pass_count) != 0) begin
+      fail($sformatf("time-out setup: core_fault %b, pass count %0d", core_fault, pass_count));
+    end
+  endtask
+
+  // Wait for the pass count to move and return the edge on which it did
+  task automatic wait_pass_end(output longint unsigned ended);
+    logic [7:0] count;
+    int waited;
+    count = pass_count;
+    waited = 0;
+    while (pass_count == count && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (pass_count == count) begin
+      fail("held pass did not end after its release");
+    end
+    ended = edges;
+  endtask
+
+  // Release the held slice of engine 0 for one edge
+  task automatic release_slice();
+    engine_hold[0] = 1'b0;
+    @(negedge clk);
+    engine_hold[0] = 1'b1;
+  endtask
+
+  // Hold the count with the test disabled, run it to saturation, and clear around the rise
+  task automatic timeout_hold_case();
+    longint unsigned first_edge;
+    longint unsigned status_edge;
+    longint unsigned held;
+    longint unsigned rise_edge;
+    longint unsigned end_edge;
+    prepare_timeout(3);
+    engine_hold[0] = 1'b1;
+    @(negedge clk);
+    test_enable = 1'b1;
+    first_edge = edges + 1;
+    $display("[%0d engines] time-out with a held count: first counted edge %0d", ENGINES, first_edge);
+
+    // Disable the test with the slice held, so that the count runs on until it ends
+    wait_edge(first_edge + 99999);
+    test_enable = 1'b0;
+    repeat (500) @(negedge clk);
+    engine_hold[0] = 1'b0;
+    while (!(memory_request[2] && memory_write[2])) begin
+      @(negedge clk);
+    end
+    status_edge = edges;
+    engine_hold[0] = 1'b1;
+    repeat (5000) @(negedge clk);
+    test_enable = 1'b1;
+    held = edges - status_edge;
+    rise_edge = first_edge + PASS_TIMEOUT_CYCLES + held;
+    $display("[%0d engines] count held for %0d cycles with the test disabled, time-out expected on edge %0d", ENGINES, held, rise_edge);
+
+    // Clear in the last cycle below the limit and in the first cycle at it
+    wait_edge(rise_edge - 2);
+    fault_clear = 1'b1;
+    @(negedge clk);
+    if (core_fault !== 1'b0) begin
+      fail($sformatf("core_fault rose on edge %0d, before the time-out", edges));
+    end
+    @(negedge clk);
+    fault_clear = 1'b0;
+    if (core_fault !== 1'b1) begin
+      fail($sformatf("core_fault %b on edge %0d, the time-out edge", core_fault, edges));
+    end
+    $display("[%0d engines] core_fault rose on counted edge %0d", ENGINES, edges - first_edge + 1 - held);
+    repeat (100) @(negedge clk);
+    pulse_clear();
+    expect_fault(1'b1, 100, "after a clear during the time-out");
+
+    // Saturate the count, then hold it with the test disabled
+    wait_edge(first_edge + PASS_CYCLES_LIMIT + held + 1000);
+    test_enable = 1'b0;
+    repeat (500) @(negedge clk);
+    engine_hold[0] = 1'b0;
+    repeat (100) @(negedge clk);
+    pulse_clear();
+    expect_fault(1'b1, 3000, "while the timed-out count holds");
+
+    // End the pass and clear
+    test_enable = 1'b1;
+    wait_pass_end(end_edge);
+    $display("[%0d engines] pass ended on edge %0d: last_pass_cycles %0d, core_fault %b", ENGINES, end_edge, last_pass_cycles, core_fault);
+    if (int'(last_pass_cycles) != PASS_CYCLES_LIMIT || core_fault !== 1'b1) begin
+      fail($sformatf("saturated pass: last_pass_cycles %0d, core_fault %b", last_pass_cycles, core_fault));
+    end
+    pulse_clear();
+    expect_fault(1'b0, 100, "after a clear once the pass ended");
+    test_enable = 1'b0;
+  endtask
+
+  // End passes exactly at the limit and one counted cycle later
+  task automatic timeout_limit_case();
+    longint unsigned first_edge;
+    longint unsigned release_edge;
+    longint unsigned end_edge;
+    longint unsigned delay;
+    prepare_timeout(1);
+    engine_hold[0] = 1'b1;
+    @(negedge clk);
+    test_enable = 1'b1;
+    first_edge = edges + 1;
+
+    // Time the pass end from the release, once every pointer has wrapped
+    repeat (2000) @(negedge clk);
+    release_edge = edges;
+    release_slice();
+    wait_pass_end(end_edge);
+    delay = end_edge - release_edge;
+    $display("[%0d engines] held pass ends %0d edges after its release", ENGINES, delay);
+    if (longint'(last_pass_cycles) != end_edge - first_edge + 1) begin
+      fail($sformatf("pass of %0d edges reported %0d cycles", end_edge - first_edge + 1, last_pass_cycles));
+    end
+
+    // Passes of 600,000 and 600,001 counted cycles
+    for (int extra = 0; extra < 2; extra++) begin
+      longint unsigned target;
+      first_edge = end_edge + 1;
+      target = first_edge + PASS_TIMEOUT_CYCLES - 1 + extra;
+      wait_edge(target - delay);
+      release_slice();
+      while (edges < target - 1) begin
+        @(negedge clk);
+        if (core_fault !== 1'b0) begin
+          fail($sformatf("core_fault rose on edge %0d, before the pass ended", edges));
+          break;
+        end
+      end
+      wait_pass_end(end_edge);
+      $display("[%0d engines] pass of %0d cycles ended on edge %0d of the pass, core_fault %b", ENGINES, last_pass_cycles, end_edge - first_edge + 1, core_fault);
+      if (end_edge != target || int'(last_pass_cycles) != PASS_TIMEOUT_CYCLES + extra || core_fault !== 1'(extra)) begin
+        fail($sformatf("pass of %0d cycles ended on edge %0d: core_fault %b, expected %0d", last_pass_cycles, end_edge - first_edge + 1, core_fault, extra));
+      end
+    end
+
+    // Clear once the next pass has started
+    expect_fault(1'b1, 50, "after the timed-out pass ended");
+    pulse_clear();
+    expect_fault(1'b0, 100, "after a clear once the pass ended");
+    test_enable = 1'b0;
+    engine_hold[0] = 1'b0;
+  endtask
+
+  // Start production test during a time-out, then reset the core during one
+  task automatic timeout_production_reset_case();
+    longint unsigned first_edge;
+    longint unsigned end_edge;
+    prepare_timeout(1);
+    engine_hold[0] = 1'b1;
+    @(negedge clk);
+    test_enable = 1'b1;
+    first_edge = edges + 1;
+    wait_edge(first_edge + PASS_TIMEOUT_CYCLES - 1);
+    if (core_fault !== 1'b0) begin
+      fail("core_fault rose before the time-out");
+    end
+    @(negedge clk);
+    if (core_fault !== 1'b1) begin
+      fail($sformatf("core_fault %b on the time-out edge %0d", core_fault, edges));
+    end
+    $display("[%0d engines] core_fault rose on counted edge %0d", ENGINES, edges - first_edge + 1);
+
+    // Start production test while the held slice keeps it draining
+    repeat (20) @(negedge clk);
+    production_start = 1'b1;
+    @(negedge clk);
+    production_start = 1'b0;
+    repeat (50) @(negedge clk);
+    pulse_clear();
+    expect_fault(1'b1, 20, "after a clear while production test drains");
+    release_slice();
+
+    // Hold every engine's first slice of the refilled table, whose failing slices would set core_fault
+    engine_hold = '1;
+    while (!production_done) begin
+      @(negedge clk);
+      if (core_fault !== 1'b1) begin
+        fail($sformatf("core_fault fell during production test, edge %0d", edges));
+        break;
+      end
+    end
+    while (production_busy) begin
+      @(negedge clk);
+    end
+    first_edge = edges + 1;
+    $display("[%0d engines] production test ended with core_fault %b, first counted edge %0d", ENGINES, core_fault, first_edge);
+    pulse_clear();
+    expect_fault(1'b0, 100, "after a clear once production test ended");
+
+    // The next pass times out on its own count
+    wait_edge(first_edge + PASS_TIMEOUT_CYCLES - 1);
+    if (core_fault !== 1'b0) begin
+      fail("core_fault rose before the time-out of the pass after production test");
+    end
+    @(negedge clk);
+    if (core_fault !== 1'b1) begin
+      fail("no time-out in the pass after production test");
+    end
+    $display("[%0d engines] pass after production test timed out on edge %0d", ENGINES, edges - first_edge + 1);
+
+    // Reset with the test left enabled, so that the table fill follows at once
+    repeat (100) @(negedge clk);
+    engine_hold = '0;
+    core_reset();
+    @(negedge clk);
+    while (table_busy) begin
+      @(negedge clk);
+      if (core_fault !== 1'b0) begin
+        fail("core_fault high during the table fill after a core reset");
+        break;
+      end
+    end
+    first_edge = edges + 1;
+    expect_fault(1'b0, 200, "after a core reset during the time-out");
+    wait_pass(1);
+    end_edge = edges;
+    $display("[%0d engines] first pass after the reset: %0d cycles, %0d edges from the end of the table fill", ENGINES, last_pass_cycles, end_edge - first_edge + 1);
+    if (longint'(last_pass_cycles) != end_edge - first_edge + 1) begin
+      fail("the table fill after a core reset was counted");
+    end
+    test_enable = 1'b0;
+  endtask
+
   // Compare the slices an engine got in one pass with the table
   task automatic check_pass(input int pass, input int skip_entry, input int extra_entry, input logic [31:0] extra_value);
     int expected [$];
@@ -503,6 +874,14 @@
     if (engine_slice_memory[3:0] != 4'd0 || engine_slice_base[8:0] != 9'd0) begin
       fail($sformatf("first slice after production is memory %0d base %0d", engine_slice_memory[3:0], engine_slice_base[8:0]));
     end
+
+    // Pass time-out cases, one set for each engine count so that they run side by side
+    case (ENGINES)
+      2: timeout_hold_case();
+      3: timeout_limit_case();
+      default: timeout_production_reset_case();
+    endcase
+    $display("[%0d engines] reference pass count checked on %0d edges, %0d mismatches", ENGINES, reference_edges, reference_mismatches);
     finished = 1'b1;
   end
 
--- a/tests/unit/test_core/test_scheduler_bench.sv
+++ b/tests/unit/test_core/test_scheduler_bench.sv
@@ -4,7 +4,7 @@
 
 module test_scheduler_bench;
 
-  localparam int WATCHDOG_CYCLES = 200000;
+  localparam int WATCHDOG_CYCLES = 1400000;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;

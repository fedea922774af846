diff --git a/rtl/ahb_master.sv b/rtl/ahb_master.sv
index bab859c..9c641e1 100644
--- a/rtl/ahb_master.sv
+++ b/rtl/ahb_master.sv
@@ -6,6 +6,7 @@ module ahb_master
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_mode,
+  output logic        client_clear,
 
   // Data cache client
   input  logic        data_request,
@@ -49,6 +50,7 @@ module ahb_master
   logic reset_set_n;
   logic reset_request;
   logic reset_pending;
+  logic request_block;
   logic master_reset_n;
   logic local_rst_n;
   logic quiet;
@@ -90,6 +92,18 @@ module ahb_master
     .data_out (reset_pending)
   );
 
+  // Stop taking requests from the edge after the reset request
+  // The caches clear their own state with the core reset, which asserts
+  // asynchronously, so the requests that this stage reads can be torn by a
+  // reset that falls in the cycle before an edge. One flop sampling the latch
+  // blocks every later edge; the latch is set directly by rst_n, well ahead of
+  // the core reset that reaches the caches' request logic.
+  always_ff @(posedge clk) begin
+    request_block <= reset_request;
+  end
+
+  assign client_clear = request_block;
+
   // Reset once the bus is quiet
   // This flop has no reset of its own. It settles within a few cycles of a
   // pending request because the address stage goes idle first.
@@ -105,8 +119,8 @@ module ahb_master
   assign address_free = (htrans == HTRANS_IDLE) || hready;
   assign error_first_cycle = data_active && hresp && !hready;
   assign continue_burst = (htrans == HTRANS_NONSEQ) && !address_last;
-  assign start_data = address_free && !continue_burst && !error_first_cycle && !reset_pending && data_request && !data_issued;
-  assign start_fetch = address_free && !continue_burst && !error_first_cycle && !reset_pending && !start_data && fetch_request && !fetch_issued;
+  assign start_data = address_free && !continue_burst && !error_first_cycle && !reset_pending && !request_block && data_request && !data_issued;
+  assign start_fetch = address_free && !continue_burst && !error_first_cycle && !reset_pending && !request_block && !start_data && fetch_request && !fetch_issued;
 
   // Drive the address phase
   always_ff @(posedge clk or negedge local_rst_n) begin
diff --git a/rtl/barometer.sv b/rtl/barometer.sv
index e8b1cd7..9821453 100644
--- a/rtl/barometer.sv
+++ b/rtl/barometer.sv
@@ -179,6 +179,7 @@ module barometer
   logic clk_ring;
   logic core_rst_n;
   logic ring_domain_rst_n;
+  logic result_rst_n;
   logic shift_mode;
 
   // Configuration and results
@@ -222,6 +223,7 @@ module barometer
   logic        fetch_done;
   logic        fetch_error;
   logic        data_request;
+  logic        bus_clear;
   logic        data_write;
   logic [31:0] data_address;
   logic [2:0]  data_size;
@@ -465,6 +467,7 @@ module barometer
     .clk_ring(clk_ring),
     .core_rst_n(core_rst_n),
     .ring_domain_rst_n(ring_domain_rst_n),
+    .result_rst_n(result_rst_n),
     .shift_mode(shift_mode),
     .scan_phase(scan_phase)
   );
@@ -517,6 +520,7 @@ module barometer
     .tag1_mask(icache_tag1_mask),
     .tag1_old(icache_tag1_old),
     .tag1_rdata(icache_tag1_rdata),
+    .bus_clear(bus_clear),
     .bus_request(fetch_request),
     .bus_address(fetch_address),
     .bus_burst(fetch_burst),
@@ -575,6 +579,7 @@ module barometer
     .tag1_mask(dcache_tag1_mask),
     .tag1_old(dcache_tag1_old),
     .tag1_rdata(dcache_tag1_rdata),
+    .bus_clear(bus_clear),
     .bus_request(data_request),
     .bus_write(data_write),
     .bus_address(data_address),
@@ -1394,6 +1399,7 @@ module barometer
     .clk(clk_group2),
     .rst_n(rst_n),
     .scan_mode(scan_mode),
+    .client_clear(bus_clear),
     .data_request(data_request),
     .data_write(data_write),
     .data_address(data_address),
@@ -1431,6 +1437,7 @@ module barometer
     .rst_n(core_rst_n),
     .ring_clk(clk_ring),
     .ring_rst_n(ring_domain_rst_n),
+    .result_rst_n(result_rst_n),
     .ring_sel(ring_sel),
     .ring_in(ring_in),
     .ring_out(ring_out),
diff --git a/rtl/cache_pipeline.sv b/rtl/cache_pipeline.sv
index 20b8bcb..53a17a0 100644
--- a/rtl/cache_pipeline.sv
+++ b/rtl/cache_pipeline.sv
@@ -42,6 +42,7 @@ module cache_pipeline #(
   input  logic [1:0][15:0] tag_rdata,
 
   // Bus master client
+  input  logic             bus_clear,
   output logic             bus_request,
   output logic             bus_write,
   output logic [31:0]      bus_address,
@@ -286,19 +287,30 @@ module cache_pipeline #(
   // Keep the lookup result
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pending_cacheable <= 1'b0;
       pending_hit <= 1'b0;
       pending_way <= 1'b0;
     end else if (lookup) begin
-      pending_cacheable <= stage2_cacheable;
       pending_hit <= hit;
       pending_way <= hit ? hit_select : victim;
     end
   end
 
-  // Request the bus
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Keep the bus request fields
+  // The bus master reads the request and its fill flag in the cycle in which
+  // rst_n may fall, and its address stage is not reset then. These two flops
+  // therefore never change asynchronously. The request is cleared once the
+  // master has stopped taking requests, while the reset holds the cache in
+  // its invalidation, so that a request made after the release waits for the
+  // master instead. The flag needs no reset because it is read only with the
+  // request.
+  always_ff @(posedge clk) begin
+    if (lookup) begin
+      pending_cacheable <= stage2_cacheable;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (bus_clear && state == STATE_INVALIDATE) begin
       bus_request <= 1'b0;
     end else if (state == STATE_RUN) begin
       bus_request <= slow;
diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
index cd305f5..d863668 100644
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -14,6 +14,7 @@ module clock_control (
   output logic clk_ring,
   output logic core_rst_n,
   output logic ring_domain_rst_n,
+  output logic result_rst_n,
   output logic shift_mode,
   output logic scan_phase
 );
@@ -23,6 +24,7 @@ module clock_control (
   logic [2:0] shift_clk;
   logic       core_reset_sync;
   logic       ring_reset_sync;
+  logic       result_reset_sync;
 
   assign shift_mode = scan_mode & scan_en;
 
@@ -110,6 +112,16 @@ module clock_control (
 
   assign ring_domain_rst_n = ring_reset_sync | scan_mode;
 
+  // Synchronize the ring reset to clk for the core side of the result handshake
+  synchronizer u_result_reset_synchronizer (
+    .clk(clk_group2),
+    .rst_n(ring_rst_n),
+    .data_in(1'b1),
+    .data_out(result_reset_sync)
+  );
+
+  assign result_rst_n = result_reset_sync | scan_mode;
+
   // Toggle the scan phase on every shift_clk0 edge
   always_ff @(posedge clk_group0 or negedge shift_mode) begin
     if (!shift_mode) begin
diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 4a38270..a300413 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -7,6 +7,7 @@ module config_ring
   input  logic        rst_n,
   input  logic        ring_clk,
   input  logic        ring_rst_n,
+  input  logic        result_rst_n,
   input  logic        ring_sel,
   input  logic        ring_in,
   output logic        ring_out,
@@ -83,6 +84,7 @@ module config_ring
   logic [7:0]                    read_entry;
   logic [31:0]                   read_data;
 
+  logic                          result_loaded;
   logic                          result_request;
   logic                          result_request_seen;
   logic                          result_acknowledge;
@@ -90,6 +92,7 @@ module config_ring
   logic [RESULT_BITS-1:0]        live_results;
   logic [RESULT_BITS-1:0]        result_snapshot;
   logic [RESULT_BITS-1:0]        result_copy;
+  logic                          results_valid;
 
   // Stations from ring_in to ring_out
   ring_station #(
@@ -179,23 +182,23 @@ module config_ring
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       update_request <= 1'b0;
-      update_commands <= 1'b0;
     end else if (update_launch) begin
       update_request <= 1'b1;
-      update_commands <= update_pending & pending_commands;
     end else if (update_acknowledge_seen) begin
       update_request <= 1'b0;
     end
   end
 
   // Hold the update for the core domain
-  // The transfer register has no reset, so that a ring reset during a handshake
-  // never changes the word that the core is about to take.
+  // The transfer register and its command flag have no reset, so that a ring
+  // reset during a handshake never changes the word that the core is about to
+  // take, nor the logic that the core enables with it.
   always_ff @(posedge ring_clk) begin
     if (update_launch) begin
       transfer_cache <= cache_shadow;
       transfer_control <= control_shadow[2:0];
       transfer_table <= table_shadow;
+      update_commands <= update_pending & pending_commands;
     end
   end
 
@@ -323,25 +326,33 @@ module config_ring
     icache_enable
   };
 
+  // The result handshake runs on the ring reset in both domains. A core reset
+  // leaves it alone, so that a snapshot that the ring may be copying is held.
   synchronizer u_result_acknowledge_synchronizer (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(result_rst_n),
     .data_in(result_acknowledge),
     .data_out(result_acknowledge_seen)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Load a snapshot, then offer it one cycle later
+  // The core reset clears the live results asynchronously, so a snapshot loaded
+  // at the edge where it asserts can be torn. By the next edge
+  // configuration_wanted shows that reset, and the snapshot is dropped.
+  always_ff @(posedge clk or negedge result_rst_n) begin
+    if (!result_rst_n) begin
+      result_loaded <= 1'b0;
       result_request <= 1'b0;
     end else if (!result_request && !result_acknowledge_seen) begin
-      result_request <= 1'b1;
+      result_loaded <= ~result_loaded;
+      result_request <= result_loaded & ~configuration_wanted;
     end else if (result_request && result_acknowledge_seen) begin
       result_request <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!result_request && !result_acknowledge_seen) begin
+    if (!result_request && !result_acknowledge_seen && !result_loaded) begin
       result_snapshot <= live_results;
     end
   end
@@ -370,9 +381,22 @@ module config_ring
     end
   end
 
+  // Mark the copy valid once a snapshot arrives after a reset
+  // Every snapshot that is offered was taken with the core configured. A copy
+  // taken before a core reset stays readable but no longer counts as valid.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      results_valid <= 1'b0;
+    end else if (resend_wanted) begin
+      results_valid <= 1'b0;
+    end else if (result_request_seen && !result_acknowledge) begin
+      results_valid <= 1'b1;
+    end
+  end
+
   // Assemble the captured status
   assign cache_status = result_copy[13:0];
-  assign control_status = {1'b0, result_copy[19], ~resend_wanted, result_copy[18:14]};
+  assign control_status = {1'b0, result_copy[19], results_valid & ~resend_wanted, result_copy[18:14]};
   assign table_status = {result_copy[61:20], 2'b00};
   assign results_status = {5'b00000, result_copy[128:62]};
 
diff --git a/rtl/data_cache.sv b/rtl/data_cache.sv
index 8ca8d9b..3d463a7 100644
--- a/rtl/data_cache.sv
+++ b/rtl/data_cache.sv
@@ -55,6 +55,7 @@ module data_cache #(
   input  logic [15:0] tag1_rdata,
 
   // Bus master
+  input  logic        bus_clear,
   output logic        bus_request,
   output logic        bus_write,
   output logic [31:0] bus_address,
@@ -115,6 +116,7 @@ module data_cache #(
     .tag_mask         (tag_mask),
     .tag_old          (tag_old),
     .tag_rdata        ({tag1_rdata, tag0_rdata}),
+    .bus_clear        (bus_clear),
     .bus_request      (bus_request),
     .bus_write        (bus_write),
     .bus_address      (bus_address),
diff --git a/rtl/instruction_cache.sv b/rtl/instruction_cache.sv
index a03eebe..b2c41d1 100644
--- a/rtl/instruction_cache.sv
+++ b/rtl/instruction_cache.sv
@@ -52,6 +52,7 @@ module instruction_cache #(
   input  logic [15:0] tag1_rdata,
 
   // Bus master
+  input  logic        bus_clear,
   output logic        bus_request,
   output logic [31:0] bus_address,
   output logic        bus_burst,
@@ -112,6 +113,7 @@ module instruction_cache #(
     .tag_mask         (tag_mask),
     .tag_old          (tag_old),
     .tag_rdata        ({tag1_rdata, tag0_rdata}),
+    .bus_clear        (bus_clear),
     .bus_request      (bus_request),
     .bus_write        (unused_bus_write),
     .bus_address      (bus_address),
diff --git a/tb/barometer_tb.sv b/tb/barometer_tb.sv
index a3d30a5..1b573e8 100644
--- a/tb/barometer_tb.sv
+++ b/tb/barometer_tb.sv
@@ -19,6 +19,7 @@ module barometer_tb;
   localparam int FRAME_BITS = 138;
   localparam int RING_GAP = 16;
   localparam int PASS_LIMIT = 600000;
+  localparam real RING_PERIOD_NS = 40.0;
 
   // Run options
   string test_name = "workload";
@@ -1015,8 +1016,11 @@ module barometer_tb;
   end
 
   // Close a burst cut by reset
+  // Keep a burst open whose second address phase is held in a wait state, because that
+  // beat has been issued and must complete.
   always @(negedge rst_n)
-    burst_open = 1'b0;
+    if (!(stalled_valid && stalled_trans == HTRANS_SEQ))
+      burst_open = 1'b0;
 
   // Ring frames
   bit [FRAME_BITS-1:0] ring_received;
@@ -1114,6 +1118,16 @@ module barometer_tb;
     return ring_result_status[66:62];
   endfunction
 
+  // Read fields of the last frame, S0 at the top
+  function automatic bit [FRAME_BITS-1:0] ring_capture();
+    return {ring_cache_status, ring_control_status, ring_table_status, ring_result_status};
+  endfunction
+
+  function automatic string capture_text(bit [FRAME_BITS-1:0] capture);
+    return $sformatf("S0 0x%04h S1 0x%02h S2 0x%011h S3 0x%018h", capture[137:124],
+                     capture[123:116], capture[115:72], capture[71:0]);
+  endfunction
+
   function automatic bit [13:0] configuration_bits();
     return {configuration_dcache_base, configuration_dcache_enable, configuration_icache_base,
             configuration_icache_enable};
@@ -1842,6 +1856,313 @@ module barometer_tb;
     configuration_stable = 1'b1;
     load_miss(1'b1, probe);
     load_hit(1'b1, probe);
+
+    core_reset_with_stalled_bus();
+    ring_reset_after_frame();
+    core_reset_before_capture();
+    long_ring_reset_frames();
+  endtask
+
+  // Core reset with the bus stalled
+  // A data refill stalls in its first beat, and its second address phase holds the bus
+  // while a fetch miss waits and rst_n pulses. The waiting fetch must never reach the bus.
+  // The master resets only when the stall ends, which the short stall does while the
+  // caches invalidate, and the long one only after the first load on ready has waited.
+  task automatic core_reset_with_stalled_bus();
+    localparam int SHORT_STALL = 120;
+    localparam int LONG_STALL = 1600;
+    bit [31:2] refill;
+    bit [31:2] waiting;
+    bit [31:2] first_load;
+    int unsigned stall;
+    int unsigned reads [2];
+    int unsigned refills [2];
+    int unsigned writes;
+    int unsigned accepted;
+    int unsigned cycles;
+    int unsigned left;
+
+    for (int pass = 0; pass < 2; pass++) begin
+      stall = pass == 0 ? SHORT_STALL : LONG_STALL;
+      refill = line_address(6'd0, 15'h0250, 8'(60 + pass), 1'b0);
+      waiting = line_address(6'd0, 15'h0050, 8'(60 + pass), 1'b0);
+      first_load = line_address(6'd0, 15'h0251, 8'(62 + pass), 1'b1);
+      note($sformatf("core reset with the bus stalled for %0d cycles", stall));
+
+      // Stall a refill's first beat
+      ahb_stall_word = refill;
+      ahb_stall_word_cycles = stall;
+      data_directed.push_back('{1'b0, refill, 4'hF, 32'h0, 1'b0, 0, 0.0});
+      for (cycles = 0; cycles < 100 && ahb_stall_word_cycles != 0; cycles++)
+        @(negedge clk);
+      check(ahb_stall_word_cycles == 0, "the refill to be stalled never reached the bus");
+
+      // Queue a fetch behind it
+      reads = bus_reads;
+      refills = bus_refills;
+      writes = bus_writes_completed;
+      accepted = fetch_accepted;
+      fetch_directed.push_back('{1'b0, waiting, 4'hF, 32'h0, 1'b0, 0, 0.0});
+      for (cycles = 0; cycles < 100 && fetch_accepted == accepted; cycles++)
+        @(negedge clk);
+      wait_cycles(6);
+      check(fetch_accepted == accepted + 1 && core_if_ready === 1'b0
+            && bus_reads[0] == reads[0] && ahb_htrans === HTRANS_SEQ
+            && phase_active && phase_address[31:2] == refill,
+            "the fetch miss is not waiting behind the stalled refill");
+
+      // Pulse rst_n in the stall
+      configuration_stable = 1'b0;
+      #1;
+      rst_n = 1'b0;
+      wait_cycles(4);
+      #1;
+      rst_n = 1'b1;
+
+      // Load when ready returns
+      accepted = data_accepted;
+      data_directed.push_back('{1'b0, first_load, 4'hF, 32'h0, 1'b0, 0, 0.0});
+      for (cycles = 0; cycles < 3000 && data_accepted == accepted; cycles++)
+        @(negedge clk);
+      check(data_accepted == accepted + 1, "data port not ready after the core reset");
+      left = phase_active && phase_address[31:2] == refill ? phase_wait : 0;
+      note($sformatf("load accepted %0d cycles after the release, %0d wait states of the stall left",
+                     cycles, left));
+      if (pass == 0)
+        check(left == 0, "the short stall outlasted the invalidation");
+      else
+        check(left > 100, "the long stall ended before the load miss had to wait for it");
+
+      // Wait for the load
+      for (cycles = 0; cycles < stall + 500 && !ports_idle(); cycles++)
+        @(negedge clk);
+      if (!ports_idle())
+        fail($sformatf("load miss 0x%08h after a core reset with the bus stalled did not complete",
+                       {first_load, 2'b00}));
+
+      // Check the transfers
+      check(bus_reads[0] == reads[0],
+            $sformatf("%0d fetch reads after a core reset with the fetch of 0x%08h waiting, expected none",
+                      bus_reads[0] - reads[0], {waiting, 2'b00}));
+      check(bus_reads[1] == reads[1] + 1 && bus_refills[1] == refills[1] + 1
+            && bus_writes_completed == writes,
+            $sformatf("%0d data reads, %0d refills and %0d writes after a core reset with the bus stalled, expected one refill",
+                      bus_reads[1] - reads[1], bus_refills[1] - refills[1],
+                      bus_writes_completed - writes));
+      wait_ready(3000);
+      configuration_stable = 1'b1;
+      load_hit(1'b1, first_load);
+      load_miss(1'b0, waiting);
+    end
+  endtask
+
+  // Ring reset just after a frame
+  // The reset falls 0 to 3 ring_clk periods after the copy edge of a frame that changes
+  // the test enable and writes a table entry. Either both arrive or neither does.
+  task automatic ring_reset_after_frame();
+    localparam int STEPS = 32;
+    localparam bit [7:0] ENTRY = 8'd200;
+    localparam bit [31:0] WRITTEN = 32'h0000_0200;
+    bit old_enable;
+    bit [7:0] control;
+    bit [31:0] data;
+    bit enable_seen;
+    bit write_seen;
+    int unsigned delivered;
+    real delay_ns;
+
+    note("ring reset just after a frame");
+    old_enable = configuration_test_enable;
+    table_read(MACRO_TABLE, ENTRY, data);
+    check(data == 32'h0, $sformatf("table entry %0d is 0x%08h before the sweep, expected 0",
+                                   ENTRY, data));
+    delivered = 0;
+    for (int step = 0; step < STEPS; step++) begin
+      delay_ns = (step + 0.5) * 3.0 * RING_PERIOD_NS / STEPS;
+
+      // Pulse ring_rst_n after the copy edge
+      configuration_test_enable = ~old_enable;
+      fork
+        table_write(MACRO_TABLE, ENTRY, WRITTEN);
+        begin
+          @(negedge ring_sel);
+          #(RING_PERIOD_NS / 2.0 + delay_ns);
+          ring_rst_n = 1'b0;
+          #(4 * period_ns);
+          ring_rst_n = 1'b1;
+        end
+      join
+
+      // Read the test enable and the entry, and restore both
+      // The extra gap lets the snapshot return after the ring reset, since a capture
+      // before it reads the test enable as 0.
+      repeat (RING_GAP) @(negedge ring_clk);
+      configuration_test_enable = old_enable;
+      ring_frame(.command(TABLE_READ), .macro(MACRO_TABLE), .entry(ENTRY));
+      control = ring_control_status;
+      ring_frame(.command(TABLE_WRITE), .macro(MACRO_TABLE), .entry(ENTRY), .data(32'h0));
+      data = ring_table_status[43:12];
+      check(ring_table_status[11:2] == {ENTRY, MACRO_TABLE},
+            $sformatf("table read of entry %0d returned macro %0d entry %0d", ENTRY,
+                      ring_table_status[3:2], ring_table_status[11:4]));
+      check(control[5] == 1'b1, $sformatf("S1 0x%02h without core results valid %.1f ns after a ring reset",
+                                          control, delay_ns));
+      enable_seen = control[0] != old_enable;
+      write_seen = data == WRITTEN;
+      if (enable_seen && write_seen)
+        delivered++;
+      if (enable_seen != write_seen || (!write_seen && data != 32'h0))
+        fail($sformatf("ring reset %.1f ns after the copy edge: test enable %b, table entry %0d 0x%08h, expected the whole frame or none of it",
+                       delay_ns, control[0], ENTRY, data));
+    end
+    note($sformatf("ring reset just after a frame: %0d of %0d frames delivered", delivered, STEPS));
+  endtask
+
+  // Core reset before a capture edge
+  // rst_n falls 0 to 4 ring_clk periods before the capture edge of a frame that only
+  // reads. The frame must read the values from before the reset, except S1 bit 5.
+  task automatic core_reset_before_capture();
+    localparam int STEPS = 96;
+    localparam bit [7:0] ENTRY = 8'd5;
+    bit [FRAME_BITS-1:0] reference;
+    bit [FRAME_BITS-1:0] previous;
+    bit [FRAME_BITS-1:0] expected;
+    bit [FRAME_BITS-1:0] capture;
+    bit [FRAME_BITS-1:0] compared;
+    bit settled;
+    int unsigned frames;
+    int unsigned valid_low;
+    real lead_ns;
+
+    note("core reset before a capture edge");
+    configure(1'b1, 6'd12, 1'b1, 6'd40);
+    set_test_enable(1'b1);
+    configuration_stable = 1'b0;
+
+    // Leave S2 out of the settling
+    // A core reset clears it, and the read in each frame fills it again.
+    compared = '1;
+    compared[115:72] = '0;
+
+    // Take the reference after a first core reset
+    #1;
+    rst_n = 1'b0;
+    wait_cycles(20);
+    #1;
+    rst_n = 1'b1;
+    previous = '0;
+    settled = 1'b0;
+    for (frames = 0; frames < 10 && !settled; frames++) begin
+      ring_frame(.command(TABLE_READ), .macro(MACRO_TABLE), .entry(ENTRY));
+      capture = ring_capture();
+      settled = ring_control_status[5] && !ring_control_status[6]
+                && (capture & compared) == (previous & compared);
+      previous = capture;
+    end
+    check(settled, "read fields did not settle after a core reset");
+    reference = previous & compared;
+    reference[115:72] = {default_entry(ENTRY), ENTRY, MACRO_TABLE, 2'b00};
+    note($sformatf("core reset before a capture edge: reference %s", capture_text(reference)));
+
+    valid_low = 0;
+    for (int step = 0; step < STEPS; step++) begin
+      lead_ns = (step + 0.5) * 4.0 * RING_PERIOD_NS / STEPS;
+
+      // Wait for the reference and read the entry
+      settled = 1'b0;
+      for (frames = 0; frames < 10 && !settled; frames++) begin
+        ring_frame(.command(TABLE_READ), .macro(MACRO_TABLE), .entry(ENTRY));
+        settled = (ring_capture() & compared) == (reference & compared);
+      end
+      check(settled, $sformatf("read fields did not return to the reference after a core reset: %s",
+                               capture_text(ring_capture())));
+
+      // Lower rst_n before the capture edge, 4.5 periods after this falling edge
+      // The frame starts 0 to 6 periods later from step to step, to move the result
+      // handshake, which runs on its own, against the capture edge.
+      repeat (step % 7) @(negedge ring_clk);
+      @(negedge ring_clk);
+      fork
+        begin
+          repeat (3) @(negedge ring_clk);
+          ring_frame();
+        end
+        begin
+          #(4.5 * RING_PERIOD_NS - lead_ns);
+          rst_n = 1'b0;
+          #(lead_ns);
+          wait_cycles(4);
+          #1;
+          rst_n = 1'b1;
+        end
+      join
+
+      // Check the values from before the reset
+      capture = ring_capture();
+      expected = reference;
+      expected[121] = capture[121];
+      if (!capture[121])
+        valid_low++;
+      if (capture != expected)
+        fail($sformatf("core reset %.1f ns before the capture edge: read %s, expected %s",
+                       lead_ns, capture_text(capture), capture_text(expected)));
+    end
+    note($sformatf("core reset before a capture edge: %0d steps, S1 bit 5 read 0 in %0d", STEPS,
+                   valid_low));
+    wait_ready(3000);
+    configuration_stable = 1'b1;
+  endtask
+
+  // Frames after a long ring reset
+  // ring_rst_n stays low over two passes of the idle walk, so the pass count moves on.
+  // A frame begun soon after the release must read zeros or a snapshot taken after it.
+  task automatic long_ring_reset_frames();
+    localparam int HOLD_CYCLES = 90000;
+    bit [FRAME_BITS-1:0] capture;
+    bit [FRAME_BITS-1:0] current;
+    bit [7:0] count_before;
+    bit [7:0] count;
+    bit fresh;
+
+    note("frames after a long ring reset");
+    register_traffic.enable = 1'b0;
+    for (int edges = 4; edges <= 8; edges++) begin
+      ring_frame();
+      count_before = result_pass_count();
+      check(ring_control_status == 8'h21,
+            $sformatf("S1 0x%02h before the ring reset, expected 0x21", ring_control_status));
+
+      // Hold ring_rst_n low, then begin a frame after the given edge
+      @(negedge clk);
+      #1;
+      ring_rst_n = 1'b0;
+      wait_cycles(HOLD_CYCLES);
+      #1;
+      ring_rst_n = 1'b1;
+      repeat (edges) @(posedge ring_clk);
+      ring_frame();
+      capture = ring_capture();
+      count = capture[16:9];
+      ring_frame();
+      current = ring_capture();
+      check(8'(result_pass_count() - count_before) >= 8'd2,
+            $sformatf("pass count moved from %0d to %0d during the ring reset, expected two passes",
+                      count_before, result_pass_count()));
+
+      // Accept zeros or a snapshot from after the release
+      if (!capture[121])
+        fresh = capture == '0;
+      else if (count == result_pass_count())
+        fresh = capture == current;
+      else
+        fresh = count + 8'd1 == result_pass_count() && count != count_before
+                && capture[137:37] == current[137:37] && capture[8:0] == current[8:0];
+      note($sformatf("frame captured on edge %0d after a ring reset: S1 0x%02h, pass count %0d, %0d before the reset",
+                     edges + 1, capture[123:116], count, count_before));
+      if (!fresh)
+        fail($sformatf("frame captured on edge %0d after a long ring reset read %s, current %s, pass count %0d before the reset",
+                       edges + 1, capture_text(capture), capture_text(current), count_before));
+    end
   endtask
 
   // Bus errors
@@ -2011,6 +2332,76 @@ module barometer_tb;
     end
   endtask
 
+  // Frames after a ring reset release
+  // Each frame begins 1 to 14 ring_clk edges after a ring reset of 20 to 220 cycles, and
+  // must read all zeros or the values from before the reset. The capture edges of both
+  // kinds give the delay of the first snapshot after a release.
+  task automatic ring_reset_release_frames();
+    localparam int STEPS = 84;
+    localparam int EDGES = 14;
+    bit [FRAME_BITS-1:0] reference;
+    bit [FRAME_BITS-1:0] capture;
+    int unsigned zeros [EDGES + 2];
+    int unsigned snapshots [EDGES + 2];
+    int unsigned others [EDGES + 2];
+    int unsigned edges;
+    int unsigned width;
+    int latest_zeros;
+    int first_settled;
+
+    note("frames after a ring reset release");
+    ring_frame();
+    reference = ring_capture();
+    check(ring_control_status == 8'h21,
+          $sformatf("S1 0x%02h before the ring reset sweep, expected 0x21", ring_control_status));
+    zeros = '{default: 0};
+    snapshots = '{default: 0};
+    others = '{default: 0};
+    for (int step = 0; step < STEPS; step++) begin
+      edges = 1 + step % EDGES;
+      width = 20 + (step * 29) % 201;
+
+      // Pulse ring_rst_n, then begin a frame after the given edge
+      @(negedge clk);
+      #1;
+      ring_rst_n = 1'b0;
+      wait_cycles(width);
+      #1;
+      ring_rst_n = 1'b1;
+      repeat (edges) @(posedge ring_clk);
+      ring_frame();
+
+      // Sort the capture by its edge
+      capture = ring_capture();
+      if (capture == '0)
+        zeros[edges + 1]++;
+      else if (capture == reference)
+        snapshots[edges + 1]++;
+      else begin
+        others[edges + 1]++;
+        fail($sformatf("frame captured on edge %0d after a ring reset of %0d cycles read %s, expected zeros or %s",
+                       edges + 1, width, capture_text(capture), capture_text(reference)));
+      end
+    end
+    ring_frame();
+    check(ring_capture() == reference,
+          $sformatf("read fields changed during the ring reset sweep: %s", capture_text(ring_capture())));
+
+    // Report the snapshot delay
+    latest_zeros = 0;
+    first_settled = 2;
+    for (int e = 2; e <= EDGES + 1; e++) begin
+      note($sformatf("capture on edge %0d after the release: %0d zeros, %0d snapshots, %0d others", e,
+                     zeros[e], snapshots[e], others[e]));
+      if (zeros[e] != 0)
+        latest_zeros = e;
+      if (zeros[e] != 0 || others[e] != 0)
+        first_settled = e + 1;
+    end
+    note($sformatf("ring reset release: zeros read up to edge %0d, the snapshot on every edge from %0d",
+                   latest_zeros, first_settled));
+  endtask
+
   // Pass time-out of the first pass of the ring run
   // From the ports the count start is known only to within the delivery of the
   // enable frame, whose update crosses into the core domain through two-flop
@@ -2041,6 +2432,10 @@ module barometer_tb;
     note($sformatf("pass time-out: count started on edge %0d, %0d edges after ring_sel fell, core_fault due on edge %0d",
                    start_edge, delivery, timeout_edge));
 
+    // Sweep ring resets while the held pass keeps every read field constant
+    ring_reset_release_frames();
+    check(port_cycle < timeout_edge, "the ring reset sweep ran past the pass time-out");
+
     // Keep fetching until the time-out
     while (port_cycle < timeout_edge + 100) begin
       @(negedge clk);
@@ -2529,7 +2924,7 @@ module barometer_tb;
     limit_ns = 2.0e6;
     if ($test$plusargs("test=workload") || $test$plusargs("test=writes"))
       limit_ns = 6.0e6;
-    if ($test$plusargs("test=ring"))
+    if ($test$plusargs("test=ring") || $test$plusargs("test=resets"))
       limit_ns = 8.0e6;
     #(limit_ns);
     fail($sformatf("watchdog after %.0f ns", limit_ns));
diff --git a/tests/unit/caches/cache_tb.sv b/tests/unit/caches/cache_tb.sv
index 3a25036..1888cdd 100644
--- a/tests/unit/caches/cache_tb.sv
+++ b/tests/unit/caches/cache_tb.sv
@@ -74,6 +74,7 @@ module cache_tb #(
   // Bus clients
   logic        fetch_request, fetch_burst, fetch_cacheable, fetch_beat, fetch_done, fetch_error;
   logic [31:0] fetch_address;
+  logic        bus_clear;
   logic        data_request, data_write, data_burst, data_cacheable, data_beat, data_done, data_error;
   logic [31:0] data_address, data_wdata, response_rdata;
   logic [2:0]  data_size;
@@ -99,7 +100,7 @@ module cache_tb #(
     .tag0_wdata(i_tag_wdata[0]), .tag0_mask(i_tag_mask[0]), .tag0_old(i_tag_old[0]), .tag0_rdata(i_tag_rdata[0]),
     .tag1_request(i_tag_request[1]), .tag1_write(i_tag_write[1]), .tag1_address(i_tag_address[1]),
     .tag1_wdata(i_tag_wdata[1]), .tag1_mask(i_tag_mask[1]), .tag1_old(i_tag_old[1]), .tag1_rdata(i_tag_rdata[1]),
-    .bus_request(fetch_request), .bus_address(fetch_address), .bus_burst(fetch_burst), .bus_cacheable(fetch_cacheable),
+    .bus_clear(bus_clear), .bus_request(fetch_request), .bus_address(fetch_address), .bus_burst(fetch_burst), .bus_cacheable(fetch_cacheable),
     .bus_beat(fetch_beat), .bus_done(fetch_done), .bus_error(fetch_error), .bus_rdata(response_rdata)
   );
 
@@ -118,7 +119,7 @@ module cache_tb #(
     .tag0_wdata(d_tag_wdata[0]), .tag0_mask(d_tag_mask[0]), .tag0_old(d_tag_old[0]), .tag0_rdata(d_tag_rdata[0]),
     .tag1_request(d_tag_request[1]), .tag1_write(d_tag_write[1]), .tag1_address(d_tag_address[1]),
     .tag1_wdata(d_tag_wdata[1]), .tag1_mask(d_tag_mask[1]), .tag1_old(d_tag_old[1]), .tag1_rdata(d_tag_rdata[1]),
-    .bus_request(data_request), .bus_write(data_write), .bus_address(data_address), .bus_size(data_size),
+    .bus_clear(bus_clear), .bus_request(data_request), .bus_write(data_write), .bus_address(data_address), .bus_size(data_size),
     .bus_burst(data_burst), .bus_cacheable(data_cacheable), .bus_wdata(data_wdata),
     .bus_beat(data_beat), .bus_done(data_done), .bus_error(data_error), .bus_rdata(response_rdata)
   );
@@ -140,7 +141,7 @@ module cache_tb #(
   );
 
   ahb_master u_ahb_master (
-    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0),
+    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .client_clear(bus_clear),
     .data_request(data_request), .data_write(data_write), .data_address(data_address), .data_size(data_size),
     .data_burst(data_burst), .data_cacheable(data_cacheable), .data_wdata(data_wdata),
     .data_beat(data_beat), .data_done(data_done), .data_error(data_error),
diff --git a/tests/unit/infra/clock_control_tb.sv b/tests/unit/infra/clock_control_tb.sv
index 6293ad0..630192f 100644
--- a/tests/unit/infra/clock_control_tb.sv
+++ b/tests/unit/infra/clock_control_tb.sv
@@ -22,6 +22,7 @@ module clock_control_tb;
   logic clk_ring;
   logic core_rst_n;
   logic ring_domain_rst_n;
+  logic result_rst_n;
   logic shift_mode;
   logic scan_phase;
 
diff --git a/tests/unit/infra/config_ring_tb.sv b/tests/unit/infra/config_ring_tb.sv
index 247ffd7..f434e22 100644
--- a/tests/unit/infra/config_ring_tb.sv
+++ b/tests/unit/infra/config_ring_tb.sv
@@ -12,6 +12,8 @@ module config_ring_tb;
   logic        rst_n = 1'b0;
   logic        ring_clk = 1'b0;
   logic        ring_rst_n = 1'b0;
+  logic        result_rst_n;
+  logic [1:0]  result_reset_stages = '0;
   logic        ring_sel = 1'b0;
   logic        ring_in = 1'b0;
   logic        ring_out;
@@ -45,6 +47,17 @@ module config_ring_tb;
 
   config_ring dut (.*);
 
+  // Release the ring reset on clk for the core side of the result handshake
+  always @(posedge clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      result_reset_stages <= '0;
+    end else begin
+      result_reset_stages <= {result_reset_stages[0], 1'b1};
+    end
+  end
+
+  assign result_rst_n = result_reset_stages[1];
+
   int errors = 0;
   realtime copy_time;
   realtime update_ns;

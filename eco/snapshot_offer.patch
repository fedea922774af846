diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index a300413..9b4fb9b 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -85,6 +85,7 @@ module config_ring
   logic [31:0]                   read_data;
 
   logic                          result_loaded;
+  logic                          result_configured;
   logic                          result_request;
   logic                          result_request_seen;
   logic                          result_acknowledge;
@@ -336,16 +337,21 @@ module config_ring
   );
 
   // Load a snapshot, then offer it one cycle later
-  // The core reset clears the live results asynchronously, so a snapshot loaded
-  // at the edge where it asserts can be torn. By the next edge
-  // configuration_wanted shows that reset, and the snapshot is dropped.
+  // A snapshot is offered only if the core domain had its configuration both at
+  // the load edge and at the offer edge. At the edge that takes the re-sent
+  // configuration, the snapshot still loads the values from before it, so the
+  // load edge is judged by result_configured. The core reset clears the live
+  // results asynchronously, so a snapshot loaded at the edge where it asserts can
+  // be torn; by the offer edge configuration_wanted shows that reset.
   always_ff @(posedge clk or negedge result_rst_n) begin
     if (!result_rst_n) begin
       result_loaded <= 1'b0;
+      result_configured <= 1'b0;
       result_request <= 1'b0;
     end else if (!result_request && !result_acknowledge_seen) begin
       result_loaded <= ~result_loaded;
-      result_request <= result_loaded & ~configuration_wanted;
+      result_configured <= ~configuration_wanted;
+      result_request <= result_loaded & result_configured & ~configuration_wanted;
     end else if (result_request && result_acknowledge_seen) begin
       result_request <= 1'b0;
     end
diff --git a/tb/barometer_tb.sv b/tb/barometer_tb.sv
index 1b573e8..66bfe79 100644
--- a/tb/barometer_tb.sv
+++ b/tb/barometer_tb.sv
@@ -1860,6 +1860,7 @@ module barometer_tb;
     core_reset_with_stalled_bus();
     ring_reset_after_frame();
     core_reset_before_capture();
+    core_reset_then_frames();
     long_ring_reset_frames();
   endtask
 
@@ -2113,6 +2114,63 @@ module barometer_tb;
     configuration_stable = 1'b1;
   endtask
 
+  // Frames after a core reset
+  // rst_n falls at a clk phase that moves from step to step, stays low for 4 to 44
+  // cycles, and a frame is captured 0 to 24 ring periods after the release. A frame that
+  // reads S1 bit 5 as 1 must read the settings that the ring re-sent: the snapshot that
+  // sets it was taken after the core domain had taken them.
+  task automatic core_reset_then_frames();
+    localparam int STEPS = 100;
+    bit [13:0] settings;
+    bit [FRAME_BITS-1:0] capture;
+    bit settled;
+    int unsigned valid_high;
+    int unsigned hold_cycles;
+    int unsigned delay_periods;
+    real fall_ns;
+    real rise_ns;
+
+    note("frames after a core reset");
+    settings = configuration_bits();
+    configuration_stable = 1'b0;
+    valid_high = 0;
+    for (int step = 0; step < STEPS; step++) begin
+      hold_cycles = 4 + (step * 13) % 41;
+      delay_periods = step % 25;
+      fall_ns = (((step * 0.618034) - $floor(step * 0.618034))) * period_ns;
+      rise_ns = (((step * 0.414214) - $floor(step * 0.414214))) * period_ns;
+
+      // Start from a configured core with its results valid
+      settled = ring_control_status[5];
+      for (int frames = 0; frames < 10 && !settled; frames++) begin
+        ring_frame();
+        settled = ring_control_status[5];
+      end
+      check(settled, "S1 bit 5 did not rise after a core reset");
+
+      @(negedge clk);
+      #(fall_ns);
+      rst_n = 1'b0;
+      wait_cycles(hold_cycles);
+      #(rise_ns);
+      rst_n = 1'b1;
+      repeat (delay_periods) @(negedge ring_clk);
+      ring_frame();
+      capture = ring_capture();
+      if (capture[121]) begin
+        valid_high++;
+        if (capture[137:124] != settings || !capture[116])
+          fail($sformatf("frame %0d ring periods after a core reset (low %0d cycles, falling %.3f ns after a clk fall) reads S1 bit 5 as 1 with S0 0x%04h S1 0x%02h, expected S0 0x%04h and S1 bit 0 set",
+                         delay_periods, hold_cycles, fall_ns, capture[137:124], capture[123:116],
+                         settings));
+      end
+    end
+    note($sformatf("frames after a core reset: %0d resets, S1 bit 5 read 1 in %0d", STEPS,
+                   valid_high));
+    wait_ready(3000);
+    configuration_stable = 1'b1;
+  endtask
+
   // Frames after a long ring reset
   // ring_rst_n stays low over two passes of the idle walk, so the pass count moves on.
   // A frame begun soon after the release must read zeros or a snapshot taken after it.

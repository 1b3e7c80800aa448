--- a/rtl/acq_ring_node.sv
+++ b/rtl/acq_ring_node.sv
@@ -2,7 +2,8 @@
 // and frames addressed to the node are answered in place from ring-domain registers, so a read
 // never waits on another clock. START, ABORT and code writes cross to the core by a four-phase
 // handshake, answered busy while the previous one is crossing. When the core's active level falls
-// after a search, the node copies in the results.
+// after a search, the node copies in the results, and the search ends only once the core reset
+// flag has had time to show a reset that may have torn that copy.
 
 module acq_ring_node #(
     parameter int LANES = 10,
@@ -80,7 +81,7 @@
     logic [7:0]  code_address;
     logic [8:0]  code_words;
     logic        active;
-    logic [1:0]  end_count;
+    logic [2:0]  end_count;
     logic [2:0]  core_reset_hold;
     logic        core_reset;
     logic        command_dropped;
@@ -399,14 +400,20 @@
     end
 
     // Search state. ACTIVE rises with an accepted START and follows the core's level once the
-    // START has crossed. When that level falls we wait two more cycles, so that a core reset,
-    // which clears the level, is recorded as such and not as the core's last outcome.
+    // START has crossed. When that level falls we wait two more cycles before the copy, so that a
+    // core reset, which clears the level, is recorded as such and not as the core's last outcome.
+    // A core reset clears the core's results at once but reaches the flag two edges later, so the
+    // copy can be torn by a reset that came just before it. ACTIVE therefore stays up for three
+    // more cycles, and a flag seen in them records the reset over the copy.
+    localparam logic [2:0] COPY_COUNT = 3'd2;
+    localparam logic [2:0] END_COUNT = 3'd5;
+
     logic record_core;
     logic record_reset;
 
     assign record_reset = core_rst_flag & active;
     assign record_core = ~core_rst_flag & ~send_start & ~core_active_sync & active & ~start_pending
-                       & (end_count == 2'd2);
+                       & (end_count == COPY_COUNT);
 
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
@@ -419,17 +426,17 @@
             active <= 1'b1;
             end_count <= '0;
         end else if (active & ~start_pending) begin
-            if (end_count == 2'd2) begin
+            if (end_count == END_COUNT) begin
                 active <= 1'b0;
                 end_count <= '0;
             end else begin
-                end_count <= end_count + 2'd1;
+                end_count <= end_count + 3'd1;
             end
         end
     end
 
-    // Result copy. The core holds its results while its active level is low, and only a finished
-    // search keeps them.
+    // Result copy. The core holds its results while its active level is low until a core reset
+    // clears them, and only a finished search keeps them.
     logic snapshot_clk;
     logic keep_results;
 

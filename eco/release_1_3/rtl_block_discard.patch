--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -1,7 +1,9 @@
 // Search sequencer. A START waits for the configuration copy, then starts the lanes and takes one
 // block each time every lane is ready, marking the first, dump and final blocks. After the final
 // block it lets the sorter merge and the report go out. A search that ends any other way stops
-// the lanes, and its outcome is held for the ring with the active level low.
+// the lanes, and its outcome is held for the ring with the active level low. Blocks are taken only
+// while a search runs, and every block offered in any other state but the configuration load is
+// discarded at once, so that the front's buffers stay free.
 
 module acq_seq (
     input  logic        clk,
@@ -53,9 +55,6 @@
     // Noncoherent sums still on their way to the sorter after the lanes are ready
     localparam logic [7:0] SETTLE_DRAIN = 8'd32;
 
-    // An offer stays visible for two cycles after its take, so the next take waits this long
-    localparam logic [7:0] SETTLE_DISCARD = 8'd3;
-
     // Time that a torn search stays active after the ring reset, so that the ring sees it
     localparam logic [6:0] TORN_HOLD = 7'd64;
 
@@ -114,6 +113,11 @@
     assign end_abort = running & abort_request;
     assign end_smp_reset = running & ~abort_request & smp_rst_flag;
 
+    // Discards. An offer is still seen in the cycle after its take, which blk_take covers.
+    logic discard;
+
+    assign discard = (state != SEARCH_LOAD) & (state != SEARCH_RUN) & blk_avail & offer_settled & ~blk_take;
+
     // The active level crosses to the ring, so it is a register of its own and not a decode of
     // the state
     always_ff @(posedge clk or negedge core_rst_n) begin
@@ -159,6 +163,10 @@
             if (settle != 8'd0) begin
                 settle <= settle - 8'd1;
             end
+            if (discard) begin
+                blk_take <= 1'b1;
+                blk_stream <= 1'b0;
+            end
 
             if (end_abort | end_smp_reset) begin
                 state <= SEARCH_IDLE;
@@ -176,10 +184,6 @@
                             state <= SEARCH_LOAD;
                             core_active <= 1'b1;
                             sorter_clear <= 1'b1;
-                        end else if ((settle == 8'd0) & blk_avail & offer_settled) begin
-                            blk_take <= 1'b1;
-                            blk_stream <= 1'b0;
-                            settle <= SETTLE_DISCARD;
                         end
                     end
                     SEARCH_LOAD: begin

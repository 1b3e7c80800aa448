--- a/rtl/acq_sorter.sv
+++ b/rtl/acq_sorter.sv
@@ -4,7 +4,8 @@
 // of the final dump arrive, and every sum also goes into the noise total. On merge the lists shift
 // out as one chain, highest lane first and each list from its weakest entry, into the list of the
 // eight peaks. In that order a newcomer ranks ahead of any equal entry already there, so a plain
-// compare of the sums keeps the rule of lower lane, then lower hypothesis.
+// compare of the sums keeps the rule of lower lane, then lower hypothesis. Once the peaks are final
+// they are taken back out of the noise total, one a cycle, and done follows the last carry.
 module acq_sorter #(
   parameter int LANES = 10
 ) (
@@ -30,6 +31,10 @@
   logic       draining;
   logic [2:0] drain_entry;
   logic [3:0] drain_lane;
+  logic       drain_end;
+  logic       remove_carry;
+
+  assign drain_end = draining && drain_entry == 3'd7 && drain_lane == 4'd0;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -38,7 +43,7 @@
       drain_lane <= '0;
       done <= 1'b0;
     end else begin
-      done <= draining && drain_entry == 3'd7 && drain_lane == 4'd0 && !clear;
+      done <= remove_carry && !clear;
       if (clear) begin
         draining <= 1'b0;
       end else if (merge) begin
@@ -219,11 +224,18 @@
 
   // Noise total: sums of three lanes, their sum, then an accumulator in two halves whose upper
   // half takes the carry a cycle late. The total is whole one cycle after the last sum.
+  //
+  // After the drain each peak in turn is loaded into the round sum inverted, and the accumulator
+  // adds it with a carry in and all ones above bit 27, which subtracts it. A select in front of
+  // the adders would have put the peak select on top of the carry chain.
   logic [25:0] triple_next [TRIPLES];
   logic [25:0] triple_sum [TRIPLES];
   logic [27:0] round_next;
   logic [27:0] round_sum;
   logic        noise_carry;
+  logic        removing;
+  logic [2:0]  remove_entry;
+  logic        round_negative;
 
   always_comb begin
     for (int t = 0; t < TRIPLES; t++) begin
@@ -258,11 +270,32 @@
 
   acq_clock_gate u_noise_gate (
     .clk(clk),
-    .enable(clear | (nc_valid != '0) | (noise_busy != '0)),
+    .enable(clear | (nc_valid != '0) | (noise_busy != '0) | drain_end | removing | round_negative | remove_carry),
     .test_enable(scan_en),
     .gated_clk(noise_clk)
   );
 
+  // Peak removal steps: removing picks peak 0 to 7 into the round sum, round_negative marks the
+  // round sum as an inverted peak a cycle later, and remove_carry marks the last carry
+  always_ff @(posedge noise_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      removing <= 1'b0;
+      remove_entry <= '0;
+      round_negative <= 1'b0;
+      remove_carry <= 1'b0;
+    end else if (clear) begin
+      removing <= 1'b0;
+      remove_entry <= '0;
+      round_negative <= 1'b0;
+      remove_carry <= 1'b0;
+    end else begin
+      removing <= drain_end || (removing && remove_entry != 3'd7);
+      remove_entry <= removing ? remove_entry + 3'd1 : 3'd0;
+      round_negative <= removing;
+      remove_carry <= round_negative && !removing;
+    end
+  end
+
   always_ff @(posedge noise_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       for (int t = 0; t < TRIPLES; t++) begin
@@ -282,9 +315,9 @@
       for (int t = 0; t < TRIPLES; t++) begin
         triple_sum[t] <= triple_next[t];
       end
-      round_sum <= round_next;
-      {noise_carry, noise[19:0]} <= {1'b0, noise[19:0]} + {1'b0, round_sum[19:0]};
-      noise[39:20] <= noise[39:20] + 20'(round_sum[27:20]) + 20'(noise_carry);
+      round_sum <= removing ? {4'hF, ~top_value[remove_entry]} : round_next;
+      {noise_carry, noise[19:0]} <= {1'b0, noise[19:0]} + {1'b0, round_sum[19:0]} + 21'(round_negative);
+      noise[39:20] <= noise[39:20] + {{12{round_negative}}, round_sum[27:20]} + 20'(noise_carry);
     end
   end
 
@@ -292,4 +325,15 @@
   assert property (@(posedge clk) disable iff (!core_rst_n) !(draining && nc_valid != '0));
   assert property (@(posedge clk) disable iff (!core_rst_n) (nc_valid != '0) |=> (nc_valid & $past(nc_valid)) == '0);
 
+  // The peaks hold, and the sum stages carry nothing, while the peaks leave the total
+  assert property (@(posedge clk) disable iff (!core_rst_n)
+                   (removing || round_negative || remove_carry) |-> !draining && nc_valid == '0 && round_next == '0);
+
+  // Done comes only after the last carry, and from then on the results change only after a sum, a
+  // clear or a step of the merge or the removal
+  assert property (@(posedge clk) disable iff (!core_rst_n) done |-> !removing && !round_negative && !remove_carry);
+  assert property (@(posedge clk) disable iff (!core_rst_n)
+                   $changed({noise, peak_value}) |-> $past(clear || nc_valid != '0 || noise_busy != '0 || draining
+                                                           || removing || round_negative || remove_carry));
+
 endmodule

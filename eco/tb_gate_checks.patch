--- a/tb/acq_gate_checks.sv
+++ b/tb/acq_gate_checks.sv
@@ -145,7 +145,12 @@
   input logic [25:0]      triple_sum [(LANES + 2) / 3],
   input logic [27:0]      round_sum,
   input logic             noise_carry,
-  input logic [39:0]      noise
+  input logic [39:0]      noise,
+  input logic             drain_end,
+  input logic             removing,
+  input logic [2:0]       remove_entry,
+  input logic             round_negative,
+  input logic             remove_carry
 );
 
   localparam int TRIPLES = (LANES + 2) / 3;
@@ -182,7 +187,12 @@
 
   gate_noise: assert property ($changed({round_sum, noise_carry, noise})
                                |-> $past(clear || nc_valid != '0) || $past(nc_valid != '0, 2)
-                                   || $past(nc_valid != '0, 3) || $past(nc_valid != '0, 4));
+                                   || $past(nc_valid != '0, 3) || $past(nc_valid != '0, 4)
+                                   || $past(removing || round_negative || remove_carry));
+
+  // Peak removal runs on the noise gate from the end of the drain
+  gate_remove: assert property ($changed({removing, remove_entry, round_negative, remove_carry})
+                                |-> $past(clear || drain_end || removing || round_negative || remove_carry));
 
 endmodule
 

--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -172,8 +172,9 @@
     return [(-negated, lane, hypothesis) for negated, lane, hypothesis in entries[:PEAKS]]
 
 
-def noise_sum(sums):
-    return sum(sum(lane_sums) for lane_sums in sums)
+def noise_sum(sums, peaks):
+    """Sum of every final sum less the peaks' own, so the peaks do not raise the floor."""
+    return sum(sum(lane_sums) for lane_sums in sums) - sum(value for value, _, _ in peaks)
 
 
 # Output formats
@@ -236,7 +237,7 @@
         return Expected(outcome, False, [], 0, [0] * REPORT_WORDS, registers, None)
     sums, saturated = run_search(mode, coh_m1, nc_m1, lanes, code_words, blocks)
     peaks = rank(sums)
-    noise = noise_sum(sums)
+    noise = noise_sum(sums, peaks)
     report = report_words(len(lanes), count, first_block, saturated, peaks, noise)
     registers = result_registers(outcome, saturated, first_block, count, peaks, noise)
     return Expected(outcome, saturated, peaks, noise, report, registers, sums)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -254,6 +254,31 @@
     assert expected.noise == 0
 
 
+def test_noise_leaves_out_the_peaks():
+    sums = [[100] * 512 for _ in range(12)]
+    sums[4][77] = 5000
+    peaks = model.rank(sums)
+    assert peaks[0] == (5000, 4, 77)
+    assert model.noise_sum(sums, peaks) == 6136 * 100
+
+
+def test_noise_with_ties_at_the_eighth_place():
+    sums = [[3] * 512 for _ in range(2)]
+    for hypothesis in range(10):
+        sums[1][hypothesis] = 9
+    peaks = model.rank(sums)
+    assert [value for value, _, _ in peaks] == [9] * 8
+    assert model.noise_sum(sums, peaks) == 2 * 9 + 1014 * 3
+
+
+def test_noise_of_saturated_sums():
+    sums = [[0xFFFFFF] * 512 for _ in range(12)]
+    peaks = model.rank(sums)
+    noise = model.noise_sum(sums, peaks)
+    assert noise == 6136 * 0xFFFFFF
+    assert noise < 1 << 40
+
+
 # Output formats
 
 def check_packet(words):

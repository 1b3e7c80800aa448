--- /dev/null
+++ b/tb/acq_held_blocks_pkg.sv
@@ -0,0 +1,490 @@
+// Bench run of searches started behind a report held on pk_ready, on the bench class of acq_tb_pkg
+`timescale 1ns/1ps
+
+package acq_held_blocks_pkg;
+
+  import acq_tb_pkg::*;
+
+  class AcqHeldBlocksBench extends AcqBench;
+
+    localparam int LATENCY_LIMIT = 1398;
+
+    // Deterministic window of a START, in samples of its block at which S3 is taken
+    localparam int WINDOW_FIRST = 9;
+    localparam int WINDOW_LAST = 34;
+
+    // held_first: blocks that complete after the held search's last block before block N-1, and
+    // the sample of block N at which START lands. pk_ready rises this long after N-1 completed,
+    // after the first sample of block N.
+    int first_holds [4] = '{2, 3, 4, 5};
+    int first_places [4] = '{10, 18, 26, 34};
+    real first_release_ns = 300.0;
+
+    // held_restart: ring edges from the last word to the first START, and shifts of pk_ready
+    // against the sample and ring clocks, each with the next hold and sample of landing. Only the
+    // earliest START can reach the core while the two held blocks are still offered, and only
+    // at some phases of the sample clock, so that delay gets the finer shifts.
+    string restart_cases [2] = '{"word_ends", "tielanes"};
+    int restart_delays [$] = '{5, 6, 7, 8};
+    int fine_delay = 5;
+    int fine_shifts = 16;
+    real fine_step_ns = 8.0;
+    int coarse_shifts = 4;
+    real coarse_step_ns = 16.0;
+    int restart_holds [3] = '{3, 4, 5};
+    int restart_places [7] = '{12, 15, 18, 21, 24, 27, 30};
+
+    // pk_ready to the S3 of the START: the 20 words, then some seven ring cycles
+    real restart_lead_ns = 160.0 + 7.0 * 40.0;
+    int refusal_limit = 10;
+
+    int misses = 0;
+    longint latency_low = 0;
+    longint latency_high = 0;
+
+    // First block named by the last report that judge_search took, or -1, and the tally of a sweep:
+    // as counted, later, earlier, no report
+    longint report_first = -1;
+    int first_counts [4];
+
+    // Times at which pk_valid rose with a header
+    real header_times [$];
+
+    function new(virtual acq_tb_if port);
+      super.new(port);
+      test_name = "all";
+    endfunction
+
+    task automatic miss(input string message);
+      misses++;
+      $error("at %0.3f ns: %s", $realtime, message);
+    endtask
+
+    task automatic watch_headers();
+      bit valid_now;
+      bit was_valid;
+      was_valid = 1'b0;
+      forever begin
+        @(negedge port.clk);
+        valid_now = port.rst_n && port.pk_valid === 1'b1;
+        if (valid_now && !was_valid && port.pk_data[31] === 1'b1) header_times.push_back($realtime);
+        was_valid = valid_now;
+      end
+    endtask
+
+    function automatic real sample_ns();
+      return smp_spacing * smp_period;
+    endfunction
+
+    // Edge that takes the last sample of a block, counted on from the last completed block
+    function automatic real block_end_at(input longint block_number);
+      longint last_block;
+      if (block_end_time.exists(block_number)) return block_end_time[block_number];
+      last_block = smp_taken / BLOCK - 1;
+      return block_end_time[last_block] + (block_number - last_block) * BLOCK * sample_ns();
+    endfunction
+
+    // START whose S3 the node takes within one ring cycle after the given time
+    task automatic push_start_at(input real s3_time, output int tag);
+      real s0_time;
+      wait_until(s3_time - 4.0 * ring_period);
+      push_frame_now(1'b1, REG_CONTROL, 16'h0001, tag, s0_time);
+    endtask
+
+    // Sample count at the S3 of a START
+    task automatic start_landing(input int tag, output longint samples);
+      while (!tag_s3_samples.exists(tag)) @(posedge port.ring_clk);
+      samples = tag_s3_samples[tag];
+    endtask
+
+    task automatic check_landing(input longint samples, input longint block_number, input string what);
+      int place;
+      place = int'(samples % BLOCK);
+      if (samples / BLOCK != block_number)
+        fail($sformatf("bench: %s: START landed in block %0d, planned for block %0d", what, samples / BLOCK,
+                       block_number));
+      if (place < WINDOW_FIRST || place > WINDOW_LAST)
+        fail($sformatf("bench: %s: START landed at sample %0d of block %0d, outside the stated window", what,
+                       place, samples / BLOCK));
+    endtask
+
+    // Report against the case, word 1 on its own
+    task automatic check_report(input packet_t packet, input longint first, input string what);
+      int bad;
+      if (packet.words[1] !== expected_word(1, first))
+        miss($sformatf("%s: report word 1 names block %0d, expected block %0d", what, packet.words[1][23:0],
+                       first));
+      bad = 0;
+      for (int i = 0; i < REPORT_WORDS; i++) begin
+        if (i != 1 && packet.words[i] !== expected_word(i, first)) begin
+          bad++;
+          if (bad <= 4)
+            $display("  report word %0d: got %08h, expected %08h", i, packet.words[i], expected_word(i, first));
+        end
+      end
+      if (bad != 0) miss($sformatf("%s: %0d report words besides word 1 differ from case %s", what, bad, case_name));
+    endtask
+
+    // The first registers of the results, or all of them, for a search that ended DONE
+    task automatic check_registers(input longint first, input int count, input string what);
+      logic [15:0] value [RESULT_REGISTERS];
+      logic [23:0] first_read;
+      int bad;
+      for (int i = 0; i < count; i++) ring_read(REG_RESULTS + 7'(i), value[i]);
+      if (value[0][2:0] !== 3'(OUTCOME_DONE))
+        miss($sformatf("%s: OUTCOME %0d, expected DONE", what, value[0][2:0]));
+      first_read = {value[1][7:0], value[2]};
+      if (value[1] !== expected_register(1, first, OUTCOME_DONE) || value[2] !== expected_register(2, first, OUTCOME_DONE))
+        miss($sformatf("%s: RES_FIRST_HI/RES_FIRST_LO name block %0d (%04h %04h), expected block %0d", what,
+                       first_read, value[1], value[2], first));
+      bad = 0;
+      for (int i = 0; i < count; i++) begin
+        if (i > 2 || (i == 0 && value[0][2:0] === 3'(OUTCOME_DONE))) begin
+          if (value[i] !== expected_register(i, first, OUTCOME_DONE)) begin
+            bad++;
+            if (bad <= 4)
+              $display("  register %02h: got %04h, expected %04h", REG_RESULTS + 7'(i), value[i],
+                       expected_register(i, first, OUTCOME_DONE));
+          end
+        end
+      end
+      if (bad != 0) miss($sformatf("%s: %0d further result registers differ from case %s", what, bad, case_name));
+    endtask
+
+    // A search whose report goes out with pk_ready high: DONE, the report and the results of the
+    // case with the given first block, and the header within the limit of the last sample
+    task automatic judge_search(input longint first, input string what, output longint latency);
+      longint last_block;
+      real deadline;
+      packet_t packet;
+      bit got;
+      bit active;
+      logic [15:0] status;
+      logic [15:0] result_status;
+
+      latency = -1;
+      report_first = -1;
+      last_block = first + case_search_blocks - 1;
+      deadline = block_end_at(last_block) + (LATENCY_LIMIT + REPORT_WORDS + 200) * clk_period;
+      wait_packet(deadline - $realtime, packet, got);
+
+      // late, or no report at all
+      active = 1'b1;
+      if (!got) begin
+        deadline = $realtime + 4.0 * BLOCK * sample_ns();
+        while (packet_queue.size() == 0 && active && $realtime < deadline) begin
+          read_status(status);
+          active = status[STATUS_ACTIVE];
+          wait_ring_cycles(8);
+        end
+        wait_packet(0.0, packet, got);
+      end
+      if (!got) begin
+        ring_read(REG_RESULTS, result_status);
+        miss($sformatf("%s: no report, ACTIVE %0d, OUTCOME %0d, expected DONE with first block %0d", what,
+                       active, result_status[2:0], first));
+        if (active) wait_inactive(what);
+        first_counts[3]++;
+        return;
+      end
+
+      report_first = packet.words[1][23:0];
+      if (report_first == first) first_counts[0]++;
+      else if (report_first > first) first_counts[1]++;
+      else first_counts[2]++;
+      check_report(packet, first, what);
+      if (!block_end_cycle.exists(last_block) || block_end_cycle[last_block] > packet.header_cycle) begin
+        miss($sformatf("%s: header transferred before block %0d completed", what, last_block));
+      end else begin
+        latency = packet.header_cycle - block_end_cycle[last_block];
+        if (latency > LATENCY_LIMIT)
+          miss($sformatf("%s: header %0d core cycles after the last sample of block %0d, limit %0d", what,
+                         latency, last_block, LATENCY_LIMIT));
+        if (latency_low == 0 || latency < latency_low) latency_low = latency;
+        if (latency > latency_high) latency_high = latency;
+      end
+      wait_inactive(what);
+      check_registers(first, RESULT_REGISTERS, what);
+      expect_no_packet(what);
+    endtask
+
+    // A search held with pk_ready low from before its header, started in the next slot. Returns
+    // its first block and, once the last block is in, sets the stream so that every block up to
+    // the planned next first block is noise and that block starts the case's search blocks.
+    task automatic held_search(input int hold_blocks, input string what, output longint held_first,
+                               output longint next_first, output real hold_start);
+      real last_edge;
+      start_search(held_first, {what, ", held search"});
+      pk_hold = 1'b1;
+      hold_start = $realtime;
+      header_times.delete();
+      wait_block_end(held_first + case_search_blocks - 1, last_edge);
+      next_first = held_first + case_search_blocks + hold_blocks;
+      smp_base = next_first;
+    endtask
+
+    task automatic take_held_report(input longint held_first, input real release_time, input string what,
+                                    output real held_ns);
+      packet_t packet;
+      bit got;
+      held_ns = -1.0;
+      wait_packet(40.0 * clk_period, packet, got);
+      if (!got) begin
+        miss($sformatf("%s: held search: no report within 40 core cycles of pk_ready", what));
+        return;
+      end
+      check_report(packet, held_first, {what, ", held search"});
+      if (header_times.size() != 0) held_ns = release_time - header_times[0];
+      if (header_times.size() != 1 || held_ns <= 0.0)
+        miss($sformatf("%s: held search: %0d headers presented before pk_ready rose", what, header_times.size()));
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // held_first
+
+    task automatic held_first_step(input int hold_blocks, input int place, output bit good);
+      longint held_first;
+      longint first;
+      longint landing;
+      longint latency;
+      real hold_start;
+      real previous_end;
+      real release_time;
+      real held_ns;
+      int tag;
+      int misses_before;
+      int errors_before;
+      string what;
+      ring_answer_t answer;
+
+      misses_before = misses;
+      errors_before = errors;
+      what = $sformatf("held_first hold %0d, START at sample %0d", hold_blocks, place);
+      held_search(hold_blocks, what, held_first, first, hold_start);
+
+      // pk_ready rises after the first sample of block N
+      wait_block_end(first - 1, previous_end);
+      release_time = previous_end + first_release_ns;
+      wait_until(release_time);
+      pk_hold = 1'b0;
+      take_held_report(held_first, release_time, what, held_ns);
+
+      push_start_at(previous_end + place * sample_ns(), tag);
+      ring_wait_answer(tag, answer);
+      if (!answer.complete || answer.answer !== ANSWER_SENT)
+        miss($sformatf("%s: START answered %03b after the held report", what, answer.answer));
+      start_landing(tag, landing);
+      check_landing(landing, first, what);
+
+      // the held search's results stand until the next search ends
+      check_registers(held_first, 4, {what, ", held search"});
+      judge_search(first, what, latency);
+
+      good = (misses == misses_before && errors == errors_before);
+      note($sformatf("step %s: held block %0d, pk_ready low %0.1f us (%0.1f us after the header), block N %0d, START at sample %0d, report first block %0d, latency %0d: %s",
+                     what, held_first, (release_time - hold_start) / 1000.0, held_ns / 1000.0, first,
+                     int'(landing % BLOCK), report_first, latency, good ? "pass" : "FAIL"));
+    endtask
+
+    task automatic sweep_held_first();
+      int steps;
+      int failed;
+      bit good;
+      string pattern;
+
+      setup_case("word_ends", "held_first");
+      if (case_search_blocks != 1) fail({"case ", case_name, " is not a one-block search"});
+      steps = 0;
+      failed = 0;
+      pattern = "";
+      latency_low = 0;
+      latency_high = 0;
+      first_counts = '{0, 0, 0, 0};
+      foreach (first_holds[h]) begin
+        if (h != 0) pattern = {pattern, " "};
+        foreach (first_places[p]) begin
+          held_first_step(first_holds[h], first_places[p], good);
+          steps++;
+          if (!good) failed++;
+          pattern = {pattern, good ? "." : "X"};
+        end
+      end
+      summary("held_first", steps, failed, pattern);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // held_restart
+
+    task automatic held_restart_step(input int hold_blocks, input int delay, input real shift, input int place,
+                                     output bit good);
+      longint held_first;
+      longint first;
+      longint expected;
+      longint landing;
+      longint latency;
+      real hold_start;
+      real release_time;
+      real held_ns;
+      real last_word;
+      real taken_ns;
+      int tag;
+      int refusals;
+      int misses_before;
+      int errors_before;
+      string what;
+      ring_answer_t answer;
+
+      misses_before = misses;
+      errors_before = errors;
+      what = $sformatf("held_restart %s hold %0d, delay %0d, shift %0.0f ns, sample %0d", case_name, hold_blocks,
+                       delay, shift, place);
+      held_search(hold_blocks, what, held_first, first, hold_start);
+
+      release_time = block_end_at(first - 1) + place * sample_ns() - restart_lead_ns + shift;
+      wait_until(release_time);
+      pk_hold = 1'b0;
+      while (packet_queue.size() == 0 && $realtime < release_time + 40.0 * clk_period) @(negedge port.clk);
+      last_word = $realtime;
+      take_held_report(held_first, release_time, what, held_ns);
+
+      // first S0 at the given ring edge after the last word, then again at once while refused
+      repeat (delay - 1) @(posedge port.ring_clk);
+      refusals = 0;
+      forever begin
+        ring_push_frame(NODE_ADDRESS, 1'b1, REG_CONTROL, 16'h0001, tag);
+        ring_wait_answer(tag, answer);
+        if (answer.complete && answer.answer === ANSWER_SENT) break;
+        if (!answer.complete || answer.answer !== ANSWER_REFUSED) begin
+          miss($sformatf("%s: START after the held report answered %03b", what, answer.answer));
+          break;
+        end
+        refusals++;
+        if (refusals >= refusal_limit) begin
+          miss($sformatf("%s: START still refused %0d times after the held report", what, refusals));
+          break;
+        end
+      end
+      start_landing(tag, landing);
+      taken_ns = $realtime - last_word;
+
+      // the first block is the next to complete after START
+      expected = landing / BLOCK;
+      check_landing(landing, first, what);
+      check_registers(held_first, 4, {what, ", held search"});
+      judge_search(expected, what, latency);
+
+      good = (misses == misses_before && errors == errors_before);
+      note($sformatf("step %s: held block %0d, %0.1f us after the header, %0d refused, START answered %0.2f us after the last word at sample %0d of block %0d, report first block %0d, latency %0d: %s",
+                     what, held_first, held_ns / 1000.0, refusals, taken_ns / 1000.0, int'(landing % BLOCK), expected,
+                     report_first, latency, good ? "pass" : "FAIL"));
+    endtask
+
+    task automatic sweep_held_restart();
+      int steps;
+      int failed;
+      int shifts;
+      real step_ns;
+      bit good;
+      string pattern;
+
+      steps = 0;
+      failed = 0;
+      pattern = "";
+      latency_low = 0;
+      latency_high = 0;
+      first_counts = '{0, 0, 0, 0};
+      foreach (restart_cases[c]) begin
+        setup_case(restart_cases[c], "held_restart");
+        if (case_search_blocks > 2) fail({"case ", case_name, " is longer than two blocks"});
+        foreach (restart_delays[d]) begin
+          if (c != 0 || d != 0) pattern = {pattern, " "};
+          shifts = (restart_delays[d] == fine_delay) ? fine_shifts : coarse_shifts;
+          step_ns = (restart_delays[d] == fine_delay) ? fine_step_ns : coarse_step_ns;
+          for (int k = 0; k < shifts; k++) begin
+            held_restart_step(restart_holds[steps % 3], restart_delays[d], k * step_ns, restart_places[steps % 7],
+                              good);
+            steps++;
+            if (!good) failed++;
+            pattern = {pattern, good ? "." : "X"};
+          end
+        end
+      end
+      summary("held_restart", steps, failed, pattern);
+    endtask
+
+    task automatic summary(input string sweep, input int steps, input int failed, input string pattern);
+      string text;
+      text = $sformatf("%s sweep: %0d steps, %0d failed", sweep, steps, failed);
+      text = {text, " (", pattern, ")"};
+      text = {text, $sformatf(", first block as counted %0d, later %0d, earlier %0d, no report %0d", first_counts[0],
+                              first_counts[1], first_counts[2], first_counts[3])};
+      text = {text, $sformatf(", latency %0d to %0d core cycles", int'(latency_low), int'(latency_high))};
+      note(text);
+    endtask
+
+    task automatic run();
+      string text;
+      if ($value$plusargs("test=%s", text)) test_name = text;
+      if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
+      if ($value$plusargs("cases=%s", text)) case_root = {text, "/"};
+      case (test_name)
+        "held_first": watchdog_ns = 4.0e6;
+        "held_restart": watchdog_ns = 1.2e7;
+        default: watchdog_ns = 1.6e7;
+      endcase
+      if ($value$plusargs("watchdog_us=%s", text)) watchdog_ns = 1000.0 * text.atoreal();
+      if ($value$plusargs("delay=%s", text)) restart_delays = '{text.atoi()};
+      if ($value$plusargs("shifts=%s", text)) begin
+        fine_shifts = text.atoi();
+        coarse_shifts = fine_shifts;
+      end
+      if ($value$plusargs("shift_step_ns=%s", text)) begin
+        fine_step_ns = text.atoreal();
+        coarse_step_ns = fine_step_ns;
+      end
+      $display("acq_held_blocks_tb: test %s, clk period %0.3f ns", test_name, clk_period);
+      clear_history();
+      fork
+        watchdog();
+        watch_core_reset();
+        watch_ring_reset();
+        watch_sample_reset();
+        drive_samples();
+        count_samples();
+        drive_peak_link();
+        take_peak_words();
+        mark_ring_edge();
+        drive_ring();
+        watch_headers();
+      join_none
+
+      power_on();
+      load_case("word_ends");
+      check_id();
+      smp_base = case_first;
+      smp_spacing = case_spacing;
+      smp_on = 1'b1;
+      release_sample_reset();
+
+      case (test_name)
+        "held_first": sweep_held_first();
+        "held_restart": sweep_held_restart();
+        "all": begin
+          sweep_held_first();
+          sweep_held_restart();
+        end
+        default: fail({"unknown test ", test_name});
+      endcase
+      wait_ring_cycles(4);
+      expect_no_packet("end of test");
+      if (packet_index != 0) fail("a report is unfinished at the end of the test");
+      $display("acq_held_blocks_tb: test %s finished at %0.0f ns with %0d errors and %0d misses", test_name,
+               $realtime, errors, misses);
+      if (errors == 0 && misses == 0) $display("BENCH PASS");
+      else $display("BENCH FAIL");
+      $finish;
+    endtask
+
+  endclass
+
+endpackage
--- /dev/null
+++ b/tb/acq_held_blocks_tb.sv
@@ -0,0 +1,89 @@
+// Testbench of acq for searches started behind a report held on pk_ready
+`timescale 1ns/1ps
+
+module acq_held_blocks_tb #(
+    parameter int LANES = 12
+);
+
+  import acq_held_blocks_pkg::*;
+
+  acq_tb_if port ();
+
+  acq #(
+    .LANES(LANES)
+  ) dut (
+    .clk(port.clk),
+    .rst_n(port.rst_n),
+    .smp_clk(port.smp_clk),
+    .smp_rst_n(port.smp_rst_n),
+    .smp_valid(port.smp_valid),
+    .smp_i(port.smp_i),
+    .smp_q(port.smp_q),
+    .pk_valid(port.pk_valid),
+    .pk_data(port.pk_data),
+    .pk_ready(port.pk_ready),
+    .ring_clk(port.ring_clk),
+    .ring_rst_n(port.ring_rst_n),
+    .ring_in(port.ring_in),
+    .ring_out(port.ring_out),
+    .scan_en(1'b0),
+    .test_mode(port.test_mode),
+    .scan_in(8'h00),
+    .scan_out(port.scan_out)
+  );
+
+  // Clocks with unrelated phases, each edge placed from time zero so that
+  // the bench can tell where the edges fall
+  initial begin : core_clock
+    string text;
+    longint edge_index;
+    real edge_time;
+    if ($value$plusargs("period_ns=%s", text)) port.clk_period = text.atoreal();
+    edge_index = 0;
+    forever begin
+      edge_time = port.clk_offset + edge_index * port.clk_period / 2.0;
+      #(edge_time - $realtime);
+      port.clk = (edge_index % 2 == 0) ? port.clk_run : 1'b0;
+      edge_index++;
+    end
+  end
+
+  initial begin : sample_clock
+    longint edge_index;
+    real edge_time;
+    edge_index = 0;
+    forever begin
+      edge_time = port.smp_offset + edge_index * port.smp_period / 2.0;
+      #(edge_time - $realtime);
+      port.smp_clk = (edge_index % 2 == 0) ? port.smp_run : 1'b0;
+      edge_index++;
+    end
+  end
+
+  initial begin : ring_clock
+    longint edge_index;
+    real edge_time;
+    edge_index = 0;
+    forever begin
+      edge_time = port.ring_offset + edge_index * port.ring_period / 2.0;
+      #(edge_time - $realtime);
+      port.ring_clk = (edge_index % 2 == 0) ? port.ring_run : 1'b0;
+      edge_index++;
+    end
+  end
+
+  // A word held against pk_ready stays valid and unchanged
+  property held_word;
+    @(posedge port.clk) disable iff (!port.armed || !port.rst_n)
+      (port.pk_valid && !port.pk_ready) |=> (port.pk_valid && $stable(port.pk_data));
+  endproperty
+
+  assert property (held_word) else $error("pk_valid or pk_data changed before the word transferred");
+
+  initial begin
+    AcqHeldBlocksBench bench;
+    bench = new(port);
+    bench.run();
+  end
+
+endmodule

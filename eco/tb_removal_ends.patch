--- /dev/null
+++ b/tb/acq_removal_ends_tb.sv
@@ -0,0 +1,615 @@
+// Testbench of acq for the ends of a search while the sorter takes the peaks out of the noise sum
+`timescale 1ns/1ps
+
+package acq_removal_ends_pkg;
+
+  import acq_tb_pkg::*;
+
+  class AcqRemovalEndsBench extends AcqBench;
+
+    // Step outcomes
+    localparam int STEP_ENDED = 0;
+    localparam int STEP_REPORTED = 1;
+    localparam int STEP_UNRECORDED = 2;
+
+    // The bench places each event from the port timing alone. The search's header is presented a
+    // fixed number of core cycles after the sample edge that takes the last sample, which the
+    // search before each step measures. The constants below are latencies of the RTL, used only
+    // to place an event in a chosen core cycle and to print that cycle from the end of the drain
+    // (D). The outcome is judged at the ports and in the result registers.
+
+    // pk_valid rises 14 core edges after D: done at D+10, the sequencer at D+11, then the
+    // report's select, staging and output registers
+    localparam int HEADER_AFTER_DRAIN = 14;
+
+    // The node raises its request at the fifth ring edge after the one that takes S0, and the
+    // sequencer takes the ABORT at the fifth core edge after that (two synchronizer stages, the
+    // loader's decode and its abort pulse)
+    localparam int REQUEST_RING_EDGES = 5;
+    localparam int ABORT_CORE_EDGES = 5;
+
+    // A START's clear reaches the sorter one core edge after the sequencer takes the START
+    localparam int CLEAR_CORE_EDGES = 6;
+
+    // START behind an ABORT, at the spacing that is never answered busy
+    localparam int RESTART_RING_CYCLES = 12;
+
+    // A sample reset status rises at the second core edge after the raw reset, so the core
+    // acts on it at the third
+    localparam int SAMPLE_CORE_EDGES = 3;
+
+    // The interface does not give the cycles between the sequencer's start of the report and
+    // pk_valid, so an ABORT or a sample reset that acts in this many cycles before the plain
+    // reading's boundary may end either way. +strict takes the plain reading alone.
+    int open_cycles = 4;
+
+    // Sweep, in core cycles from the edge at which pk_valid rises with the header (H)
+    int first_offset = -HEADER_AFTER_DRAIN - 1;
+    int last_offset = 4;
+
+    string case_choice = "word_ends";
+    longint latency = 0;
+
+    // Port record of the current step: core cycles at which pk_valid rose with a header, and
+    // the words transferred
+    longint header_rises [$];
+    logic [31:0] link_words [$];
+
+    function new(virtual acq_tb_if port);
+      super.new(port);
+      test_name = "all";
+    endfunction
+
+    task automatic watch_link();
+      bit valid_now;
+      bit was_valid;
+      logic [31:0] data_now;
+      was_valid = 1'b0;
+      forever begin
+        @(negedge port.clk);
+        valid_now = port.rst_n && port.pk_valid === 1'b1;
+        if (valid_now && !was_valid && port.pk_data[31] === 1'b1) header_rises.push_back(core_cycle);
+        was_valid = valid_now;
+        data_now = port.pk_data;
+        @(posedge port.clk);
+        if (valid_now && port.rst_n && port.pk_ready) link_words.push_back(data_now);
+      end
+    endtask
+
+    // Rising edge of clk that brings core_cycle to the given count, and the count at a time
+    function automatic real core_edge_time(input longint cycle);
+      return clk_offset + (cycle - 1) * clk_period;
+    endfunction
+
+    function automatic longint core_count_at(input real t);
+      return longint'($floor((t - clk_offset) / clk_period)) + 1;
+    endfunction
+
+    function automatic real ring_edge_time(input longint edge_number);
+      return ring_offset + edge_number * ring_period;
+    endfunction
+
+    function automatic string place(input int offset);
+      return $sformatf("H%0s%0d (D%0s%0d)", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                       offset + HEADER_AFTER_DRAIN < 0 ? "-" : "+",
+                       offset + HEADER_AFTER_DRAIN < 0 ? -(offset + HEADER_AFTER_DRAIN) : offset + HEADER_AFTER_DRAIN);
+    endfunction
+
+    // A clean search, which also measures the latency from the last sample to the header
+    task automatic clean_search(input string what);
+      search_and_check(what);
+      if (latency == 0) begin
+        latency = packet_latency;
+        note($sformatf("header transfers %0d core cycles after the last sample", latency));
+      end else if (packet_latency != latency) begin
+        fail($sformatf("%s: header %0d cycles after the last sample, not %0d, so the steps are misplaced",
+                            what, packet_latency, latency));
+      end
+    endtask
+
+    // Cycle H of a one-block search in the given block: the edge after which pk_valid is high
+    function automatic longint header_cycle_of(input real block_end);
+      return core_count_at(block_end) + latency - 1;
+    endfunction
+
+    task automatic start_in_block(input longint block_number, input string what);
+      int tag;
+      real s0_time;
+      ring_answer_t answer;
+      wait_command_spacing(command_spacing());
+      if (smp_taken > block_number * BLOCK + 16) begin
+        fail($sformatf("bench: %s: block %0d has passed", what, block_number));
+      end
+      wait_samples(block_number * BLOCK + 16);
+      push_frame_now(1'b1, REG_CONTROL, 16'h0001, tag, s0_time);
+      check_start_window(tag, block_number);
+      ring_wait_answer(tag, answer);
+      if (!answer.complete || answer.answer !== ANSWER_SENT)
+        fail($sformatf("%s: START answered %03b", what, answer.answer));
+    endtask
+
+    // The next block at or after the earliest one in which START can still land, whose header
+    // puts a ring edge in the core cycle that a command needs
+    task automatic pick_command_block(input int offset, input int core_edges, output longint block_number,
+                                      output longint request_edge, output longint header_cycle);
+      longint last_block;
+      longint earliest;
+      real block_end;
+      real low;
+      real high;
+      real ring_time;
+      longint edge_number;
+      while (smp_taken < BLOCK || !block_end_time.exists(smp_taken / BLOCK - 1)) @(block_completed);
+      last_block = smp_taken / BLOCK - 1;
+      earliest = next_search_block(12);
+      block_number = -1;
+      for (longint b = earliest; b < earliest + 64; b++) begin
+        block_end = block_end_time[last_block] + (b - last_block) * BLOCK * smp_spacing * smp_period;
+        header_cycle = header_cycle_of(block_end);
+        low = core_edge_time(header_cycle + offset - core_edges);
+        high = core_edge_time(header_cycle + offset - core_edges + 1);
+        edge_number = longint'($ceil((low - ring_offset) / ring_period));
+        ring_time = ring_edge_time(edge_number);
+        if (ring_time > low + 0.3 && ring_time < high - 0.3) begin
+          block_number = b;
+          request_edge = edge_number;
+          return;
+        end
+      end
+      fail($sformatf("bench: no block within 64 puts a ring edge before %s", place(offset)));
+    endtask
+
+    // Outcome of an ABORT or a sample reset, with no report or with the model's report
+    task automatic judge_end(input string what, input int offset, input int ended_outcome, input int boundary,
+                             input longint first_block, input longint header_cycle, output int outcome);
+      logic [15:0] result_status;
+      packet_t packet;
+      bit got;
+      string seen;
+      wait_inactive(what);
+      wait_until(core_edge_time(header_cycle + REPORT_WORDS + 20));
+      ring_read(REG_RESULTS, result_status);
+      wait_packet(0.0, packet, got);
+      outcome = -1;
+      if (result_status[2:0] == ended_outcome) begin
+        outcome = STEP_ENDED;
+        seen = $sformatf("OUTCOME %0d, no report", ended_outcome);
+        if (got || header_rises.size() != 0 || link_words.size() != 0)
+          fail($sformatf("%s: OUTCOME %0d, but pk_valid rose with a header (%0d words, %0d complete reports)",
+                              what, ended_outcome, link_words.size(), got));
+        check_results(0, ended_outcome, what);
+      end else if (result_status[2:0] == OUTCOME_DONE) begin
+        outcome = STEP_REPORTED;
+        seen = "OUTCOME DONE, report as the model";
+        if (!got) fail($sformatf("%s: OUTCOME DONE with no complete report", what));
+        else compare_packet(packet, first_block, what);
+        if (header_rises.size() != 1 || header_rises[0] != header_cycle)
+          fail($sformatf("bench: %s: header at core cycle %0d, predicted %0d", what,
+                              header_rises.size() != 0 ? header_rises[0] : -1, header_cycle));
+        check_results(first_block, OUTCOME_DONE, what);
+      end else begin
+        seen = $sformatf("OUTCOME %0d", result_status[2:0]);
+        fail($sformatf("%s: OUTCOME %0d, which is neither %0d nor DONE", what, result_status[2:0], ended_outcome));
+      end
+      expect_no_packet(what);
+
+      // Ended up to open_cycles before the boundary, reported from it on, either way between
+      if (outcome == STEP_REPORTED && offset < boundary - open_cycles)
+        fail($sformatf("%s: the report went out, although the event acted %0d core cycles before the header",
+                            what, -offset));
+      if (outcome == STEP_ENDED && offset >= boundary)
+        fail($sformatf("%s: the search ended, although the header was presented first", what));
+      note($sformatf("step %s: %s (H is core cycle %0d)", what, seen, header_cycle));
+    endtask
+
+    // ABORT that the sequencer takes at core cycle H + offset
+    task automatic abort_step(input int offset, output int outcome);
+      longint first_block;
+      longint request_edge;
+      longint header_cycle;
+      int tag;
+      string what;
+      ring_answer_t answer;
+
+      what = $sformatf("ABORT at %s", place(offset));
+      pick_command_block(offset, ABORT_CORE_EDGES, first_block, request_edge, header_cycle);
+      start_in_block(first_block, what);
+      header_rises.delete();
+      link_words.delete();
+
+      push_at_ring_edge(request_edge - REQUEST_RING_EDGES, 16'h0002, what, tag);
+      ring_wait_answer(tag, answer);
+      if (!answer.complete || answer.answer !== ANSWER_SENT)
+        fail($sformatf("%s: ABORT answered %03b while the search is active", what, answer.answer));
+
+      // The same core cycle as the header: the header wins
+      judge_end(what, offset, OUTCOME_ABORTED, 0, first_block, header_cycle, outcome);
+    endtask
+
+    // Frame whose S0 the node takes at the given ring edge
+    task automatic push_at_ring_edge(input longint s0_edge, input logic [15:0] data, input string what, output int tag);
+      wait_until(ring_edge_time(s0_edge - 1) - 0.5 * ring_period);
+      @(posedge port.ring_clk);
+      if (transmit_symbols.size() != 0 || $realtime - ring_edge_time(s0_edge - 1) > 0.01 ||
+          $realtime - ring_edge_time(s0_edge - 1) < -0.01)
+        fail($sformatf("bench: %s: frame not placed at its ring edge", what));
+      ring_push_frame(NODE_ADDRESS, 1'b1, REG_CONTROL, data, tag);
+    endtask
+
+    // ABORT in the drain and a START behind it, whose clear reaches the sorter at core cycle
+    // H + offset of the aborted search. The aborted search sends nothing, and the next one
+    // reports as the model. That START lands late in its block, so its first block may be
+    // either of the two after the aborted search.
+    task automatic restart_step(input int offset, output int outcome);
+      longint first_block;
+      longint request_edge;
+      longint header_cycle;
+      longint next_first;
+      int abort_tag;
+      int start_tag;
+      logic [15:0] result_status;
+      packet_t packet;
+      bit got;
+      string what;
+      ring_answer_t answer;
+
+      what = $sformatf("START clear at %s", place(offset));
+      pick_command_block(offset, CLEAR_CORE_EDGES, first_block, request_edge, header_cycle);
+      start_in_block(first_block, what);
+      header_rises.delete();
+      link_words.delete();
+      push_at_ring_edge(request_edge - REQUEST_RING_EDGES - RESTART_RING_CYCLES, 16'h0002, what, abort_tag);
+      push_at_ring_edge(request_edge - REQUEST_RING_EDGES, 16'h0001, what, start_tag);
+      ring_wait_answer(abort_tag, answer);
+      if (!answer.complete || answer.answer !== ANSWER_SENT)
+        fail($sformatf("%s: ABORT answered %03b while the search is active", what, answer.answer));
+      ring_wait_answer(start_tag, answer);
+      if (!answer.complete || answer.answer !== ANSWER_SENT)
+        fail($sformatf("bench: %s: START behind the ABORT answered %03b", what, answer.answer));
+      ring_read(REG_RESULTS, result_status);
+      if (result_status[2:0] != OUTCOME_ABORTED)
+        fail($sformatf("%s: OUTCOME %0d after the ABORT, not ABORTED", what, result_status[2:0]));
+
+      // Only the next search's report, at its own time
+      wait_packet(1000.0 * ring_period + (case_search_blocks + 3) * BLOCK * 4 * smp_period, packet, got);
+      outcome = -1;
+      if (!got) begin
+        fail($sformatf("%s: no report from the search after the ABORT", what));
+      end else begin
+        next_first = packet.words[1][23:0];
+        if (header_rises.size() != 1 || header_rises[0] <= header_cycle)
+          fail($sformatf("%s: the aborted search presented a header", what));
+        if (next_first != first_block + 1 && next_first != first_block + 2) begin
+          fail($sformatf("%s: the next search reports first block %0d after block %0d", what, next_first,
+                              first_block));
+        end else begin
+          outcome = STEP_REPORTED;
+          compare_packet(packet, next_first, what);
+          wait_inactive(what);
+          check_results(next_first, OUTCOME_DONE, what);
+        end
+      end
+      expect_no_packet(what);
+      note($sformatf("step %s: first search ABORTED with no report, next search from block %0d as the model (H would be core cycle %0d)",
+                     what, got ? next_first : -1, header_cycle));
+    endtask
+
+    // Sample reset whose status the core acts on at core cycle H + offset
+    task automatic sample_reset_step(input int offset, output int outcome);
+      longint first_block;
+      longint header_cycle;
+      real block_end;
+      string what;
+
+      what = $sformatf("sample reset at %s", place(offset));
+      start_search(first_block, what);
+      header_rises.delete();
+      link_words.delete();
+      wait_block_end(first_block + case_search_blocks - 1, block_end);
+      header_cycle = header_cycle_of(block_end);
+      reset_pulse_at(core_edge_time(header_cycle + offset - SAMPLE_CORE_EDGES) + 0.25 * clk_period,
+                     1'b0, 1'b1, 1'b0, RESET_NS);
+      wait_status_bit(STATUS_SMP_RESET, 1'b0, 20, what);
+
+      // The status rises in the core one edge before it acts, and must come before the header
+      judge_end(what, offset, OUTCOME_SMP_RESET, 1, first_block, header_cycle, outcome);
+    endtask
+
+    // Core reset whose first edge is core cycle H + offset
+    task automatic core_reset_step(input int offset, output int outcome);
+      longint first_block;
+      longint header_cycle;
+      real block_end;
+      logic [15:0] status;
+      packet_t packet;
+      bit got;
+      int bad;
+      string what;
+
+      what = $sformatf("core reset at %s", place(offset));
+      start_search(first_block, what);
+      header_rises.delete();
+      link_words.delete();
+      wait_block_end(first_block + case_search_blocks - 1, block_end);
+      header_cycle = header_cycle_of(block_end);
+      reset_pulse_at(core_edge_time(header_cycle + offset) - 0.25 * clk_period, 1'b1, 1'b0, 1'b0, RESET_NS);
+      wait_core_reset_status_clear(what);
+      wait_inactive(what);
+      check_results(0, OUTCOME_CORE_RESET, what);
+      read_status(status);
+      if (status[STATUS_CMD_DROPPED])
+        fail($sformatf("%s: CMD_DROPPED with no command pending (STATUS %04h)", what, status));
+      read_expect(REG_CODE_WORDS, 16'h0000, what);
+
+      // No header before the reset, or the words of the model's report up to the cut
+      wait_packet(0.0, packet, got);
+      if (got) fail($sformatf("%s: a complete report went out", what));
+      if (offset <= 0 && header_rises.size() != 0)
+        fail($sformatf("%s: pk_valid rose with a header after the core reset had begun", what));
+      if (offset > 0 && (header_rises.size() != 1 || header_rises[0] != header_cycle))
+        fail($sformatf("bench: %s: header at core cycle %0d, predicted %0d", what,
+                            header_rises.size() != 0 ? header_rises[0] : -1, header_cycle));
+      bad = 0;
+      foreach (link_words[i]) if (i >= REPORT_WORDS || link_words[i] !== expected_word(i, first_block)) bad++;
+      if (bad != 0) fail($sformatf("%s: %0d of the %0d words before the cut differ from the model",
+                                        what, bad, link_words.size()));
+      expect_no_packet(what);
+      outcome = STEP_ENDED;
+      note($sformatf("step %s: OUTCOME CORE_RESET, %0d words before the cut (H is core cycle %0d)",
+                     what, link_words.size(), header_cycle));
+      load_code(what);
+    endtask
+
+    // Ring reset whose first core edge is core cycle H + offset: the core carries on
+    task automatic ring_reset_step(input int offset, output int outcome);
+      longint first_block;
+      longint header_cycle;
+      real block_end;
+      logic [15:0] result_status;
+      packet_t packet;
+      bit got;
+      string what;
+
+      what = $sformatf("ring reset at %s", place(offset));
+      start_search(first_block, what);
+      header_rises.delete();
+      link_words.delete();
+      wait_block_end(first_block + case_search_blocks - 1, block_end);
+      header_cycle = header_cycle_of(block_end);
+      reset_pulse_at(core_edge_time(header_cycle + offset) - 0.25 * clk_period, 1'b0, 1'b0, 1'b1, RESET_NS);
+      wait_ring_live();
+      wait_core_reset_status_clear(what);
+      wait_until(core_edge_time(header_cycle + REPORT_WORDS + 20));
+
+      wait_packet(0.0, packet, got);
+      if (!got) fail($sformatf("%s: no report", what));
+      else compare_packet(packet, first_block, what);
+      if (header_rises.size() != 1 || header_rises[0] != header_cycle)
+        fail($sformatf("bench: %s: header at core cycle %0d, predicted %0d", what,
+                            header_rises.size() != 0 ? header_rises[0] : -1, header_cycle));
+
+      // The search may end inside the ring reset, which then leaves OUTCOME at NONE
+      wait_inactive(what);
+      ring_read(REG_RESULTS, result_status);
+      if (result_status[2:0] == OUTCOME_DONE) begin
+        outcome = STEP_REPORTED;
+        check_results(first_block, OUTCOME_DONE, what);
+      end else if (result_status[2:0] == OUTCOME_NONE) begin
+        outcome = STEP_UNRECORDED;
+        check_results(0, OUTCOME_NONE, what);
+      end else begin
+        outcome = -1;
+        fail($sformatf("%s: OUTCOME %0d after a ring reset", what, result_status[2:0]));
+      end
+      read_expect(REG_MODE, 16'h0000, what);
+      read_expect(REG_CODE_WORDS, 16'h0000, what);
+      expect_no_packet(what);
+      note($sformatf("step %s: report as the model, OUTCOME %s (H is core cycle %0d)", what,
+                     outcome == STEP_REPORTED ? "DONE" : outcome == STEP_UNRECORDED ? "NONE" : "wrong", header_cycle));
+      configure(ANSWER_SENT, what);
+      load_code(what);
+    endtask
+
+    // One event swept over the window, each step after a clean search
+    task automatic sweep(input string event_name);
+      int outcome;
+      int counts [3];
+      int errors_before;
+      int failed_steps;
+      bit reported_seen;
+      string pattern;
+      string what;
+
+      counts = '{0, 0, 0};
+      failed_steps = 0;
+      reported_seen = 1'b0;
+      pattern = "";
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        what = $sformatf("%s at %s", event_name, place(offset));
+        clean_search({"search before the ", what});
+        errors_before = errors;
+        case (event_name)
+          "ABORT": abort_step(offset, outcome);
+          "sample reset": sample_reset_step(offset, outcome);
+          "core reset": core_reset_step(offset, outcome);
+          "restart": restart_step(offset, outcome);
+          default: ring_reset_step(offset, outcome);
+        endcase
+        if (outcome >= 0) counts[outcome]++;
+
+        // The order of the two outcomes never turns back as the event moves later
+        if (outcome == STEP_REPORTED) reported_seen = 1'b1;
+        if (outcome == STEP_ENDED && reported_seen && (event_name == "ABORT" || event_name == "sample reset"))
+          fail($sformatf("%s: the search ended, although an earlier step let the report through", what));
+        if (errors != errors_before) failed_steps++;
+        pattern = {pattern, outcome == STEP_ENDED ? "E" : outcome == STEP_REPORTED ? "R" :
+                            outcome == STEP_UNRECORDED ? "N" : "?"};
+      end
+      clean_search({"search after the ", event_name, " sweep"});
+
+      case (event_name)
+        "ABORT": note($sformatf("ABORT sweep %s: %0d ABORTED with no report, %0d DONE with the model's report",
+                                pattern, counts[STEP_ENDED], counts[STEP_REPORTED]));
+        "sample reset": note($sformatf("sample reset sweep %s: %0d SMP_RESET with no report, %0d DONE with the model's report",
+                                       pattern, counts[STEP_ENDED], counts[STEP_REPORTED]));
+        "core reset": note($sformatf("core reset sweep %s: %0d CORE_RESET", pattern, counts[STEP_ENDED]));
+        "restart": note($sformatf("restart sweep %s: %0d ABORTED searches followed by a report as the model",
+                                  pattern, counts[STEP_REPORTED]));
+        default: note($sformatf("ring reset sweep %s: %0d reports with DONE, %0d reports with OUTCOME NONE",
+                                pattern, counts[STEP_REPORTED], counts[STEP_UNRECORDED]));
+      endcase
+      note($sformatf("%s sweep: %0d of %0d steps failed", event_name, failed_steps, last_offset - first_offset + 1));
+      if ((event_name == "ABORT" || event_name == "sample reset") &&
+          (counts[STEP_ENDED] == 0 || counts[STEP_REPORTED] == 0))
+        fail({event_name, " sweep did not cross the header"});
+    endtask
+
+    task automatic run();
+      string text;
+      if ($value$plusargs("test=%s", text)) test_name = text;
+      if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
+      if ($value$plusargs("cases=%s", text)) case_root = {text, "/"};
+      if ($value$plusargs("case=%s", text)) case_choice = text;
+      if ($value$plusargs("sweep_first=%s", text)) first_offset = text.atoi();
+      if ($value$plusargs("sweep_last=%s", text)) last_offset = text.atoi();
+      if ($test$plusargs("strict")) open_cycles = 0;
+      watchdog_ns = (test_name == "all") ? 2.4e7 : 8.0e6;
+      if ($value$plusargs("watchdog_us=%s", text)) watchdog_ns = 1000.0 * text.atoreal();
+      $display("acq_removal_ends_tb: test %s, clk period %0.3f ns, steps from %s to %s, %0d open cycles",
+               test_name, clk_period, place(first_offset), place(last_offset), open_cycles);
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
+        watch_link();
+      join_none
+
+      power_on();
+      load_case(case_choice);
+      if (case_search_blocks != 1) fail({"case ", case_choice, " is not a one-block search"});
+      check_id();
+      configure(ANSWER_SENT, "setup");
+      load_code("setup");
+      smp_base = case_first;
+      smp_spacing = case_spacing;
+      smp_on = 1'b1;
+      release_sample_reset();
+
+      case (test_name)
+        "abort": sweep("ABORT");
+        "sample_reset": sweep("sample reset");
+        "core_reset": sweep("core reset");
+        "ring_reset": sweep("ring reset");
+        "restart": sweep("restart");
+        "all": begin
+          sweep("ABORT");
+          sweep("sample reset");
+          sweep("core reset");
+          sweep("ring reset");
+          sweep("restart");
+        end
+        default: fail({"unknown test ", test_name});
+      endcase
+      wait_ring_cycles(4);
+      expect_no_packet("end of test");
+      if (packet_index != 0) fail("a report is unfinished at the end of the test");
+      $display("acq_removal_ends_tb: test %s finished at %0.0f ns with %0d errors", test_name, $realtime, errors);
+      if (errors == 0) $display("BENCH PASS");
+      else $display("BENCH FAIL");
+      $finish;
+    endtask
+
+  endclass
+
+endpackage
+
+module acq_removal_ends_tb;
+
+  import acq_removal_ends_pkg::*;
+
+  acq_tb_if port ();
+
+  acq dut (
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
+  // Clocks with unrelated phases, each edge placed from time zero so that the bench can tell
+  // where the edges fall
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
+    AcqRemovalEndsBench bench;
+    bench = new(port);
+    bench.run();
+  end
+
+endmodule

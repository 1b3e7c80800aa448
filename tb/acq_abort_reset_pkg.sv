// Bench run of an ABORT swept across a ring reset, on the bench class of acq_tb_pkg
`timescale 1ns/1ps

package acq_abort_reset_pkg;

  import acq_tb_pkg::*;

  class AcqAbortResetBench extends AcqBench;

    // Step outcomes
    localparam int STEP_ENDED = 0;
    localparam int STEP_RAN = 1;
    localparam int STEP_ABORTED = 2;

    // Sweep of the ABORT's S0, in ring edges after the edge before the ring reset is asserted:
    // every cycle in which the frame or its handshake meets the reset or its release, and every
    // third cycle while the whole frame falls inside the reset
    int first_offset = -13;
    int last_offset = 22;
    int inside_first = 1;
    int inside_last = 12;

    // Extra steps that move the reset in fractions of a ring cycle across the edge at which the
    // node raises the request, where the core may take the request or lose it
    real request_phases [5] = '{0.05, 0.15, 0.25, 0.35, 0.45};

    // A step that ends with no report leaves the check of that to the next step, which loads the
    // configuration and the code in the meantime
    longint quiet_block = 0;
    string quiet_what = "";

    function new(virtual acq_tb_if port);
      super.new(port);
      test_name = "abort_reset";
    endfunction

    function automatic string step_letter(input int outcome);
      if (outcome == STEP_ENDED) return "E";
      if (outcome == STEP_RAN) return "R";
      return "A";
    endfunction

    // No report from the search of the last step, up to the time by which it would have finished
    // one had it run on
    task automatic check_quiet();
      real last_edge;
      if (quiet_what == "") return;
      wait_block_end(quiet_block + case_search_blocks - 1, last_edge);
      wait_until(last_edge + (1398 + 4 * REPORT_WORDS) * clk_period + 20.0 * ring_period);
      expect_no_packet(quiet_what);
      quiet_what = "";
    endtask

    // One step: a search, then an ABORT whose S0 is taken s0_edge ring edges after a base edge,
    // and a ring reset of the minimum length asserted reset_cycles ring cycles after that edge
    task automatic abort_step(input int s0_edge, input real reset_cycles, output int outcome);
      longint first_block;
      real base_edge;
      real reset_start;
      real reset_end;
      real s0_time;
      real offset;
      int tag;
      bit sent_after;
      string what;
      string answer_text;
      string ending;
      logic [15:0] status;
      ring_answer_t answer;

      offset = s0_edge - reset_cycles;
      what = $sformatf("ABORT %0.2f ring cycles from the ring reset", offset);
      configure(ANSWER_SENT, what);
      load_code(what);
      check_quiet();
      start_search(first_block, what);
      wait_command_spacing(48);

      @(posedge port.ring_clk);
      base_edge = $realtime;
      s0_time = base_edge + s0_edge * ring_period;
      reset_start = clear_of_edges(base_edge + reset_cycles * ring_period);
      reset_end = clear_of_edges(reset_start + RESET_NS);
      fork
        begin
          repeat (s0_edge - 1) @(posedge port.ring_clk);
          ring_push_frame(NODE_ADDRESS, 1'b1, REG_CONTROL, 16'h0002, tag);
          ring_wait_answer(tag, answer);
        end
        reset_pulse_at(reset_start, 1'b0, 1'b0, 1'b1, RESET_NS);
      join

      // No answer only while the frame meets the reset or the two edges after it, refused only
      // while CORE_RESET is up after the reset, and never busy
      sent_after = answer.complete && answer.answer === ANSWER_SENT && s0_time > reset_end;
      if (!answer.complete) begin
        answer_text = "no answer";
        if (s0_time < reset_start - 8.0 * ring_period || s0_time > reset_end + 3.0 * ring_period)
          fail($sformatf("%s: no answer, although the frame missed the reset", what));
      end else if (answer.answer === ANSWER_REFUSED) begin
        answer_text = "refused";
        if (s0_time < reset_end) fail($sformatf("%s: refused before the ring reset ended", what));
      end else if (answer.answer === ANSWER_SENT) begin
        answer_text = "sent";
      end else begin
        answer_text = $sformatf("answered %03b", answer.answer);
        fail($sformatf("%s: answered %03b", what, answer.answer));
      end

      wait_core_reset_status_clear(what);
      if (sent_after) begin
        // sent after the reset, so an ordinary ABORT
        outcome = STEP_ABORTED;
        wait_inactive(what);
        check_results(0, OUTCOME_ABORTED, what);
        quiet_block = first_block;
        quiet_what = what;
      end else begin
        // caught by the reset: the search has ended with OUTCOME NONE, or it runs on
        read_status(status);
        if (status[STATUS_ACTIVE]) begin
          outcome = STEP_RAN;
          finish_search(first_block, what);
        end else begin
          outcome = STEP_ENDED;
          check_results(0, OUTCOME_NONE, what);
          quiet_block = first_block;
          quiet_what = what;
        end
      end

      // An ABORT sent at least 12 ring cycles before the reset has crossed and come back, so it
      // has ended the search. A refused one changes nothing.
      if (offset <= -12.0 && outcome != STEP_ENDED)
        fail($sformatf("%s: the ABORT had crossed before the reset, but the search ran on", what));
      if (answer.complete && answer.answer === ANSWER_REFUSED && outcome != STEP_RAN)
        fail($sformatf("%s: a refused ABORT ended the search", what));

      if (outcome == STEP_ENDED) ending = "ended, OUTCOME NONE, no report";
      else if (outcome == STEP_RAN) ending = "ran on, report and results match the model";
      else ending = "ABORTED, no report";
      note($sformatf("step %0.2f: %s, %s", offset, answer_text, ending));
    endtask

    task automatic test_abort_reset();
      string text;
      string pattern;
      int outcome;
      int counts [3];

      if ($value$plusargs("abort_first=%s", text)) first_offset = text.atoi();
      if ($value$plusargs("abort_last=%s", text)) last_offset = text.atoi();

      load_case("ties");
      check_id();
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();

      // the reset half a ring cycle after the edge of offset 0
      counts = '{0, 0, 0};
      pattern = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        if (offset > inside_first && offset <= inside_last && (offset - inside_first) % 3 != 0) continue;
        abort_step(30 + offset, 30.5, outcome);
        counts[outcome]++;
        pattern = {pattern, step_letter(outcome)};
      end
      note($sformatf("ABORT sweep from %0.1f to %0.1f ring cycles: %s", first_offset - 0.5, last_offset - 0.5,
                     pattern));

      // the node raises the request at the edge five cycles after S0
      pattern = "";
      foreach (request_phases[i]) begin
        abort_step(25, 30.0 + request_phases[i], outcome);
        counts[outcome]++;
        pattern = {pattern, step_letter(outcome)};
      end
      note($sformatf("ABORT sweep across the request edge: %s", pattern));

      note($sformatf("ABORT sweep: %0d ended with OUTCOME NONE, %0d ran on and reported, %0d aborted after the reset",
                     counts[STEP_ENDED], counts[STEP_RAN], counts[STEP_ABORTED]));
      if (counts[STEP_ENDED] == 0 || counts[STEP_RAN] == 0 || counts[STEP_ABORTED] == 0)
        fail("ABORT sweep did not cross the ring reset");

      // the search still runs after the sweep
      configure(ANSWER_SENT, "after the ABORT sweep");
      load_code("after the ABORT sweep");
      check_quiet();
      search_and_check("after the ABORT sweep");
    endtask

    task automatic run();
      string text;
      if ($value$plusargs("test=%s", text)) test_name = text;
      if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
      watchdog_ns = 8.0e6;
      if ($value$plusargs("watchdog_us=%s", text)) watchdog_ns = 1000.0 * text.atoreal();
      if ($value$plusargs("cases=%s", text)) case_root = {text, "/"};
      $display("acq_abort_reset_tb: test %s, clk period %0.3f ns", test_name, clk_period);
      clear_history();
      fork
        watchdog();
        watch_core_reset();
        watch_ring_reset();
        watch_sample_reset();
        drive_samples();
        count_samples();
        drive_peak_link();
        take_peak_words();
        mark_ring_edge();
        drive_ring();
      join_none

      power_on();
      if (test_name == "abort_reset") test_abort_reset();
      else fail({"unknown test ", test_name});
      wait_ring_cycles(4);
      expect_no_packet("end of test");
      if (packet_index != 0) fail("a report is unfinished at the end of the test");
      $display("acq_abort_reset_tb: test %s finished at %0.0f ns with %0d errors", test_name, $realtime, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage

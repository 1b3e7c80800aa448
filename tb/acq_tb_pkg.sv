// Bench of acq: ring driver, sample stream, peak link monitor and the runs
`timescale 1ns/1ps

package acq_tb_pkg;

  // Register map and field values
  localparam logic [7:0] NODE_ADDRESS = 8'h51;
  localparam logic [7:0] OTHER_ADDRESS = 8'h52;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MODE = 7'h03;
  localparam logic [6:0] REG_COH_M1 = 7'h04;
  localparam logic [6:0] REG_NC_M1 = 7'h05;
  localparam logic [6:0] REG_CODE_ADDR = 7'h08;
  localparam logic [6:0] REG_CODE_DATA = 7'h09;
  localparam logic [6:0] REG_CODE_WORDS = 7'h0A;
  localparam logic [6:0] REG_LANE = 7'h10;
  localparam logic [6:0] REG_RESULTS = 7'h40;
  localparam int RESULT_REGISTERS = 31;

  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_SMP_RESET = 3;
  localparam int STATUS_CMD_DROPPED = 4;
  localparam int STATUS_CODE_DROPPED = 5;

  // Answers in S4: {BUSY, REFUSED, SERVED}
  localparam logic [2:0] ANSWER_SENT = 3'b001;
  localparam logic [2:0] ANSWER_REFUSED = 3'b011;
  localparam logic [2:0] ANSWER_BUSY = 3'b101;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_ABORTED = 2;
  localparam int OUTCOME_OVERRUN = 3;
  localparam int OUTCOME_SMP_RESET = 4;
  localparam int OUTCOME_TORN = 5;
  localparam int OUTCOME_CORE_RESET = 6;

  localparam int BLOCK = 44;
  localparam int REPORT_WORDS = 20;
  localparam int MAX_LANES = 12;
  localparam int MAX_CASE_BLOCKS = 64;
  localparam real RESET_NS = 500.0;

  class AcqBench;

    virtual acq_tb_if port;

    // Run control
    string test_name = "workload";
    int errors = 0;
    int lanes = 0;
    real watchdog_ns = 2000000.0;

    task automatic fail(input string message);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (errors >= 12) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    task automatic note(input string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endtask

    // Clock grids, as the top module draws them
    real clk_period;
    real smp_period;
    real ring_period;
    real clk_offset;
    real smp_offset;
    real ring_offset;

    task automatic watchdog();
      #(watchdog_ns);
      $display("ERROR: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
      $display("BENCH FAIL");
      $finish;
    endtask

    // Distance of a time from the nearest rising edge of a clock grid
    function automatic real edge_distance(input real t, input real offset, input real period);
      real phase;
      phase = t - offset;
      phase = phase - period * $floor(phase / period);
      return (phase < period - phase) ? phase : period - phase;
    endfunction

    // Moves a reset edge off every rising clock edge, so that no edge races it
    function automatic real clear_of_edges(input real t);
      real moved;
      moved = t;
      for (int attempt = 0; attempt < 20; attempt++) begin
        if (edge_distance(moved, clk_offset, clk_period) > 0.3 &&
            edge_distance(moved, smp_offset, smp_period) > 0.3 &&
            edge_distance(moved, ring_offset, ring_period) > 0.3)
          return moved;
        moved = moved + 0.4;
      end
      return moved;
    endfunction

    task automatic wait_until(input real t);
      if (t > $realtime) #(t - $realtime);
    endtask

    // Cycle counters
    longint core_cycle = 0;
    longint ring_negedges = 0;
    int ring_edges = 0;
    int ring_dead_edges = 2;
    int smp_edges = 0;
    real core_reset_fall = 0.0;
    real ring_reset_fall = 0.0;
    bit core_reset_event = 1'b0;

    task automatic watch_ring_reset();
      forever begin
        @(negedge port.ring_rst_n);
        ring_edges = 0;
        ring_reset_fall = $realtime;
      end
    endtask

    // ---------------------------------------------------------------------------
    // Case files

    string case_name = "";
    string case_root = "tests/cases/";
    logic [31:0] case_params [0:15];
    logic [31:0] case_lane_words [0:2*MAX_LANES-1];
    logic [15:0] case_code [0:255];
    logic [7:0] case_samples [0:BLOCK*MAX_CASE_BLOCKS-1];
    logic [31:0] case_report [0:REPORT_WORDS-1];
    logic [15:0] case_ring [0:RESULT_REGISTERS-1];
    int case_mode = 0;
    int case_coh_m1 = 0;
    int case_nc_m1 = 0;
    int case_code_words = 0;
    int case_first = 0;
    int case_blocks = 0;
    int case_lanes = 0;
    int case_outcome = 0;
    int case_sat = 0;
    int case_spacing = 4;
    int case_period = 0;
    int case_search_blocks = 1;

    task automatic load_case(input string name);
      int errors_before;
      errors_before = errors;
      case_name = name;
      foreach (case_params[i]) case_params[i] = 32'hFFFF_FFFF;
      foreach (case_lane_words[i]) case_lane_words[i] = 32'h0;
      foreach (case_code[i]) case_code[i] = 16'h0;
      foreach (case_samples[i]) case_samples[i] = 8'h0;
      foreach (case_report[i]) case_report[i] = 32'hFFFF_FFFF;
      foreach (case_ring[i]) case_ring[i] = 16'hFFFF;
      read_case(name, "params.hex", 16);
      foreach (case_params[i]) if (i < hex_words.size()) case_params[i] = hex_words[i];
      if (errors > errors_before) begin
        $display("BENCH FAIL");
        $finish;
      end
      read_case(name, "lanes.hex", 2 * case_params[6]);
      foreach (case_lane_words[i]) if (i < hex_words.size()) case_lane_words[i] = hex_words[i];
      read_case(name, "code.hex", 256);
      foreach (case_code[i]) if (i < hex_words.size()) case_code[i] = hex_words[i];
      read_case(name, "samples.hex", BLOCK * case_params[5]);
      foreach (case_samples[i]) if (i < hex_words.size()) case_samples[i] = hex_words[i];
      read_case(name, "report.hex", REPORT_WORDS);
      foreach (case_report[i]) if (i < hex_words.size()) case_report[i] = hex_words[i];
      read_case(name, "ring.hex", RESULT_REGISTERS);
      foreach (case_ring[i]) if (i < hex_words.size()) case_ring[i] = hex_words[i];
      case_mode = case_params[0];
      case_coh_m1 = case_params[1];
      case_nc_m1 = case_params[2];
      case_code_words = case_params[3];
      case_first = case_params[4];
      case_blocks = case_params[5];
      case_lanes = case_params[6];
      case_outcome = case_params[8];
      case_sat = case_params[9];
      case_spacing = case_params[10];
      case_period = case_params[11];
      case_search_blocks = (case_coh_m1 + 1) * (case_nc_m1 + 1);
      if (case_params[7] != REPORT_WORDS || case_lanes < 6 || case_lanes > MAX_LANES ||
          case_blocks < case_first + 1 || case_blocks > MAX_CASE_BLOCKS || case_mode > 3 ||
          case_coh_m1 > 255 || case_nc_m1 > 255 || case_spacing < 1 || case_spacing > 64 ||
          case_period < 0 || case_period > case_search_blocks ||
          !(case_code_words inside {64, 128, 256}))
        fail($sformatf("case %s: unreadable parameters", name));
      if (case_outcome == OUTCOME_DONE && (case_report[0][31] !== 1'b1 || case_report[0][30] != case_sat[0]))
        fail($sformatf("case %s: report header unreadable", name));
      if (case_ring[0] === 16'hFFFF)
        fail($sformatf("case %s: ring results unreadable", name));
      if (case_outcome == OUTCOME_DONE &&
          case_first + (case_period != 0 ? case_period : case_search_blocks) > case_blocks)
        fail($sformatf("case %s: samples.hex holds too few blocks", name));
      if (errors > errors_before) begin
        $display("BENCH FAIL");
        $finish;
      end
      note($sformatf("case %s: MODE %0d, COH_M1 %0d, NC_M1 %0d, F %0d, %0d blocks, LANES %0d, OUTCOME %0d",
                     name, case_mode, case_coh_m1, case_nc_m1, case_first, case_search_blocks,
                     case_lanes, case_outcome));
    endtask

    // Hex case files, one value a line, with // comment lines
    logic [31:0] hex_words [$];

    // Case file with the number of values it must hold
    task automatic read_case(input string name, input string file, input int count);
      read_hex({case_root, name, "/", file});
      if (hex_words.size() != count)
        fail($sformatf("case %s: %s holds %0d values, expected %0d", name, file, hex_words.size(), count));
    endtask

    task automatic read_hex(input string path);
      int handle;
      int count;
      string line;
      logic [31:0] value;
      hex_words.delete();
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail({"cannot read ", path});
        return;
      end
      while (!$feof(handle)) begin
        count = $fgets(line, handle);
        if (count > 0 && line.len() >= 2 && line.substr(0, 1) != "//") begin
          count = $sscanf(line, "%h", value);
          if (count == 1) hex_words.push_back(value);
        end
      end
      $fclose(handle);
    endtask

    function automatic logic [31:0] expected_word(input int index, input longint first);
      if (index == 1) return {8'h00, first[23:0]};
      return case_report[index];
    endfunction

    function automatic logic [15:0] expected_register(input int index, input longint first, input int outcome);
      if (outcome != OUTCOME_DONE) return (index == 0) ? 16'(outcome) : 16'h0000;
      if (index == 1) return {8'h00, first[23:16]};
      if (index == 2) return first[15:0];
      return case_ring[index];
    endfunction

    // ---------------------------------------------------------------------------
    // Sample stream
    //
    // Stream block b plays case block F + (b - base) mod N from block base on,
    // and the case's own blocks (or noise past them) before it. A search that
    // starts in a block b >= base with (b - base) mod N = 0 therefore sees the
    // case's search blocks, and only its first block number differs. A case
    // with a period P holds only P blocks after F, which repeat through the
    // search.

    bit smp_on = 1'b0;
    int smp_spacing = 4;
    int smp_phase = 0;
    bit smp_junk_after_reset = 1'b0;
    bit smp_real = 1'b0;
    longint smp_base = 0;
    longint smp_taken = 0;
    longint block_end_cycle [longint];
    real block_end_time [longint];
    event block_completed;

    function automatic logic [7:0] junk_byte(input longint index);
      logic [63:0] x;
      x = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      x = x ^ (x >> 29);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 32);
      return x[7:0];
    endfunction

    function automatic logic [7:0] stream_sample(input longint index);
      longint block_number;
      longint case_block;
      int offset;
      block_number = index / BLOCK;
      offset = int'(index % BLOCK);
      if (block_number >= smp_base) begin
        case_block = (block_number - smp_base) % case_search_blocks;
        if (case_period != 0) case_block = case_block % case_period;
        case_block = case_first + case_block;
      end else if (block_number < case_blocks)
        case_block = block_number;
      else
        return junk_byte(index);
      return case_samples[case_block * BLOCK + offset];
    endfunction

    task automatic drive_samples();
      logic [7:0] value;
      forever begin
        @(negedge port.smp_clk);
        if (!port.smp_rst_n) begin
          port.smp_valid = 1'b0;
          smp_real = 1'b0;
          smp_phase = 0;
        end else if (smp_edges < 2) begin
          // the first two edges after the reset take nothing
          smp_real = 1'b0;
          port.smp_valid = smp_junk_after_reset;
          value = junk_byte(longint'(smp_edges) + 77);
          {port.smp_i, port.smp_q} = value;
        end else if (smp_on && smp_phase == 0) begin
          smp_real = 1'b1;
          port.smp_valid = 1'b1;
          value = stream_sample(smp_taken);
          {port.smp_i, port.smp_q} = value;
        end else begin
          smp_real = 1'b0;
          port.smp_valid = 1'b0;
        end
        if (port.smp_rst_n && smp_edges >= 2 && smp_on) smp_phase = (smp_phase + 1) % smp_spacing;
      end
    endtask

    task automatic count_samples();
      bit live;
      forever begin
        @(posedge port.smp_clk);
        live = port.smp_rst_n && smp_edges >= 2;
        if (port.smp_rst_n && smp_edges < 1000) smp_edges++;
        if (live && port.smp_valid && smp_real) begin
          smp_taken++;
          if (smp_taken % BLOCK == 0) begin
            block_end_cycle[smp_taken / BLOCK - 1] = core_cycle;
            block_end_time[smp_taken / BLOCK - 1] = $realtime;
            -> block_completed;
          end
        end
      end
    endtask

    task automatic watch_sample_reset();
      forever begin
        @(negedge port.smp_rst_n);
        smp_edges = 0;
        smp_taken = 0;
        block_end_cycle.delete();
        block_end_time.delete();
      end
    endtask

    task automatic wait_samples(input longint count);
      while (smp_taken < count) @(posedge port.smp_clk);
    endtask

    // Returns at the very edge that takes the last sample of the block
    task automatic wait_block_end(input longint block_number, output real edge_time);
      while (smp_taken < (block_number + 1) * BLOCK) @(block_completed);
      edge_time = block_end_time[block_number];
    endtask

    // ---------------------------------------------------------------------------
    // Peak link monitor
    //
    // pk_ready is driven at the falling edge of clk, and a word that will
    // transfer at the next rising edge is taken there unless a core reset
    // comes first.

    typedef struct packed {
      logic [REPORT_WORDS-1:0][31:0] words;
      longint header_cycle;
    } packet_t;

    packet_t packet_queue [$];
    longint packet_latency = 0;
    logic [REPORT_WORDS-1:0][31:0] packet_words = '0;
    int packet_index = 0;
    longint packet_header_cycle = 0;
    int packets_cut = 0;
    bit pk_hold = 1'b0;
    int pk_hold_after = -1;
    bit pk_pending = 1'b0;
    logic [31:0] pk_pending_data = 32'h0;
    bit pk_previous_valid = 1'b0;
    bit pk_previous_ready = 1'b0;
    logic [31:0] pk_previous_data = 32'h0;
    bit pk_seen_waiting = 1'b0;

    task automatic drive_peak_link();
      bit reset_between;
      forever begin
        @(negedge port.clk);
        reset_between = core_reset_event;
        core_reset_event = 1'b0;

        if (port.armed) begin
          if (!port.rst_n) begin
            if ($realtime - core_reset_fall > 0.05 && port.pk_valid !== 1'b0)
              fail("pk_valid is not low while the core is in reset");
          end else begin
            if (port.pk_valid !== 1'b0 && port.pk_valid !== 1'b1) fail("pk_valid is unknown");
            if (!reset_between) begin
              if (pk_previous_valid && !pk_previous_ready) begin
                if (port.pk_valid !== 1'b1) fail("pk_valid fell before its word transferred");
                else if (port.pk_data !== pk_previous_data)
                  fail($sformatf("pk_data changed from %08h to %08h before it transferred",
                                 pk_previous_data, port.pk_data));
              end
              if (packet_index > 0 && port.pk_valid !== 1'b1)
                fail($sformatf("gap in the report after word %0d", packet_index - 1));
            end
          end
        end

        if (port.pk_valid === 1'b1 && !port.pk_ready) pk_seen_waiting = 1'b1;
        port.pk_ready = !pk_hold;
        pk_pending = port.armed && port.rst_n && (port.pk_valid === 1'b1) && port.pk_ready;
        pk_pending_data = port.pk_data;
        pk_previous_valid = port.armed && port.rst_n && (port.pk_valid === 1'b1);
        pk_previous_ready = port.pk_ready;
        pk_previous_data = port.pk_data;
      end
    endtask

    task automatic take_word(input logic [31:0] word);
      if (^word === 1'bx) fail($sformatf("pk_data is unknown when word %0d transfers", packet_index));
      if (word[31]) begin
        if (packet_index != 0) fail($sformatf("bit 31 set in word %0d of a report", packet_index));
        packet_index = 0;
        packet_header_cycle = core_cycle;
      end else if (packet_index == 0) begin
        fail($sformatf("report word %08h without a header", word));
        return;
      end
      packet_words[packet_index] = word;
      packet_index++;
      if (pk_hold_after >= 0 && packet_index == pk_hold_after + 1) begin
        pk_hold = 1'b1;
        pk_hold_after = -1;
      end
      if (packet_index == REPORT_WORDS) begin
        packet_t packet;
        packet.words = packet_words;
        packet.header_cycle = packet_header_cycle;
        packet_queue.push_back(packet);
        packet_index = 0;
      end
    endtask

    task automatic take_peak_words();
      forever begin
        @(posedge port.clk);
        core_cycle++;
        if (pk_pending && port.rst_n) take_word(pk_pending_data);
        pk_pending = 1'b0;
      end
    endtask

    task automatic watch_core_reset();
      forever begin
        @(negedge port.rst_n);
        core_reset_fall = $realtime;
        core_reset_event = 1'b1;
        if (packet_index != 0) begin
          packets_cut++;
          note($sformatf("core reset cuts a report after %0d words", packet_index));
        end
        packet_index = 0;
        pk_pending = 1'b0;
      end
    endtask

    task automatic wait_packet(input real timeout_ns, output packet_t packet, output bit got);
      real deadline;
      deadline = $realtime + timeout_ns;
      got = 1'b0;
      while (packet_queue.size() == 0 && $realtime < deadline) @(posedge port.ring_clk);
      if (packet_queue.size() != 0) begin
        packet = packet_queue.pop_front();
        got = 1'b1;
      end
    endtask

    task automatic expect_no_packet(input string where);
      if (packet_queue.size() != 0) begin
        fail($sformatf("%s: unexpected report (first block %0d)", where,
                       packet_queue[0].words[1][23:0]));
        packet_queue.delete();
      end
    endtask

    task automatic compare_packet(input packet_t packet, input longint first, input string where);
      int bad;
      bad = 0;
      for (int i = 0; i < REPORT_WORDS; i++) begin
        if (packet.words[i] !== expected_word(i, first)) begin
          bad++;
          if (bad <= 6)
            $display("  report word %0d: got %08h, expected %08h", i, packet.words[i], expected_word(i, first));
        end
      end
      if (bad != 0) fail($sformatf("%s: %0d report words differ from case %s", where, bad, case_name));
    endtask

    // ---------------------------------------------------------------------------
    // Ring driver and checker
    //
    // The bench stands for the rest of the ring: it sends on ring_in and reads
    // ring_out, where every symbol must return exactly two cycles later. A
    // model of the node's frame parser follows the symbols that the node takes,
    // and the answers of frames sent with a tag are collected by tag.

    typedef struct {
      bit complete;
      logic [2:0] answer;
      logic [15:0] data;
    } ring_answer_t;

    logic [8:0] transmit_symbols [$];
    int transmit_tags [$];
    int transmit_positions [$];
    bit transmit_commands [$];
    logic [8:0] ring_idle = 9'h000;

    logic [8:0] history_symbol [0:7];
    int history_tag [0:7];
    int history_position [0:7];
    bit history_taken [0:7];

    ring_answer_t ring_answers [int];
    longint tag_s3_samples [int];
    int next_tag = 1;
    longint last_command_negedge = -1000;
    bit last_command_start = 1'b0;

    bit parser_in_frame = 1'b0;
    int parser_position = 0;
    logic [7:0] parser_address = 8'h00;
    bit parser_write = 1'b0;
    logic [6:0] parser_register = 7'h00;
    logic [15:0] parser_write_data = 16'h0;
    logic [15:0] parser_read_data = 16'h0;
    int parser_tag = -1;

    task automatic clear_history();
      for (int i = 0; i < 8; i++) begin
        history_symbol[i] = 9'h000;
        history_tag[i] = -1;
        history_position[i] = -1;
        history_taken[i] = 1'b0;
      end
    endtask

    function automatic bit is_command(input bit write, input logic [6:0] address, input logic [15:0] data);
      return write && (address == REG_CODE_DATA || (address == REG_CONTROL && data[1:0] != 2'b00));
    endfunction

    task automatic mark_ring_edge();
      int slot;
      forever begin
        @(posedge port.ring_clk);
        slot = int'(ring_negedges % 8);
        history_taken[slot] = port.ring_rst_n && ring_edges >= ring_dead_edges;
        if (history_tag[slot] >= 0 && history_position[slot] == 3) begin
          tag_s3_samples[history_tag[slot]] = smp_taken;
        end
        if (port.ring_rst_n && ring_edges < 1000) ring_edges++;
      end
    endtask

    task automatic drive_ring();
      int slot;
      logic [8:0] returned;
      logic [8:0] symbol;
      bit taken;
      bit exact;
      int tag;
      int position;
      ring_answer_t answer;
      forever begin
        @(negedge port.ring_clk);

        ring_negedges++;
        returned = port.ring_out;

        // check the symbol taken two edges ago
        if (ring_negedges >= 3) begin
          slot = int'((ring_negedges - 2) % 8);
          symbol = history_symbol[slot];
          taken = history_taken[slot];
          tag = history_tag[slot];
          position = history_position[slot];
          exact = 1'b1;
          answer.complete = 1'b0;
          answer.answer = 3'b000;
          answer.data = 16'h0000;

          if (!port.ring_rst_n || !taken) begin
            parser_in_frame = 1'b0;
            if (port.armed && (port.ring_rst_n || $realtime - ring_reset_fall > 0.05) && returned !== 9'h000)
              fail($sformatf("ring_out is %03h while the ring domain is in reset or leaving it", returned));
          end else begin
            if (symbol[8]) begin
              parser_in_frame = 1'b1;
              parser_position = 0;
              parser_address = symbol[7:0];
              parser_tag = tag;
            end else if (parser_in_frame) begin
              parser_position++;
            end

            if (parser_in_frame && parser_address == NODE_ADDRESS) begin
              case (parser_position)
                1: begin
                  parser_write = symbol[7];
                  parser_register = symbol[6:0];
                end
                2: begin
                  parser_write_data[15:8] = symbol[7:0];
                  if (!parser_write) begin
                    exact = 1'b0;
                    if (returned[8] !== 1'b0) fail("bit 8 set in a returned S2");
                    parser_read_data[15:8] = returned[7:0];
                  end
                end
                3: begin
                  parser_write_data[7:0] = symbol[7:0];
                  if (!parser_write) begin
                    exact = 1'b0;
                    if (returned[8] !== 1'b0) fail("bit 8 set in a returned S3");
                    parser_read_data[7:0] = returned[7:0];
                  end
                end
                4: begin
                  exact = 1'b0;
                  if (returned[8] !== 1'b0 || returned[7:3] !== 5'b00000)
                    fail($sformatf("returned S4 is %03h, not {0, 5'b0, BUSY, REFUSED, SERVED}", returned));
                  if (returned[0] !== 1'b1)
                    fail($sformatf("frame to register %02h not served", parser_register));
                  if (!parser_write && returned[2:1] !== 2'b00)
                    fail($sformatf("read of register %02h answered busy or refused", parser_register));
                  if (returned[2:1] === 2'b11)
                    fail($sformatf("write of register %02h answered both busy and refused", parser_register));
                  if (!is_command(parser_write, parser_register, parser_write_data) && returned[2] !== 1'b0)
                    fail($sformatf("write of register %02h answered busy", parser_register));
                  if (^returned === 1'bx) fail("returned S4 is unknown");
                  if (tag >= 0 && parser_tag == tag) begin
                    answer.complete = 1'b1;
                    answer.answer = returned[2:0];
                    answer.data = parser_write ? parser_write_data : parser_read_data;
                  end
                  parser_in_frame = 1'b0;
                end
                default: ;
              endcase
            end else if (parser_in_frame && parser_position == 4) begin
              parser_in_frame = 1'b0;
              if (tag >= 0 && parser_tag == tag) begin
                answer.complete = 1'b1;
                answer.answer = returned[2:0];
              end
            end

            if (exact && port.armed && returned !== symbol)
              fail($sformatf("ring_out returned %03h for %03h sent two cycles earlier", returned, symbol));
          end

          if (tag >= 0 && position == 4) ring_answers[tag] = answer;
        end

        // drive the symbol for the next rising edge
        slot = int'(ring_negedges % 8);
        if (transmit_symbols.size() != 0) begin
          port.ring_in = transmit_symbols.pop_front();
          history_tag[slot] = transmit_tags.pop_front();
          history_position[slot] = transmit_positions.pop_front();
          if (transmit_commands.pop_front() && history_position[slot] == 0) begin
            last_command_negedge = ring_negedges;
          end
        end else begin
          port.ring_in = ring_idle;
          history_tag[slot] = -1;
          history_position[slot] = -1;
        end
        history_symbol[slot] = port.ring_in;
        history_taken[slot] = 1'b0;
      end
    endtask

    task automatic ring_push_symbol(input logic [8:0] symbol);
      transmit_symbols.push_back(symbol);
      transmit_tags.push_back(-1);
      transmit_positions.push_back(-1);
      transmit_commands.push_back(1'b0);
    endtask

    task automatic ring_push_frame(input logic [7:0] node, input bit write, input logic [6:0] address,
                                   input logic [15:0] data, output int tag);
      logic [8:0] symbols [5];
      bit command;
      tag = next_tag++;
      command = (node == NODE_ADDRESS) && is_command(write, address, data);
      if (command) last_command_start = (address == REG_CONTROL && data[1:0] == 2'b01);
      symbols[0] = {1'b1, node};
      symbols[1] = {1'b0, write, address};
      symbols[2] = {1'b0, write ? data[15:8] : 8'h00};
      symbols[3] = {1'b0, write ? data[7:0] : 8'h00};
      symbols[4] = 9'h000;
      for (int i = 0; i < 5; i++) begin
        transmit_symbols.push_back(symbols[i]);
        transmit_tags.push_back(tag);
        transmit_positions.push_back(i);
        transmit_commands.push_back(command);
      end
    endtask

    task automatic ring_wait_answer(input int tag, output ring_answer_t answer);
      while (!ring_answers.exists(tag)) @(posedge port.ring_clk);
      answer = ring_answers[tag];
      ring_answers.delete(tag);
    endtask

    // Core-bound commands keep the stated spacing unless a test asks otherwise
    task automatic wait_command_spacing(input int cycles);
      while (transmit_symbols.size() != 0) @(posedge port.ring_clk);
      while (ring_negedges + 1 < last_command_negedge + cycles) @(posedge port.ring_clk);
    endtask

    function automatic int command_spacing();
      return last_command_start ? 48 : 12;
    endfunction

    task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                               output ring_answer_t answer);
      int tag;
      if (is_command(write, address, data)) wait_command_spacing(command_spacing());
      ring_push_frame(NODE_ADDRESS, write, address, data, tag);
      ring_wait_answer(tag, answer);
    endtask

    task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
      ring_answer_t answer;
      ring_access(1'b0, address, 16'h0, answer);
      if (!answer.complete) fail($sformatf("read of register %02h got no answer", address));
      value = answer.data;
    endtask

    task automatic ring_write(input logic [6:0] address, input logic [15:0] data, output logic [2:0] result);
      ring_answer_t answer;
      ring_access(1'b1, address, data, answer);
      if (!answer.complete) fail($sformatf("write of register %02h got no answer", address));
      result = answer.answer;
    endtask

    task automatic write_expect(input logic [6:0] address, input logic [15:0] data,
                                input logic [2:0] expected, input string what);
      logic [2:0] result;
      ring_write(address, data, result);
      if (result !== expected)
        fail($sformatf("%s: write of %04h to register %02h answered %03b, expected %03b",
                       what, data, address, result, expected));
    endtask

    task automatic read_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
      logic [15:0] value;
      ring_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
    endtask

    task automatic read_status(output logic [15:0] status);
      ring_read(REG_STATUS, status);
    endtask

    task automatic wait_ring_cycles(input int cycles);
      repeat (cycles) @(posedge port.ring_clk);
    endtask

    task automatic wait_core_cycles(input int cycles);
      repeat (cycles) @(posedge port.clk);
    endtask

    // STATUS bit polled until it reads the value, with a bound on the reads
    task automatic wait_status_bit(input int bit_index, input bit value, input int reads, input string what);
      logic [15:0] status;
      for (int i = 0; i < reads; i++) begin
        read_status(status);
        if (status[bit_index] === value) return;
        wait_ring_cycles(3);
      end
      fail($sformatf("%s: STATUS bit %0d did not reach %0d (STATUS %04h)", what, bit_index, value, status));
    endtask

    task automatic wait_ring_live();
      while (!(port.ring_rst_n && ring_edges >= 3)) @(posedge port.ring_clk);
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    task automatic assert_resets(input bit core, input bit sample, input bit ring);
      if (core) port.rst_n = 1'b0;
      if (sample) port.smp_rst_n = 1'b0;
      if (ring) port.ring_rst_n = 1'b0;
    endtask

    task automatic release_resets(input bit core, input bit sample, input bit ring);
      if (core) port.rst_n = 1'b1;
      if (sample) port.smp_rst_n = 1'b1;
      if (ring) port.ring_rst_n = 1'b1;
    endtask

    // Resets asserted now, moved off any clock edge; returns the time
    task automatic enter_resets(input bit core, input bit sample, input bit ring, output real started);
      started = clear_of_edges($realtime + 0.5);
      wait_until(started);
      assert_resets(core, sample, ring);
    endtask

    // Reset pulse of the minimum length, starting at a given time
    task automatic reset_pulse_at(input real start, input bit core, input bit sample, input bit ring,
                                  input real length_ns);
      real begin_time;
      begin_time = clear_of_edges(start);
      wait_until(begin_time);
      assert_resets(core, sample, ring);
      wait_until(clear_of_edges(begin_time + length_ns));
      release_resets(core, sample, ring);
    endtask

    task automatic reset_pulse(input bit core, input bit sample, input bit ring);
      reset_pulse_at($realtime + 0.5, core, sample, ring, RESET_NS);
    endtask

    // Release just after a rising edge of the domain's clock, so that the
    // bench knows which edges are the first two after the reset
    task automatic release_after_edge(input bit core, input bit sample, input bit ring);
      if (core) @(posedge port.clk);
      if (sample) @(posedge port.smp_clk);
      if (ring) @(posedge port.ring_clk);
      wait_until(clear_of_edges($realtime + 1.0));
      if (sample) smp_phase = 0;
      release_resets(core, sample, ring);
    endtask

    task automatic release_sample_reset();
      release_after_edge(1'b0, 1'b1, 1'b0);
    endtask

    // Valid samples of noise at the first two edges after the release, which
    // the port must not take
    task automatic release_sample_reset_with_junk();
      smp_junk_after_reset = 1'b1;
      release_after_edge(1'b0, 1'b1, 1'b0);
      while (smp_edges < 2) @(posedge port.smp_clk);
      smp_junk_after_reset = 1'b0;
    endtask

    task automatic wait_core_reset_status_clear(input string what);
      wait_ring_live();
      wait_status_bit(STATUS_CORE_RESET, 1'b0, 20, what);
    endtask

    // Frame pushed at a rising edge with the queue empty; its S0 is taken at
    // the next rising edge, whose time is returned
    task automatic push_frame_now(input bit write, input logic [6:0] address, input logic [15:0] data,
                                  output int tag, output real s0_time);
      while (transmit_symbols.size() != 0) @(posedge port.ring_clk);
      @(posedge port.ring_clk);
      ring_push_frame(NODE_ADDRESS, write, address, data, tag);
      s0_time = $realtime + ring_period;
    endtask

    // Frame whose S0 is taken three ring edges from now, with a reset pulse
    // placed relative to that edge (before it too)
    task automatic frame_with_reset(input bit write, input logic [6:0] address, input logic [15:0] data,
                                    input real offset_ns, input bit core, input bit sample, input bit ring,
                                    input real length_ns, output int tag, output real s0_time);
      int pushed_tag;
      real s0;
      while (transmit_symbols.size() != 0) @(posedge port.ring_clk);
      @(posedge port.ring_clk);
      s0 = $realtime + 3.0 * ring_period;
      fork
        begin
          repeat (2) @(posedge port.ring_clk);
          ring_push_frame(NODE_ADDRESS, write, address, data, pushed_tag);
        end
        reset_pulse_at(s0 + offset_ns, core, sample, ring, length_ns);
      join
      tag = pushed_tag;
      s0_time = s0;
    endtask

    task automatic power_on();
      real started;
      #1;
      assert_resets(1'b1, 1'b1, 1'b1);
      started = $realtime;
      #0.5;
      port.armed = 1'b1;
      wait_until(started + RESET_NS);
      release_after_edge(1'b0, 1'b0, 1'b1);
      release_after_edge(1'b1, 1'b0, 1'b0);
      wait_ring_live();
      wait_core_reset_status_clear("power on");
    endtask

    // ---------------------------------------------------------------------------
    // Configuration and code

    task automatic check_id();
      logic [15:0] id;
      ring_read(REG_ID, id);
      if (id[15:8] !== 8'hAC) fail($sformatf("ID reads %04h", id));
      lanes = id[7:0];
      if (lanes != case_lanes)
        fail($sformatf("ID gives LANES %0d, case %s was made for %0d", lanes, case_name, case_lanes));
    endtask

    task automatic configure(input logic [2:0] expected, input string what);
      write_expect(REG_MODE, 16'(case_mode), expected, what);
      write_expect(REG_COH_M1, 16'(case_coh_m1), expected, what);
      write_expect(REG_NC_M1, 16'(case_nc_m1), expected, what);
      for (int lane = 0; lane < case_lanes; lane++) begin
        write_expect(REG_LANE + 7'(4 * lane), case_lane_words[2 * lane][31:16], expected, what);
        write_expect(REG_LANE + 7'(4 * lane + 1), case_lane_words[2 * lane][15:0], expected, what);
        write_expect(REG_LANE + 7'(4 * lane + 2), case_lane_words[2 * lane + 1][15:0], expected, what);
      end
    endtask

    // Code words at the stated spacing, which must never be answered busy
    task automatic load_code_words(input int first_word, input int count, input string what);
      logic [2:0] result;
      write_expect(REG_CODE_ADDR, 16'(first_word), ANSWER_SENT, what);
      for (int word = first_word; word < first_word + count; word++) begin
        ring_write(REG_CODE_DATA, case_code[word], result);
        if (result !== ANSWER_SENT)
          fail($sformatf("%s: code word %0d answered %03b at the stated spacing", what, word, result));
      end
    endtask

    task automatic load_code(input string what);
      load_code_words(0, case_code_words, what);
      wait_command_spacing(12);
      read_expect(REG_CODE_WORDS, 16'(case_code_words), what);
    endtask

    task automatic setup_case(input string name, input string what);
      load_case(name);
      check_id();
      configure(ANSWER_SENT, what);
      load_code(what);
    endtask

    // ---------------------------------------------------------------------------
    // Searches

    // First block at or after the current one, with room for START before its end
    function automatic longint next_search_block(input int latest_sample);
      longint block_number;
      block_number = smp_taken / BLOCK;
      if (smp_taken % BLOCK > latest_sample) block_number++;
      if (block_number < smp_base) block_number = smp_base;
      while ((block_number - smp_base) % case_search_blocks != 0) block_number++;
      return block_number;
    endfunction

    // START lands in the middle of a block whose data are the case's first
    // search block. It must come at least 2 us after the previous block and
    // 2 us before this one completes (8.2 samples each at the nominal rate).
    task automatic wait_start_slot(output longint block_number);
      wait_command_spacing(command_spacing());
      block_number = next_search_block(14);
      wait_samples(block_number * BLOCK + 16);
    endtask

    task automatic check_start_window(input int tag, input longint block_number);
      while (!tag_s3_samples.exists(tag)) @(posedge port.ring_clk);
      if (tag_s3_samples[tag] < block_number * BLOCK + 9 || tag_s3_samples[tag] > block_number * BLOCK + 34)
        fail($sformatf("bench: START landed at sample %0d of block %0d, outside the stated window",
                       tag_s3_samples[tag] - block_number * BLOCK, block_number));
    endtask

    task automatic push_start_mid_block(output longint block_number, output int tag);
      real s0_time;
      wait_start_slot(block_number);
      push_frame_now(1'b1, REG_CONTROL, 16'h0001, tag, s0_time);
      check_start_window(tag, block_number);
    endtask

    task automatic start_search(output longint block_number, input string what);
      int tag;
      logic [15:0] status;
      ring_answer_t answer;
      push_start_mid_block(block_number, tag);
      ring_wait_answer(tag, answer);
      if (!answer.complete || answer.answer !== ANSWER_SENT)
        fail($sformatf("%s: START answered %03b", what, answer.answer));
      read_status(status);
      if (!status[STATUS_ACTIVE]) fail($sformatf("%s: ACTIVE not set by START (STATUS %04h)", what, status));
    endtask

    task automatic check_results(input longint first, input int outcome, input string what);
      logic [15:0] value;
      logic [15:0] expected;
      int bad;
      bad = 0;
      for (int i = 0; i < RESULT_REGISTERS; i++) begin
        ring_read(REG_RESULTS + 7'(i), value);
        expected = expected_register(i, first, outcome);
        if (value !== expected) begin
          bad++;
          if (bad <= 6)
            $display("  register %02h: got %04h, expected %04h", REG_RESULTS + 7'(i), value, expected);
        end
      end
      if (bad != 0) fail($sformatf("%s: %0d result registers differ (case %s, outcome %0d)",
                                   what, bad, case_name, outcome));
    endtask

    task automatic wait_inactive(input string what);
      wait_status_bit(STATUS_ACTIVE, 1'b0, 40, what);
    endtask

    // Waits for the report of a search whose first block is first_block
    task automatic finish_search(input longint first_block, input string what);
      packet_t packet;
      bit got;
      wait_packet(1000.0 * ring_period + (case_search_blocks + 3) * BLOCK * 4 * smp_period, packet, got);
      if (!got) begin
        fail($sformatf("%s: no report", what));
        return;
      end
      compare_packet(packet, first_block, what);
      if (block_end_cycle.exists(first_block + case_search_blocks - 1))
        packet_latency = packet.header_cycle - block_end_cycle[first_block + case_search_blocks - 1];
      wait_inactive(what);
      check_results(first_block, OUTCOME_DONE, what);
      expect_no_packet(what);
    endtask

    task automatic search_and_check(input string what);
      longint first_block;
      start_search(first_block, what);
      finish_search(first_block, what);
    endtask

    // ---------------------------------------------------------------------------
    // workload: the stated throughput at the nominal clocks

    task automatic test_workload();
      longint first_block;
      longint last_block;
      longint latency;
      longint dropped;
      packet_t packet;
      bit got;

      setup_case("workload", "workload");
      pk_hold = 1'b0;
      smp_base = case_first;
      smp_spacing = 4;
      smp_on = 1'b1;
      release_sample_reset();

      start_search(first_block, "workload");
      $display("FIGURE search_start_ns %0.0f", $realtime);
      wait_packet(2.0e6, packet, got);
      if (!got) begin
        fail("workload: no report");
        return;
      end
      compare_packet(packet, first_block, "workload");

      last_block = longint'(packet.words[1][23:0]) + longint'(packet.words[0][16:0]) - 1;
      dropped = (last_block - first_block + 1) - longint'(packet.words[0][16:0]);
      if (!block_end_cycle.exists(last_block)) begin
        fail("workload: the report ends on a block that was not sent");
        latency = -1;
      end else begin
        latency = packet.header_cycle - block_end_cycle[last_block];
      end
      if (latency > 1398) fail($sformatf("report latency %0d core cycles exceeds 1,398", latency));
      if (dropped != 0) fail($sformatf("%0d blocks dropped during the workload search", dropped));
      $display("FIGURE blocks_dropped %0d", dropped);
      $display("FIGURE report_latency_cycles %0d", latency);

      wait_inactive("workload");
      $display("FIGURE search_end_ns %0.0f", $realtime);
      check_results(first_block, OUTCOME_DONE, "workload");
    endtask

    // ---------------------------------------------------------------------------
    // wrap: the code window crosses the end of each code (R2), and a window
    // fill crosses a word end while the next word is still on its way

    task automatic test_wrap();
      string names [4];
      string name;
      real started;
      names = '{"wrap_gps", "word_ends", "wrap_b1i", "wrap_e1"};
      foreach (names[code]) begin
        name = names[code];
        smp_on = 1'b0;
        enter_resets(1'b0, 1'b1, 1'b0, started);
        setup_case(name, name);
        if (case_code_words == 256) read_expect(REG_CODE_ADDR, 16'h0000, "CODE_ADDR after 256 words");
        smp_base = case_first;
        smp_spacing = case_spacing;
        smp_on = 1'b1;
        release_sample_reset();
        search_and_check(name);
      end
    endtask

    // ---------------------------------------------------------------------------
    // ring_reset: a ring reset in each core cycle of the configuration copy and
    // of a code write (R3)

    task automatic test_ring_reset();
      int step;
      bit coarse;
      bit aligned;
      packet_t packet;
      bit got;
      int order;
      int kind;
      int torn;
      int done;
      int none;
      int done_run;
      int limit;
      int caught;
      int caught_answered;
      int state;
      int after;
      bit dropped_before;
      string text;
      string what;
      logic [15:0] status;
      logic [15:0] result_status;
      longint block_number;
      int tag;
      real s0_time;
      ring_answer_t answer;

      load_case("tielanes");
      check_id();
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();

      // configuration copy: the outcomes must run none, torn, then ran, as the
      // reset moves later, and a search that runs must match the model. Until
      // the first outcome other than none the sweep moves four cycles at a
      // time, then steps back and goes on one cycle at a time. START waits
      // for a block of the case only once a search has run, and a step whose
      // search ran without it is repeated with it.
      limit = 80;
      if ($value$plusargs("copy_sweep=%s", text)) limit = text.atoi();
      order = 0;
      torn = 0;
      done = 0;
      none = 0;
      done_run = 0;
      step = 0;
      if ($value$plusargs("copy_first=%s", text)) step = text.atoi();
      coarse = 1'b1;
      aligned = 1'b0;
      while (step < limit && done_run < 2) begin
        what = $sformatf("copy sweep step %0d", step);
        configure(ANSWER_SENT, what);
        load_code(what);
        expect_no_packet(what);
        if (aligned) wait_start_slot(block_number);
        else wait_command_spacing(48);
        frame_with_reset(1'b1, REG_CONTROL, 16'h0001, 3.0 * ring_period + clk_period * (step + 0.3),
                         1'b0, 1'b0, 1'b1, RESET_NS, tag, s0_time);
        ring_wait_answer(tag, answer);
        if (answer.complete && answer.answer !== ANSWER_SENT)
          fail($sformatf("%s: START answered %03b", what, answer.answer));
        wait_ring_live();
        wait_status_bit(STATUS_ACTIVE, 1'b0, 200, what);
        ring_read(REG_RESULTS, result_status);
        read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after a ring reset");
        if (result_status[2:0] != OUTCOME_NONE && coarse) begin
          wait_packet(0.0, packet, got);
          coarse = 1'b0;
          step = (step >= 3) ? step - 3 : 0;
          continue;
        end
        if (result_status[2:0] == OUTCOME_DONE && !aligned) begin
          wait_packet(0.0, packet, got);
          if (!got) fail({what, ": OUTCOME DONE with no report"});
          aligned = 1'b1;
          continue;
        end
        if (result_status[2:0] == OUTCOME_DONE) begin
          kind = 2;
          done++;
          done_run++;
          check_start_window(tag, block_number);
          wait_packet(0.0, packet, got);
          if (!got) fail({what, ": OUTCOME DONE with no report"});
          else compare_packet(packet, block_number, what);
          check_results(block_number, OUTCOME_DONE, what);
        end else if (result_status[2:0] == OUTCOME_TORN) begin
          kind = 1;
          torn++;
          done_run = 0;
          if (torn == 1) check_results(0, OUTCOME_TORN, what);
        end else if (result_status[2:0] == OUTCOME_NONE) begin
          kind = 0;
          none++;
          done_run = 0;
        end else begin
          kind = order;
          fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
        end
        expect_no_packet(what);
        if (kind < order)
          fail($sformatf("%s: a later ring reset gave an earlier outcome (%0d after %0d)", what, kind, order));
        if (kind > order) order = kind;
        step = step + (coarse ? 4 : 1);
      end
      note($sformatf("copy sweep: %0d before the copy, %0d torn, %0d ran", none, torn, done));
      if (torn == 0 || done == 0) fail("copy sweep did not cover the configuration copy");
      expect_no_packet("copy sweep");

      // code write: no search starts, and a caught write is not written. Each
      // step is not taken (no answer, CODE_DROPPED clear), caught
      // (CODE_DROPPED) or done (answered, CODE_DROPPED clear), in that order
      // as the reset moves later. CODE_DROPPED is cleared before each step, so
      // that it marks the step's own write.
      limit = 40;
      if ($value$plusargs("code_sweep=%s", text)) limit = text.atoi();
      none = 0;
      caught = 0;
      caught_answered = 0;
      state = 0;
      after = 0;
      dropped_before = 1'b0;
      for (int step = 0; step < limit && after < 3; step++) begin
        what = $sformatf("code sweep step %0d", step);
        if (dropped_before) begin
          write_expect(REG_CODE_DATA, case_code[0], ANSWER_SENT, {what, ": code write after CODE_DROPPED"});
          wait_command_spacing(12);
          wait_status_bit(STATUS_CODE_DROPPED, 1'b0, 4, {what, ": CODE_DROPPED after the next code write"});
          read_expect(REG_CODE_WORDS, 16'h0001, {what, ": CODE_WORDS after one code write"});
        end
        wait_command_spacing(12);
        frame_with_reset(1'b1, REG_CODE_DATA, case_code[0], 3.0 * ring_period + clk_period * (step + 0.3),
                         1'b0, 1'b0, 1'b1, RESET_NS, tag, s0_time);
        ring_wait_answer(tag, answer);
        if (answer.complete && answer.answer !== ANSWER_SENT)
          fail($sformatf("%s: code write answered %03b", what, answer.answer));
        wait_ring_live();
        wait_ring_cycles(4);
        read_status(status);
        if (status[STATUS_ACTIVE] !== 1'b0)
          fail($sformatf("%s: ACTIVE after the ring reset, with no START written (STATUS %04h)", what, status));
        read_expect(REG_CODE_WORDS, 16'h0000, {what, ": CODE_WORDS after a ring reset"});
        read_expect(REG_CODE_ADDR, 16'h0000, {what, ": CODE_ADDR after a ring reset"});

        // read some 40 ring cycles after the reset, by when a search that the
        // write had started would have been torn and recorded
        wait_ring_cycles(20);
        read_expect(REG_RESULTS, 16'h0000, {what, ": RES_STATUS after a ring reset"});
        expect_no_packet(what);

        dropped_before = status[STATUS_CODE_DROPPED];
        if (status[STATUS_CODE_DROPPED]) begin
          caught++;
          if (state == 2) fail($sformatf("%s: CODE_DROPPED after an earlier reset found the write done", what));
          state = 1;
        end else if (answer.complete) begin
          state = 2;
        end else if (state != 0) begin
          fail($sformatf("%s: no answer and CODE_DROPPED clear, after an earlier reset found the write taken",
                         what));
        end else begin
          none++;
        end
        if (status[STATUS_CODE_DROPPED] && answer.complete) caught_answered++;
        if (state == 2) after++;
      end
      note($sformatf("code sweep: %0d not taken, %0d caught (%0d of them answered), then done",
                     none, caught, caught_answered));
      if (caught == 0) fail("no ring reset caught a code write");
      if (state != 2) fail("code sweep ended before a ring reset left the write done");

      // the search still runs after both sweeps
      configure(ANSWER_SENT, "after the ring reset sweeps");
      load_code("after the ring reset sweeps");
      search_and_check("after the ring reset sweeps");
    endtask

    // ---------------------------------------------------------------------------
    // code_busy: back-to-back code writes are answered busy and retried, and
    // the stated spacing is never answered busy (R4)

    task automatic test_code_busy();
      int tag;
      int sent;
      int busy;
      int frames;
      int known;
      int pending_tags [$];
      bit previous_sent;
      ring_answer_t answer;
      logic [15:0] value;
      packet_t packet;
      bit got;
      longint block_number;

      load_case("tielanes");
      check_id();
      configure(ANSWER_SENT, "code busy");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();

      // zero code at the stated spacing
      write_expect(REG_CODE_ADDR, 16'h0000, ANSWER_SENT, "code busy");
      for (int word = 0; word < case_code_words; word++) begin
        write_expect(REG_CODE_DATA, 16'h0000, ANSWER_SENT, "code word at the stated spacing");
      end
      wait_command_spacing(12);
      read_expect(REG_CODE_WORDS, 16'(case_code_words), "CODE_WORDS after the spaced load");

      // START at 12 cycles, ABORT at 48 cycles after it, neither busy
      write_expect(REG_CONTROL, 16'h0001, ANSWER_SENT, "START 12 cycles after a code write");
      write_expect(REG_CONTROL, 16'h0002, ANSWER_SENT, "ABORT 48 cycles after START");
      wait_inactive("ABORT");
      check_results(0, OUTCOME_ABORTED, "ABORT before the header");

      // the real code back to back, one frame every five cycles
      write_expect(REG_CODE_ADDR, 16'h0000, ANSWER_SENT, "code busy");
      wait_command_spacing(12);
      sent = 0;
      busy = 0;
      frames = 0;
      known = 0;
      previous_sent = 1'b0;
      while (known < case_code_words) begin
        // A frame carries the first word not known to be sent. When the frame
        // before it was sent, this one is answered busy and changes nothing.
        ring_push_frame(NODE_ADDRESS, 1'b1, REG_CODE_DATA, case_code[known], tag);
        pending_tags.push_back(tag);
        frames++;
        while (transmit_symbols.size() > 0) @(posedge port.ring_clk);
        if (pending_tags.size() > 1) begin
          ring_wait_answer(pending_tags.pop_front(), answer);
          if (!answer.complete) fail("back-to-back code write got no answer");
          if (answer.answer === ANSWER_SENT) begin
            if (previous_sent) fail("back-to-back code write after a sent one was not answered busy");
            sent++;
            known++;
            previous_sent = 1'b1;
          end else if (answer.answer === ANSWER_BUSY) begin
            busy++;
            previous_sent = 1'b0;
          end else begin
            fail($sformatf("back-to-back code write answered %03b", answer.answer));
            previous_sent = 1'b0;
          end
        end
        if (frames > 20 * case_code_words) begin
          fail("back-to-back code writes make no progress");
          break;
        end
      end
      while (pending_tags.size() > 0) begin
        ring_wait_answer(pending_tags.pop_front(), answer);
        if (answer.answer === ANSWER_SENT) begin
          if (previous_sent) fail("back-to-back code write after a sent one was not answered busy");
          fail("a code write past the last word was sent");
          previous_sent = 1'b1;
        end else begin
          previous_sent = 1'b0;
          if (answer.answer === ANSWER_BUSY) busy++;
        end
      end
      note($sformatf("back-to-back code load: %0d frames, %0d sent, %0d busy", frames, sent, busy));
      if (busy == 0) fail("no back-to-back code write was answered busy");
      last_command_start = 1'b0;
      wait_command_spacing(12);
      read_expect(REG_CODE_ADDR, 16'(case_code_words % 256), "CODE_ADDR after the back-to-back load");
      read_expect(REG_CODE_WORDS, 16'(case_code_words), "CODE_WORDS after the back-to-back load");
      ring_read(REG_CODE_DATA, value);
      if (value !== case_code[case_code_words - 1])
        fail($sformatf("CODE_DATA reads %04h, last written %04h", value, case_code[case_code_words - 1]));

      // every word is right only if the search matches the model
      search_and_check("search after the back-to-back load");
    endtask

    // ---------------------------------------------------------------------------
    // core_reset_start: a core reset of the minimum length at each ring cycle of
    // a START command; the START either runs or is dropped, never both (R5)

    task automatic core_reset_during_start(input int step, input real offset_ns, input real length_ns,
                                           input bit strict, inout int ran, inout int dropped,
                                           inout int refused);
      int tag;
      real s0_time;
      ring_answer_t answer;
      logic [15:0] status;
      logic [15:0] result_status;
      string what;
      what = $sformatf("START with a %0.0f ns core reset %0.1f ns after its S0 (step %0d)",
                       length_ns, offset_ns, step);

      // a ring reset first, so that OUTCOME starts from NONE. No report is
      // expected, so the cleared configuration (MODE 0) will do.
      reset_pulse(1'b0, 1'b0, 1'b1);
      wait_ring_live();
      load_code(what);
      wait_command_spacing(48);
      frame_with_reset(1'b1, REG_CONTROL, 16'h0001, offset_ns, 1'b1, 1'b0, 1'b0, length_ns, tag, s0_time);
      ring_wait_answer(tag, answer);
      wait_core_reset_status_clear(what);
      wait_ring_cycles(6);
      read_status(status);
      ring_read(REG_RESULTS, result_status);
      if (status[STATUS_ACTIVE]) fail({what, ": ACTIVE after the core reset"});
      read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after a core reset");
      if (!answer.complete) begin
        fail({what, ": no answer"});
      end else if (answer.answer === ANSWER_REFUSED) begin
        refused++;
        if (strict && (status[STATUS_CMD_DROPPED] || result_status[2:0] != OUTCOME_NONE))
          fail($sformatf("%s: refused START left STATUS %04h, OUTCOME %0d", what, status, result_status[2:0]));
      end else if (answer.answer === ANSWER_SENT) begin
        if (status[STATUS_CMD_DROPPED]) begin
          dropped++;
          if (!(result_status[2:0] inside {OUTCOME_NONE, OUTCOME_CORE_RESET}))
            fail($sformatf("%s: dropped START with OUTCOME %0d", what, result_status[2:0]));
        end else begin
          ran++;
          if (strict && result_status[2:0] != OUTCOME_CORE_RESET)
            fail($sformatf("%s: START neither dropped nor ended by the core reset (OUTCOME %0d)",
                           what, result_status[2:0]));
        end
      end else begin
        fail($sformatf("%s: START answered %03b", what, answer.answer));
      end
      expect_no_packet(what);
    endtask

    task automatic abort_behind_start(input int step, input real offset_ns, inout int refused, inout int busy);
      int start_tag;
      int abort_tag;
      real s0_time;
      ring_answer_t answer;
      string what;
      what = $sformatf("ABORT behind START, core reset %0.1f ns after the START's S0 (step %0d)",
                       offset_ns, step);

      wait_core_reset_status_clear(what);
      load_code(what);
      push_frame_now(1'b1, REG_CONTROL, 16'h0001, start_tag, s0_time);
      ring_push_frame(NODE_ADDRESS, 1'b1, REG_CONTROL, 16'h0002, abort_tag);
      reset_pulse_at(s0_time + offset_ns, 1'b1, 1'b0, 1'b0, RESET_NS);
      ring_wait_answer(start_tag, answer);
      if (!answer.complete || answer.answer !== ANSWER_SENT)
        fail($sformatf("%s: START answered %03b", what, answer.answer));
      ring_wait_answer(abort_tag, answer);
      if (answer.complete && answer.answer === ANSWER_REFUSED) refused++;
      else if (answer.complete && answer.answer === ANSWER_BUSY) busy++;
      else fail($sformatf("%s: ABORT answered %03b", what, answer.answer));
      wait_core_reset_status_clear(what);
      write_expect(REG_STATUS, 16'h0010, ANSWER_SENT, "clear CMD_DROPPED");
      expect_no_packet(what);
    endtask

    task automatic test_core_reset_start();
      int ran;
      int dropped;
      int refused;
      int abort_refused;
      int abort_busy;
      int limit;
      string text;

      load_case("tielanes");
      check_id();
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();

      ran = 0;
      dropped = 0;
      refused = 0;
      limit = 16;
      if ($value$plusargs("start_sweep=%s", text)) limit = text.atoi();
      for (int step = 0; step < limit; step++) begin
        core_reset_during_start(step, ring_period * (step - 2) + 0.37 * ring_period + 1.1 * (step % 7),
                                RESET_NS, 1'b1, ran, dropped, refused);
      end
      note($sformatf("START sweep: %0d refused, %0d dropped, %0d ran before the reset", refused, dropped, ran));
      if (dropped == 0 || ran == 0 || refused == 0) fail("START sweep did not cover the command's crossing");

      // a short core reset in the crossing is never both dropped and run
      for (int step = 0; step < 4; step++) begin
        core_reset_during_start(100 + step, ring_period * (3 + step) + 0.21 * ring_period, 20.0, 1'b0,
                                ran, dropped, refused);
      end

      // ABORT right behind a START, with a core reset swept across its S4:
      // the ABORT is refused once CORE_RESET is up, and busy before
      abort_refused = 0;
      abort_busy = 0;
      for (int step = 0; step < 6; step++) begin
        abort_behind_start(step, ring_period * (step + 4) + 0.37 * ring_period, abort_refused, abort_busy);
      end
      note($sformatf("ABORT behind START: %0d refused, %0d busy", abort_refused, abort_busy));
      if (abort_refused == 0 || abort_busy == 0) fail("the core reset sweep did not cross the ABORT's S4");

      // a START that ran after its reset would have reported by now
      wait_ring_cycles(800);
      expect_no_packet("after the START sweep");

      reset_pulse(1'b0, 1'b0, 1'b1);
      wait_ring_live();
      configure(ANSWER_SENT, "after the START sweep");
      load_code("after the START sweep");
      search_and_check("after the START sweep");
    endtask

    // ---------------------------------------------------------------------------
    // backpressure: a report held by pk_ready while START and ABORT arrive (R6)

    task automatic test_backpressure();
      longint first_block;
      packet_t packet;
      bit got;
      logic [15:0] status;
      logic [15:0] result_status;
      longint latency;
      int aborted;
      int completed;
      int limit;
      int tag;
      int start_tags [6];
      int start_sent;
      real last_edge;
      real header_time;
      real s0_time;
      string text;
      string what;
      ring_answer_t answer;

      setup_case("tielanes", "backpressure");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();

      // held after word 5
      pk_hold_after = 5;
      start_search(first_block, "held report");

      // refused writes with bit 1 set in mid-search must not abort it
      wait_command_spacing(48);
      write_expect(REG_MODE, 16'h0002, ANSWER_REFUSED, "MODE 2 while the search runs");
      write_expect(REG_LANE + 7'(4 * (case_lanes - 1) + 2), 16'h0003, ANSWER_REFUSED,
                   "PHASE while the search runs");
      write_expect(REG_CODE_ADDR, 16'h0002, ANSWER_REFUSED, "CODE_ADDR while the search runs");
      while (!pk_hold) @(posedge port.ring_clk);
      wait_ring_cycles(4);
      write_expect(REG_CONTROL, 16'h0001, ANSWER_REFUSED, "START while the report waits");
      write_expect(REG_MODE, 16'h0002, ANSWER_REFUSED, "MODE while the report waits");
      write_expect(REG_CODE_ADDR, 16'h0010, ANSWER_REFUSED, "CODE_ADDR while the report waits");
      write_expect(REG_CONTROL, 16'h0002, ANSWER_SENT, "ABORT while the report waits");
      wait_ring_cycles(100);
      write_expect(REG_CONTROL, 16'h0003, ANSWER_SENT, "START and ABORT while the report waits");
      wait_ring_cycles(100);
      read_status(status);
      if (!status[STATUS_ACTIVE]) fail("ACTIVE fell while the report waits");
      if (packet_queue.size() != 0) fail("report completed while pk_ready was low");
      pk_hold = 1'b0;
      finish_search(first_block, "held report");
      read_expect(REG_MODE, 16'(case_mode), "MODE after the refused write");

      // held from the start: the header is presented without pk_ready
      pk_hold = 1'b1;
      pk_seen_waiting = 1'b0;
      start_search(first_block, "report held from its header");
      while (!pk_seen_waiting) @(posedge port.ring_clk);
      wait_ring_cycles(4);
      write_expect(REG_CONTROL, 16'h0002, ANSWER_SENT, "ABORT after the header");
      wait_ring_cycles(60);
      write_expect(REG_CONTROL, 16'h0001, ANSWER_REFUSED, "START while the header waits");
      wait_ring_cycles(60);
      if (packet_queue.size() != 0 || packet_index != 0) fail("report words moved while pk_ready was low");
      pk_hold = 1'b0;
      finish_search(first_block, "report held from its header");

      // ABORT before the header ends the search with no report
      start_search(first_block, "aborted search");
      wait_command_spacing(48);
      write_expect(REG_CONTROL, 16'h0002, ANSWER_SENT, "ABORT during the search");
      wait_inactive("aborted search");
      check_results(0, OUTCOME_ABORTED, "aborted search");
      wait_ring_cycles(800);
      expect_no_packet("aborted search");
      search_and_check("search after the abort");

      // ABORT while the lanes sweep the last block, long before the header
      start_search(first_block, "ABORT in the last block's sweep");
      wait_block_end(first_block + case_search_blocks - 1, last_edge);
      wait_until(last_edge + 300.0 * clk_period);
      push_frame_now(1'b1, REG_CONTROL, 16'h0002, tag, s0_time);
      ring_wait_answer(tag, answer);
      if (answer.answer !== ANSWER_SENT)
        fail($sformatf("ABORT in the last block's sweep answered %03b", answer.answer));
      wait_inactive("ABORT in the last block's sweep");
      check_results(0, OUTCOME_ABORTED, "ABORT in the last block's sweep");
      wait_ring_cycles(400);
      expect_no_packet("ABORT in the last block's sweep");

      // The same ABORT with START frames back to back behind it, so that the next search starts
      // as early as the ring allows while the aborted search's last sums are on their way to the
      // sorter. The first START sent lands in the block after the aborted search, and that
      // search must match the model. Until it ends the result registers hold the ABORTED zeros.
      start_search(first_block, "START right behind an ABORT");
      wait_block_end(first_block + case_search_blocks - 1, last_edge);
      wait_until(last_edge + 300.0 * clk_period);
      push_frame_now(1'b1, REG_CONTROL, 16'h0002, tag, s0_time);
      for (int i = 0; i < 6; i++) begin
        ring_push_frame(NODE_ADDRESS, 1'b1, REG_CONTROL, 16'h0001, start_tags[i]);
      end
      ring_wait_answer(tag, answer);
      if (answer.answer !== ANSWER_SENT)
        fail($sformatf("ABORT with STARTs behind it answered %03b", answer.answer));
      start_sent = -1;
      for (int i = 0; i < 6; i++) begin
        ring_wait_answer(start_tags[i], answer);
        if (answer.answer === ANSWER_SENT && start_sent < 0) begin
          start_sent = i;
        end else if (start_sent >= 0 && answer.answer !== ANSWER_REFUSED) begin
          fail($sformatf("START %0d behind the ABORT, after a sent one, answered %03b", i, answer.answer));
        end else if (start_sent < 0 && answer.answer !== ANSWER_BUSY && answer.answer !== ANSWER_REFUSED) begin
          fail($sformatf("START %0d behind the ABORT answered %03b", i, answer.answer));
        end
      end
      if (start_sent < 0) begin
        fail("no START behind the ABORT was sent");
      end else begin
        note($sformatf("START %0d behind the ABORT was sent", start_sent));
        check_start_window(start_tags[start_sent], first_block + case_search_blocks);
        check_results(0, OUTCOME_ABORTED, "START right behind an ABORT");
        finish_search(first_block + case_search_blocks, "START right behind an ABORT");
      end

      // ABORT swept one ring cycle at a time across the header: the search
      // is aborted with no report, or the report completes, and the order
      // of the two never turns back
      latency = packet_latency;
      aborted = 0;
      completed = 0;
      limit = 16;
      if ($value$plusargs("abort_sweep=%s", text)) limit = text.atoi();
      for (int step = 0; step < limit && completed < 2; step++) begin
        what = $sformatf("ABORT %0d ring cycles from the header", step - 10);
        start_search(first_block, what);
        wait_block_end(first_block + case_search_blocks - 1, last_edge);
        header_time = last_edge + latency * clk_period;
        wait_until(header_time + (step - 10 - 4) * ring_period);
        push_frame_now(1'b1, REG_CONTROL, 16'h0002, tag, s0_time);
        ring_wait_answer(tag, answer);
        if (answer.answer !== ANSWER_SENT) fail($sformatf("%s: ABORT answered %03b", what, answer.answer));
        wait_inactive(what);
        ring_read(REG_RESULTS, result_status);
        wait_packet(0.0, packet, got);
        if (result_status[2:0] == OUTCOME_ABORTED) begin
          aborted++;
          if (got) fail({what, ": ABORTED, but a report was sent"});
          if (completed != 0) fail({what, ": ABORTED after a later ABORT let the report through"});
        end else if (result_status[2:0] == OUTCOME_DONE) begin
          completed++;
          if (!got) fail({what, ": DONE with no report"});
          else compare_packet(packet, first_block, what);
          check_results(first_block, OUTCOME_DONE, what);
        end else begin
          fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
        end
      end
      note($sformatf("ABORT sweep: %0d aborted, %0d reports", aborted, completed));
      if (aborted == 0 || completed == 0) fail("ABORT sweep did not cross the header");
    endtask

    // ---------------------------------------------------------------------------
    // overrun: blocks arrive too fast and one drops in mid-search (R8)

    task automatic test_overrun();
      longint first_block;
      logic [15:0] status;
      int fast;

      setup_case("overrun", "overrun");
      if (case_outcome != OUTCOME_OVERRUN) fail("case overrun does not expect OVERRUN");
      fast = case_spacing;
      smp_base = case_first;
      smp_spacing = 4;
      smp_on = 1'b1;
      release_sample_reset();
      start_search(first_block, "overrun");

      // raise the rate step by step once the first block is in
      wait_samples((first_block + 1) * BLOCK);
      smp_spacing = 3;
      wait_samples((first_block + 2) * BLOCK);
      smp_spacing = 2;
      wait_samples((first_block + 3) * BLOCK);
      smp_spacing = fast;
      wait_status_bit(STATUS_ACTIVE, 1'b0, 200, "overrun");
      check_results(0, case_outcome, "overrun");
      wait_ring_cycles(400);
      expect_no_packet("overrun");

      // the block numbers count the dropped blocks, and the next search runs
      smp_spacing = 4;
      wait_samples(smp_taken + 2 * BLOCK);
      setup_case("tielanes", "after the overrun");
      smp_base = smp_taken / BLOCK + 1;
      search_and_check("after the overrun");

      // sample reset against the copy of the first block out of order
      load_case("overrun");
      configure(ANSWER_SENT, "overrun race");
      overrun_race();

      load_case("tielanes");
      configure(ANSWER_SENT, "after the overrun race");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      search_and_check("after the overrun race");
    endtask

    // One search of the overrun case that starts in block 0 at the nominal rate,
    // with samples on every smp_clk cycle once block 0 is in. A sample reset
    // follows the last sample of block 0 by the given core cycles, unless the
    // delay is negative. Returns the outcome and how long after that sample
    // ACTIVE was seen low.
    task automatic overrun_race_step(input longint delay, output int outcome, output longint ended);
      longint first_block;
      real last_edge;
      real started;
      string what;
      logic [15:0] result_status;
      what = (delay < 0) ? "overrun race with no sample reset"
                         : $sformatf("sample reset %0d core cycles after block 0", delay);

      smp_on = 1'b0;
      enter_resets(1'b0, 1'b1, 1'b0, started);
      wait_until(started + RESET_NS);
      smp_base = 0;
      smp_spacing = 4;
      smp_on = 1'b1;
      release_sample_reset();
      start_search(first_block, what);
      if (first_block != 0) fail({"bench: ", what, " did not start in block 0"});
      wait_block_end(first_block, last_edge);
      smp_spacing = 1;

      if (delay >= 0) begin
        wait_until(clear_of_edges(last_edge + (delay + 0.5) * clk_period));
        port.smp_rst_n = 1'b0;
        smp_on = 1'b0;
        wait_until($realtime + RESET_NS);
        release_sample_reset();
      end
      wait_status_bit(STATUS_ACTIVE, 1'b0, 200, what);
      ended = longint'(($realtime - last_edge) / clk_period);
      ring_read(REG_RESULTS, result_status);
      outcome = int'(result_status[2:0]);
      if (delay < 0 && outcome != OUTCOME_OVERRUN)
        fail($sformatf("%s: OUTCOME %0d", what, outcome));
      if (delay >= 0 && !(outcome inside {OUTCOME_SMP_RESET, OUTCOME_OVERRUN}))
        fail($sformatf("%s: OUTCOME %0d", what, outcome));
      check_results(0, outcome, what);
      expect_no_packet(what);
      smp_on = 1'b0;
    endtask

    // The outcome is SMP_RESET for a reset long before any block can drop and
    // OVERRUN for one after the search has ended. The bench bisects between
    // the two down to one core cycle, so that the last steps put the reset
    // right at the copy of the block out of order.
    task automatic overrun_race();
      int outcome;
      longint ended;
      longint unused;
      longint low;
      longint high;
      longint middle;
      int steps;

      overrun_race_step(-1, outcome, ended);
      high = ended;
      low = (high > 256) ? high - 256 : 0;
      overrun_race_step(high, outcome, unused);
      if (outcome != OUTCOME_OVERRUN)
        fail($sformatf("sample reset %0d core cycles after block 0, once the search had ended: OUTCOME %0d",
                       high, outcome));
      overrun_race_step(low, outcome, unused);
      if (outcome != OUTCOME_SMP_RESET) begin
        high = low;
        low = 0;
        overrun_race_step(low, outcome, unused);
        if (outcome != OUTCOME_SMP_RESET)
          fail($sformatf("sample reset at the end of block 0: OUTCOME %0d", outcome));
      end

      steps = 0;
      while (high - low > 1 && steps < 12) begin
        middle = (low + high) / 2;
        overrun_race_step(middle, outcome, unused);
        if (outcome == OUTCOME_SMP_RESET) low = middle;
        else high = middle;
        steps++;
      end
      note($sformatf("overrun race: SMP_RESET at %0d, OVERRUN at %0d core cycles after block 0", low, high));
      if (high - low > 1) fail("overrun race did not close in on the copy of the block out of order");
    endtask

    // ---------------------------------------------------------------------------
    // resets: each reset alone in mid-traffic, and an access at the first edges
    // after each reset

    // Ring reset, then a frame whose S0 meets the given edge after its release
    task automatic ring_reset_then_frame(input int edge_number, input logic [6:0] address,
                                         input logic [15:0] data);
      int tag;
      real started;
      ring_answer_t answer;
      enter_resets(1'b0, 1'b0, 1'b1, started);
      wait_until(started + RESET_NS);
      release_after_edge(1'b0, 1'b0, 1'b1);
      for (int i = 1; i < edge_number; i++) ring_push_symbol(9'h000);
      ring_push_frame(NODE_ADDRESS, 1'b1, address, data, tag);
      ring_wait_answer(tag, answer);
      if (edge_number >= 3 && (!answer.complete || answer.answer !== ANSWER_SENT))
        fail($sformatf("frame at the third edge after the ring reset answered %03b", answer.answer));
      wait_ring_live();
    endtask

    task automatic register_checks();
      int tag;
      ring_answer_t answer;

      // RW registers and their fields
      write_expect(REG_MODE, 16'hFFFF, ANSWER_SENT, "MODE");
      read_expect(REG_MODE, 16'h0003, "MODE field");
      write_expect(REG_COH_M1, 16'hFFFF, ANSWER_SENT, "COH_M1");
      read_expect(REG_COH_M1, 16'h00FF, "COH_M1 field");
      write_expect(REG_NC_M1, 16'hA5C3, ANSWER_SENT, "NC_M1");
      read_expect(REG_NC_M1, 16'h00C3, "NC_M1 field");
      write_expect(REG_CODE_ADDR, 16'h12F7, ANSWER_SENT, "CODE_ADDR");
      read_expect(REG_CODE_ADDR, 16'h00F7, "CODE_ADDR field");
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        write_expect(REG_LANE + 7'(4 * lane), 16'hC000 + 16'(lane), ANSWER_SENT, "FREQ_HI");
        write_expect(REG_LANE + 7'(4 * lane + 1), 16'h3000 + 16'(lane), ANSWER_SENT, "FREQ_LO");
        write_expect(REG_LANE + 7'(4 * lane + 2), 16'hFFF0 + 16'(lane), ANSWER_SENT, "PHASE");
        write_expect(REG_LANE + 7'(4 * lane + 3), 16'hFFFF, ANSWER_SENT, "unused lane register");
      end

      // addresses 0x50 to 0x7F alias no lane register
      for (int address = 'h50; address < 'h80; address++) begin
        write_expect(7'(address), 16'h0A00 + 16'(address), ANSWER_SENT, "write above the lane registers");
      end
      for (int address = 'h5F; address < 'h80; address++) begin
        read_expect(7'(address), 16'h0000, "unused address");
      end
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        if (lane < lanes) begin
          read_expect(REG_LANE + 7'(4 * lane), 16'hC000 + 16'(lane), "FREQ_HI");
          read_expect(REG_LANE + 7'(4 * lane + 1), 16'h3000 + 16'(lane), "FREQ_LO");
          read_expect(REG_LANE + 7'(4 * lane + 2), 16'h3FF0 + 16'(lane), "PHASE field");
        end else begin
          read_expect(REG_LANE + 7'(4 * lane), 16'h0000, "lane register past LANES");
          read_expect(REG_LANE + 7'(4 * lane + 1), 16'h0000, "lane register past LANES");
          read_expect(REG_LANE + 7'(4 * lane + 2), 16'h0000, "lane register past LANES");
        end
      end

      // read-only registers ignore writes, and CONTROL reads 0
      write_expect(REG_ID, 16'h1234, ANSWER_SENT, "write to ID");
      read_expect(REG_ID, {8'hAC, 8'(lanes)}, "ID after a write");
      write_expect(REG_CODE_WORDS, 16'h0055, ANSWER_SENT, "write to CODE_WORDS");
      read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after a write");
      write_expect(REG_RESULTS, 16'h0001, ANSWER_SENT, "write to RES_STATUS");
      read_expect(REG_RESULTS, 16'h0000, "RES_STATUS after a write");
      write_expect(7'h7F, 16'hFFFF, ANSWER_SENT, "write to an unused address");
      write_expect(REG_CONTROL, 16'h0000, ANSWER_SENT, "CONTROL with neither bit");
      read_expect(REG_CONTROL, 16'h0000, "CONTROL");
      write_expect(REG_CONTROL, 16'h0002, ANSWER_SENT, "ABORT while idle");
      write_expect(REG_STATUS, 16'hFFFF, ANSWER_SENT, "STATUS write");
      read_expect(REG_STATUS, port.smp_rst_n ? 16'h0000 : 16'h0008, "STATUS while idle");

      // START is refused while the code is short
      write_expect(REG_CONTROL, 16'h0001, ANSWER_REFUSED, "START with no code");

      // a frame to another node passes unchanged and writes nothing here
      ring_push_frame(OTHER_ADDRESS, 1'b1, REG_MODE, 16'h0001, tag);
      ring_wait_answer(tag, answer);
      if (!answer.complete || answer.answer !== 3'b000) fail("a frame to another node was answered");
      read_expect(REG_MODE, 16'h0003, "MODE after another node's frame");

      // a frame cut short by a new S0 is ignored
      ring_push_symbol({1'b1, NODE_ADDRESS});
      ring_push_symbol({1'b0, 1'b1, REG_MODE});
      ring_push_symbol(9'h000);
      read_expect(REG_MODE, 16'h0003, "MODE after a cut frame");

      // idle symbols pass unchanged
      ring_idle = 9'h0A5;
      wait_ring_cycles(6);
      ring_idle = 9'h07F;
      wait_ring_cycles(6);
      ring_idle = 9'h000;
      wait_ring_cycles(3);
    endtask

    task automatic test_resets();
      longint first_block;
      logic [15:0] status;
      int tag;
      real started;
      real push_edge;
      ring_answer_t answer;

      load_case("tielanes");
      check_id();

      // frames at the first, second and third edge after a ring reset
      ring_reset_then_frame(1, REG_MODE, 16'h0002);
      read_expect(REG_MODE, 16'h0000, "frame at the first edge after the ring reset");
      ring_reset_then_frame(2, REG_COH_M1, 16'h0007);
      read_expect(REG_COH_M1, 16'h0000, "frame at the second edge after the ring reset");
      ring_reset_then_frame(3, REG_NC_M1, 16'h0005);
      read_expect(REG_NC_M1, 16'h0005, "frame at the third edge after the ring reset");

      register_checks();
      reset_pulse(1'b0, 1'b0, 1'b1);
      wait_ring_live();
      read_expect(REG_MODE, 16'h0000, "MODE after a ring reset");
      read_expect(REG_LANE, 16'h0000, "FREQ_HI after a ring reset");
      read_expect(REG_CODE_ADDR, 16'h0000, "CODE_ADDR after a ring reset");
      configure(ANSWER_SENT, "resets");

      // a code write to a word other than CODE_WORDS leaves CODE_WORDS alone
      load_code_words(5, 1, "code word out of order");
      wait_command_spacing(12);
      read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after a write to word 5");
      read_expect(REG_CODE_ADDR, 16'h0006, "CODE_ADDR after a write to word 5");
      read_expect(REG_CODE_DATA, case_code[5], "CODE_DATA after a write to word 5");
      load_code("resets");

      // samples at the first two edges after the sample reset are not taken
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset_with_junk();

      // sample reset in mid-search
      start_search(first_block, "sample reset in mid-search");
      wait_samples((first_block + case_search_blocks - 1) * BLOCK + 20);
      enter_resets(1'b0, 1'b1, 1'b0, started);
      wait_ring_cycles(2);
      read_status(status);
      if (!status[STATUS_SMP_RESET]) fail($sformatf("SMP_RESET not set in a sample reset (STATUS %04h)", status));
      write_expect(REG_CONTROL, 16'h0001, ANSWER_REFUSED, "START in a sample reset");
      wait_until(started + RESET_NS);
      release_sample_reset_with_junk();
      wait_inactive("sample reset in mid-search");
      check_results(0, OUTCOME_SMP_RESET, "sample reset in mid-search");
      wait_status_bit(STATUS_SMP_RESET, 1'b0, 10, "after the sample reset");
      expect_no_packet("sample reset in mid-search");
      search_and_check("search after the sample reset");

      // core reset in mid-report; pk_ready stays high across its release
      pk_hold_after = 3;
      start_search(first_block, "core reset in mid-report");
      while (!pk_hold) @(posedge port.ring_clk);
      wait_core_cycles(20);
      enter_resets(1'b1, 1'b0, 1'b0, started);
      wait_ring_cycles(3);
      read_status(status);
      if (!status[STATUS_CORE_RESET]) fail($sformatf("CORE_RESET not set in a core reset (STATUS %04h)", status));
      pk_hold = 1'b0;

      // CODE_DATA whose S3 meets the first ring edge after the core reset ends
      wait_until(started + RESET_NS);
      wait_command_spacing(12);
      push_frame_now(1'b1, REG_CODE_DATA, 16'h1234, tag, push_edge);
      wait_until(clear_of_edges(push_edge + 2.0 * ring_period + 1.0));
      port.rst_n = 1'b1;
      ring_wait_answer(tag, answer);
      if (answer.answer !== ANSWER_REFUSED)
        fail($sformatf("CODE_DATA at the first ring edge after the core reset answered %03b", answer.answer));
      wait_core_reset_status_clear("core reset in mid-report");
      if (packets_cut != 1) fail($sformatf("%0d reports cut by the core reset", packets_cut));
      read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after the core reset");
      read_expect(REG_CODE_ADDR, 16'(case_code_words % 256), "CODE_ADDR after the refused code write");
      wait_inactive("core reset in mid-report");
      check_results(0, OUTCOME_CORE_RESET, "core reset in mid-report");
      read_status(status);
      if (status[STATUS_CMD_DROPPED]) fail($sformatf("CMD_DROPPED after a core reset with nothing pending (STATUS %04h)", status));
      expect_no_packet("core reset in mid-report");
      load_code("after the core reset");
      search_and_check("search after the core reset");

      // ring reset in mid-search, after the copy
      start_search(first_block, "ring reset in mid-search");
      wait_ring_cycles(60);
      reset_pulse(1'b0, 1'b0, 1'b1);
      wait_ring_live();
      wait_ring_cycles(4);
      read_status(status);
      if (!status[STATUS_ACTIVE]) fail($sformatf("ACTIVE not 1 after a ring reset in mid-search (STATUS %04h)", status));
      read_expect(REG_MODE, 16'h0000, "MODE after the ring reset");
      read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after the ring reset");
      write_expect(REG_MODE, 16'h0001, ANSWER_REFUSED, "MODE while the search runs on");
      finish_search(first_block, "ring reset in mid-search");

      test_mode_ring_reset();
    endtask

    // In test mode the reset synchronizers are bypassed, so a frame whose S0
    // meets the first ring edge after a ring reset is taken. test_mode moves
    // only inside a ring reset, where both inputs of every reset select agree.
    task automatic test_mode_ring_reset();
      int tag;
      real started;
      ring_answer_t answer;

      enter_resets(1'b0, 1'b0, 1'b1, started);
      port.test_mode = 1'b1;
      ring_dead_edges = 0;
      wait_until(started + RESET_NS);
      release_after_edge(1'b0, 1'b0, 1'b1);
      ring_push_frame(NODE_ADDRESS, 1'b1, REG_COH_M1, 16'h0033, tag);
      ring_wait_answer(tag, answer);
      if (!answer.complete || answer.answer !== ANSWER_SENT)
        fail($sformatf("frame at the first ring edge after a ring reset in test mode answered %03b", answer.answer));
      read_expect(REG_COH_M1, 16'h0033, "frame at the first ring edge after a ring reset in test mode");

      enter_resets(1'b0, 1'b0, 1'b1, started);
      port.test_mode = 1'b0;
      ring_dead_edges = 2;
      ring_reset_then_frame(1, REG_COH_M1, 16'h0044);
      read_expect(REG_COH_M1, 16'h0000, "frame at the first ring edge after test mode ends");
    endtask

    // ---------------------------------------------------------------------------
    // resets_together: the resets at the minimum length in pairs and all three,
    // in mid-search, the last with every clock stopped for a while

    task automatic test_resets_together();
      logic [15:0] result_status;
      longint first_block;
      bit core;
      bit sample;
      bit ring;
      real started;
      string what;

      setup_case("tielanes", "resets together");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();
      search_and_check("first search");

      for (int combination = 0; combination < 4; combination++) begin
        core = (combination != 2);
        sample = (combination != 1);
        ring = (combination != 0);
        what = $sformatf("resets core %0d, sample %0d, ring %0d in mid-search", core, sample, ring);
        start_search(first_block, what);
        wait_samples((first_block + 1) * BLOCK - 10);
        enter_resets(core, sample, ring, started);
        if (combination == 3) begin
          #100;
          port.clk_run = 1'b0;
          port.smp_run = 1'b0;
          port.ring_run = 1'b0;
          #300;
          port.clk_run = 1'b1;
          port.smp_run = 1'b1;
          port.ring_run = 1'b1;
        end
        wait_until(clear_of_edges(started + RESET_NS));
        release_resets(core, 1'b0, ring);
        if (sample) release_sample_reset();
        wait_ring_live();
        if (core) wait_core_reset_status_clear(what);
        wait_status_bit(STATUS_SMP_RESET, 1'b0, 10, what);
        wait_inactive(what);
        ring_read(REG_RESULTS, result_status);
        case (combination)
          0: if (!(result_status[2:0] inside {OUTCOME_CORE_RESET, OUTCOME_SMP_RESET}))
               fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
          1: if (!(result_status[2:0] inside {OUTCOME_NONE, OUTCOME_CORE_RESET}))
               fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
          2: if (!(result_status[2:0] inside {OUTCOME_NONE, OUTCOME_SMP_RESET}))
               fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
          default: if (!(result_status[2:0] inside {OUTCOME_NONE, OUTCOME_CORE_RESET, OUTCOME_SMP_RESET}))
               fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
        endcase
        check_results(0, int'(result_status[2:0]), what);
        read_expect(REG_CODE_WORDS, (core || ring) ? 16'h0000 : 16'(case_code_words), what);
        if (ring) configure(ANSWER_SENT, what);
        if (core || ring) load_code(what);
        expect_no_packet(what);
        search_and_check({"search after ", what});
      end
    endtask

    // ---------------------------------------------------------------------------
    // reset_sweep: reset starts one cycle apart over a block hand-over, a command
    // handshake and a results snapshot

    task automatic test_reset_sweep();
      longint first_block;
      logic [15:0] status;
      logic [15:0] result_status;
      int limit;
      int tag;
      int dropped;
      int refused;
      int state;
      int kept;
      int cleared;
      int after;
      int cut_before;
      int offset;
      int core_offsets [5];
      int ring_offsets [5];
      bit core;
      real origin;
      real s0_time;
      real release_time;
      string text;
      string what;
      ring_answer_t answer;
      packet_t packet;
      bit got;

      setup_case("tielanes", "reset sweep");
      smp_base = 0;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();

      // sample reset over the hand-over of the search's first block
      limit = 32;
      if ($value$plusargs("handover_sweep=%s", text)) limit = text.atoi();
      for (int step = 0; step < limit; step++) begin
        what = $sformatf("hand-over sweep step %0d", step);
        start_search(first_block, what);
        if (first_block != 0) fail("bench: hand-over sweep search not in block 0");
        wait_block_end(0, origin);
        wait_until(clear_of_edges(origin + clk_period * (step + 0.3)));
        port.smp_rst_n = 1'b0;
        wait_until($realtime + RESET_NS);
        release_sample_reset_with_junk();
        wait_inactive(what);
        ring_read(REG_RESULTS, result_status);
        if (result_status[2:0] != OUTCOME_SMP_RESET) fail($sformatf("%s: OUTCOME %0d", what, result_status[2:0]));
        expect_no_packet(what);
      end
      search_and_check("after the hand-over sweep");

      // core reset over the handshake of a code write
      limit = 40;
      if ($value$plusargs("handshake_sweep=%s", text)) limit = text.atoi();
      dropped = 0;
      refused = 0;
      state = 0;
      after = 0;
      for (int step = 0; step < limit && after < 3; step++) begin
        what = $sformatf("handshake sweep step %0d", step);
        write_expect(REG_CODE_ADDR, 16'h0000, ANSWER_SENT, what);
        wait_command_spacing(12);
        frame_with_reset(1'b1, REG_CODE_DATA, case_code[0], 3.0 * ring_period + clk_period * (step - 4 + 0.3),
                         1'b1, 1'b0, 1'b0, RESET_NS, tag, s0_time);
        ring_wait_answer(tag, answer);
        wait_core_reset_status_clear(what);
        read_status(status);
        read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after a core reset");
        if (answer.answer === ANSWER_REFUSED) begin
          refused++;
          if (state > 0) fail($sformatf("%s: refused after an earlier reset was not", what));
          if (status[STATUS_CMD_DROPPED]) fail({what, ": a refused code write set CMD_DROPPED"});
        end else if (answer.answer === ANSWER_SENT) begin
          if (status[STATUS_CMD_DROPPED]) begin
            dropped++;
            if (state == 2) fail($sformatf("%s: dropped after an earlier reset found it done", what));
            state = 1;
          end else begin
            state = 2;
          end
        end else begin
          fail($sformatf("%s: code write answered %03b", what, answer.answer));
        end
        if (state == 2) after++;
        write_expect(REG_STATUS, 16'h0010, ANSWER_SENT, "clear CMD_DROPPED");
        read_status(status);
        if (status[STATUS_CMD_DROPPED]) fail("CMD_DROPPED not cleared by writing 1");
        // nothing stays busy after the reset
        write_expect(REG_CODE_DATA, case_code[0], ANSWER_SENT, "code write after the reset");
      end
      note($sformatf("handshake sweep: %0d refused, %0d dropped", refused, dropped));
      if (dropped == 0) fail("no core reset caught a code write in its handshake");

      // core and ring resets over the results snapshot, which must be whole:
      // the model's results, or the outcome of the reset with zeros. The
      // offsets are in ring cycles from the release of the last word; the
      // earliest ring resets end before the search does.
      limit = 10;
      if ($value$plusargs("snapshot_sweep=%s", text)) limit = text.atoi();
      core_offsets = '{0, 1, 2, 3, 6};
      ring_offsets = '{-17, -1, 0, 1, 2};
      kept = 0;
      cleared = 0;
      for (int step = 0; step < limit; step++) begin
        core = (step % 2 == 1);
        offset = core ? core_offsets[(step / 2) % 5] : ring_offsets[(step / 2) % 5];
        what = $sformatf("snapshot sweep step %0d (%s reset %0d ring cycles from the last word)",
                         step, core ? "core" : "ring", offset);
        if (step == 0) configure(ANSWER_SENT, what);
        load_code(what);
        pk_hold_after = REPORT_WORDS - 2;
        start_search(first_block, what);
        while (!pk_hold) @(posedge port.ring_clk);
        wait_core_cycles(10);
        @(posedge port.ring_clk);
        release_time = $realtime + 15.3 * ring_period;
        cut_before = packets_cut;
        fork
          begin
            wait_until(release_time);
            pk_hold = 1'b0;
          end
          reset_pulse_at(release_time + ring_period * offset + clk_period * (step % 5),
                         core, 1'b0, !core, RESET_NS);
        join
        wait_packet(200.0, packet, got);
        if (got) compare_packet(packet, first_block, what);
        else if (!core || packets_cut == cut_before) fail({what, ": the report neither completed nor was cut"});
        wait_ring_live();
        if (core) wait_core_reset_status_clear(what);
        wait_inactive(what);
        ring_read(REG_RESULTS, result_status);
        if (result_status[2:0] == OUTCOME_DONE) begin
          kept++;
          if (!got) fail({what, ": OUTCOME DONE for a report that was cut"});
          check_results(first_block, OUTCOME_DONE, what);
        end else begin
          cleared++;
          // the ring may record CORE_RESET for a core reset within 4 ring cycles of the last word
          if (core && got && offset > 4)
            fail($sformatf("%s: the search ended DONE before the core reset, but OUTCOME reads %0d",
                           what, result_status[2:0]));
          else if (core && got && result_status[2:0] != OUTCOME_CORE_RESET)
            fail($sformatf("%s: OUTCOME %0d after a complete report", what, result_status[2:0]));
          else if (core && result_status[2:0] != OUTCOME_CORE_RESET)
            fail($sformatf("%s: cut report with OUTCOME %0d", what, result_status[2:0]));
          if (!core && result_status[2:0] != OUTCOME_NONE)
            fail($sformatf("%s: OUTCOME %0d after a ring reset", what, result_status[2:0]));
          check_results(0, int'(result_status[2:0]), what);
        end
        if (!core) configure(ANSWER_SENT, what);
      end
      note($sformatf("snapshot sweep: %0d kept, %0d cleared", kept, cleared));
    endtask

    // ---------------------------------------------------------------------------
    // review: equal sums, MODE 3, the first block, a block that starts with both
    // buffers full, and CODE_WORDS after a core reset

    task automatic test_review();
      longint first_block;
      longint held_block;
      real started;

      // equal sums rank by lower lane, then lower hypothesis
      setup_case("ties", "ties");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();
      search_and_check("ties");

      // equal lanes and MODE 3; the first block is F when START lands in block F
      smp_on = 1'b0;
      enter_resets(1'b0, 1'b1, 1'b0, started);
      setup_case("tielanes", "tielanes");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();
      start_search(first_block, "tielanes");
      if (first_block != case_first) fail("bench: tielanes search not in block F");
      finish_search(first_block, "tielanes");

      // core held in reset over two blocks and released in the middle of the
      // third, which met two full buffers at its first sample
      held_block = smp_taken / BLOCK + 1;
      wait_samples(held_block * BLOCK + 10);
      enter_resets(1'b1, 1'b0, 1'b0, started);
      wait_samples((held_block + 2) * BLOCK + 22);
      release_after_edge(1'b1, 1'b0, 1'b0);
      wait_samples((held_block + 2) * BLOCK + 24);
      smp_on = 1'b0;
      smp_base = held_block + 3;
      wait_core_reset_status_clear("core held over two blocks");

      // CODE_WORDS falls to 0 and START waits for the whole code
      read_expect(REG_CODE_WORDS, 16'h0000, "CODE_WORDS after a core reset");
      write_expect(REG_CONTROL, 16'h0001, ANSWER_REFUSED, "START with no code after a core reset");
      load_code_words(0, case_code_words - 1, "code short by one word");
      wait_command_spacing(12);
      read_expect(REG_CODE_WORDS, 16'(case_code_words - 1), "CODE_WORDS short by one word");
      write_expect(REG_CONTROL, 16'h0001, ANSWER_REFUSED, "START with the code short by one word");
      load_code_words(case_code_words - 1, 1, "last code word");
      wait_command_spacing(12);
      read_expect(REG_CODE_WORDS, 16'(case_code_words), "CODE_WORDS after the last word");

      // START while that block is still arriving; the search must begin with
      // the block after it
      write_expect(REG_CONTROL, 16'h0001, ANSWER_SENT, "START in the dropped block");
      wait_ring_cycles(100);
      smp_on = 1'b1;
      finish_search(held_block + 3, "block after the one that met two full buffers");
    endtask

    // ---------------------------------------------------------------------------
    // strong: one lane holds seven of the eight peaks (seven_peaks), and the
    // stored sums of every lane pass 2^18 before the last block reads them back
    // (strong)

    task automatic test_strong();
      string names [2];
      real started;
      names = '{"seven_peaks", "strong"};
      foreach (names[index]) begin
        smp_on = 1'b0;
        enter_resets(1'b0, 1'b1, 1'b0, started);
        setup_case(names[index], names[index]);
        smp_base = case_first;
        smp_spacing = case_spacing;
        smp_on = 1'b1;
        release_sample_reset();
        search_and_check(names[index]);
      end
    endtask

    // ---------------------------------------------------------------------------
    // saturation: the fastest search that saturates, two dumps longer, about
    // 153 ms of simulated time. It is not a sign-off run.

    task automatic test_saturation();
      setup_case("saturation", "saturation");
      smp_base = case_first;
      smp_spacing = case_spacing;
      smp_on = 1'b1;
      release_sample_reset();
      search_and_check("saturation");
    endtask

    // ---------------------------------------------------------------------------

    function new(virtual acq_tb_if port);
      this.port = port;
      clk_period = port.clk_period;
      smp_period = port.smp_period;
      ring_period = port.ring_period;
      clk_offset = port.clk_offset;
      smp_offset = port.smp_offset;
      ring_offset = port.ring_offset;
    endfunction

    task automatic run();
      string text;
      if ($value$plusargs("test=%s", text)) test_name = text;
      if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
      case (test_name)
        "ring_reset", "core_reset_start", "reset_sweep": watchdog_ns = 8.0e6;
        "strong": watchdog_ns = 4.0e6;
        "saturation": watchdog_ns = 1.7e8;
        default: watchdog_ns = 2.0e6;
      endcase
      if ($value$plusargs("watchdog_us=%s", text)) watchdog_ns = 1000.0 * text.atoreal();
      if ($value$plusargs("cases=%s", text)) case_root = {text, "/"};
      $display("acq_tb: test %s, clk period %0.3f ns", test_name, clk_period);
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
      case (test_name)
        "workload": test_workload();
        "wrap": test_wrap();
        "ring_reset": test_ring_reset();
        "code_busy": test_code_busy();
        "core_reset_start": test_core_reset_start();
        "backpressure": test_backpressure();
        "overrun": test_overrun();
        "resets": test_resets();
        "resets_together": test_resets_together();
        "reset_sweep": test_reset_sweep();
        "review": test_review();
        "strong": test_strong();
        "saturation": test_saturation();
        default: fail({"unknown test ", test_name});
      endcase
      wait_ring_cycles(4);
      expect_no_packet("end of test");
      if (packet_index != 0) fail("a report is unfinished at the end of the test");
      $display("acq_tb: test %s finished at %0.0f ns with %0d errors", test_name, $realtime, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage

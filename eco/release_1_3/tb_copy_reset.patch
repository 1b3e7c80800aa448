--- /dev/null
+++ b/tb/acq_copy_reset_tb.sv
@@ -0,0 +1,895 @@
+// Testbench of the ring node for a core reset that meets the result copy
+`timescale 1ns/1ps
+
+module acq_copy_reset_tb;
+
+  localparam int LANES = 12;
+  localparam logic [7:0] NODE_ADDRESS = 8'h51;
+
+  // Clocks and resets, in ps
+  localparam longint RING_PERIOD_PS = 40000;
+  localparam longint RING_FIRST_EDGE_PS = 20000;
+  localparam real CORE_HALF_PERIOD = 3.846;
+  localparam real CORE_FIRST_EDGE = 1.3;
+  localparam real RESET_LOW = 500.0;
+
+  // The core reset clears the result registers through its tree (1.370 ns to 2.213 ns at the slow
+  // corner), and the paths on to the ring carry only a maximum delay of one core period. Every
+  // bit of the core's results therefore gets its own clear time in this window after rst_n falls.
+  localparam int CLEAR_EARLIEST_PS = 1370;
+  localparam int CLEAR_SPAN_PS = 7692;
+
+  // The core's active level falls this far after a ring edge (+end_phase_ps)
+  longint end_phase_ps = 13000;
+
+  // Registers
+  localparam logic [6:0] REG_ID = 7'h00;
+  localparam logic [6:0] REG_CONTROL = 7'h01;
+  localparam logic [6:0] REG_STATUS = 7'h02;
+  localparam logic [6:0] REG_MODE = 7'h03;
+  localparam logic [6:0] REG_CODE_ADDR = 7'h08;
+  localparam logic [6:0] REG_CODE_DATA = 7'h09;
+  localparam logic [6:0] REG_CODE_WORDS = 7'h0A;
+  localparam logic [6:0] REG_RES_STATUS = 7'h40;
+  localparam logic [6:0] REG_RES_FIRST_HI = 7'h41;
+  localparam logic [6:0] REG_RES_FIRST_LO = 7'h42;
+  localparam int RESULT_REGISTERS = 31;
+
+  localparam int STATUS_ACTIVE = 0;
+  localparam int STATUS_BUSY = 1;
+  localparam int STATUS_CORE_RESET = 2;
+
+  localparam logic [1:0] KIND_START = 2'd0;
+  localparam logic [1:0] KIND_ABORT = 2'd1;
+  localparam logic [1:0] KIND_CODE = 2'd2;
+
+  localparam int GPS_CODE_WORDS = 64;
+
+  // Outcomes
+  localparam logic [2:0] OUTCOME_NONE = 3'd0;
+  localparam logic [2:0] OUTCOME_DONE = 3'd1;
+  localparam logic [2:0] OUTCOME_ABORTED = 3'd2;
+  localparam logic [2:0] OUTCOME_OVERRUN = 3'd3;
+  localparam logic [2:0] OUTCOME_SMP_RESET = 3'd4;
+  localparam logic [2:0] OUTCOME_TORN = 3'd5;
+  localparam logic [2:0] OUTCOME_CORE_RESET = 3'd6;
+
+  // Results of a search that ends DONE
+  localparam logic [23:0] GIVEN_FIRST = 24'h00ABCD;
+  localparam logic [15:0] GIVEN_BLOCKS_M1 = 16'd39;
+  localparam logic [23:0] GIVEN_PEAK = 24'h123456;
+  localparam logic [3:0] GIVEN_LANE = 4'd5;
+  localparam logic [8:0] GIVEN_HYP = 9'd300;
+  localparam logic [39:0] GIVEN_NOISE = 40'h1234567890;
+  localparam logic [23:0] MARKER_FIRST = 24'h5A5A5A;
+
+  typedef logic [15:0] image_t [RESULT_REGISTERS];
+
+  // Core result bits, as one vector with a clear time for each bit
+  localparam int NOISE_LSB = 0;
+  localparam int HYP_LSB = 40;
+  localparam int LANE_LSB = 112;
+  localparam int PEAK_LSB = 144;
+  localparam int BLOCKS_LSB = 336;
+  localparam int FIRST_LSB = 352;
+  localparam int SAT_BIT = 376;
+  localparam int OUTCOME_LSB = 377;
+  localparam int RESULT_BITS = 380;
+
+  // Clocks and resets
+  logic ring_clk = 1'b0;
+  logic core_clk = 1'b0;
+  logic ring_rst_n = 1'b0;
+  logic rst_n = 1'b0;
+
+  initial forever #(real'(RING_PERIOD_PS) / 2000.0) ring_clk = ~ring_clk;
+
+  initial begin
+    #(CORE_FIRST_EDGE);
+    forever begin
+      core_clk = 1'b1;
+      #(CORE_HALF_PERIOD);
+      core_clk = 1'b0;
+      #(CORE_HALF_PERIOD);
+    end
+  end
+
+  // Ring node, its core reset flag and its reset synchronizer, wired as in acq
+  logic [8:0] ring_in = 9'h000;
+  logic [8:0] ring_out;
+  logic ring_rst_sync_n;
+  logic core_rst_flag;
+  logic cmd_req;
+  logic [1:0] cmd_kind;
+  logic [7:0] cmd_code_addr;
+  logic [15:0] cmd_code_data;
+  logic cmd_ack;
+  logic core_active = 1'b0;
+  logic [RESULT_BITS-1:0] result_bits = '0;
+  logic [1:0] cfg_mode;
+  logic [7:0] cfg_coh_m1;
+  logic [7:0] cfg_nc_m1;
+  logic [LANES*32-1:0] cfg_freq;
+  logic [LANES*14-1:0] cfg_phase;
+
+  acq_reset_sync u_ring_reset (
+    .clk(ring_clk),
+    .rst_n(ring_rst_n),
+    .test_mode(1'b0),
+    .rst_sync_n(ring_rst_sync_n)
+  );
+
+  acq_reset_flag u_ring_core_flag (
+    .clk(ring_clk),
+    .rst_n(ring_rst_sync_n),
+    .foreign_rst_n(rst_n),
+    .flag(core_rst_flag)
+  );
+
+  acq_ring_node #(
+    .LANES(LANES),
+    .NODE_ADDRESS(NODE_ADDRESS)
+  ) dut (
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_sync_n),
+    .scan_en(1'b0),
+    .ring_in(ring_in),
+    .ring_out(ring_out),
+    .core_rst_flag(core_rst_flag),
+    .smp_rst_flag(1'b0),
+    .cmd_req(cmd_req),
+    .cmd_kind(cmd_kind),
+    .cmd_code_addr(cmd_code_addr),
+    .cmd_code_data(cmd_code_data),
+    .cmd_ack(cmd_ack),
+    .core_active(core_active),
+    .code_dropped(1'b0),
+    .res_outcome(result_bits[OUTCOME_LSB +: 3]),
+    .res_sat(result_bits[SAT_BIT]),
+    .res_first(result_bits[FIRST_LSB +: 24]),
+    .res_blocks_m1(result_bits[BLOCKS_LSB +: 16]),
+    .res_peak_value(result_bits[PEAK_LSB +: 192]),
+    .res_peak_lane(result_bits[LANE_LSB +: 32]),
+    .res_peak_hyp(result_bits[HYP_LSB +: 72]),
+    .res_noise(result_bits[NOISE_LSB +: 40]),
+    .cfg_mode(cfg_mode),
+    .cfg_coh_m1(cfg_coh_m1),
+    .cfg_nc_m1(cfg_nc_m1),
+    .cfg_freq(cfg_freq),
+    .cfg_phase(cfg_phase)
+  );
+
+  // Core side of the command channel
+  logic core_rst_n;
+  logic request_first;
+  logic request_sync;
+
+  acq_reset_sync u_core_reset (
+    .clk(core_clk),
+    .rst_n(rst_n),
+    .test_mode(1'b0),
+    .rst_sync_n(core_rst_n)
+  );
+
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      request_first <= 1'b0;
+      request_sync <= 1'b0;
+    end else begin
+      request_first <= cmd_req;
+      request_sync <= request_first;
+    end
+  end
+
+  // Four-phase receiver. Like the core, it ignores requests for 32 cycles after its reset and
+  // spends four cycles on a code write before the acknowledge. The acknowledge clears with the
+  // core reset.
+  typedef enum logic [1:0] {
+    RECEIVE_HOLD,
+    RECEIVE_IDLE,
+    RECEIVE_WORK,
+    RECEIVE_ACK
+  } receive_t;
+
+  receive_t receive_state;
+  int receive_count;
+  logic [1:0] received_kind;
+  int start_count = 0;
+  int abort_count = 0;
+  int code_count = 0;
+  int code_order_errors = 0;
+
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      receive_state <= RECEIVE_HOLD;
+      receive_count <= 0;
+      received_kind <= KIND_START;
+      cmd_ack <= 1'b0;
+    end else begin
+      case (receive_state)
+        RECEIVE_HOLD: begin
+          receive_count <= receive_count + 1;
+          if (receive_count == 31) receive_state <= RECEIVE_IDLE;
+        end
+        RECEIVE_IDLE: begin
+          if (request_sync) begin
+            receive_state <= RECEIVE_WORK;
+            received_kind <= cmd_kind;
+            receive_count <= (cmd_kind == KIND_CODE) ? 4 : 1;
+          end
+        end
+        RECEIVE_WORK: begin
+          receive_count <= receive_count - 1;
+          if (receive_count == 1) begin
+            receive_state <= RECEIVE_ACK;
+            cmd_ack <= 1'b1;
+            case (received_kind)
+              KIND_START: if (!core_active) start_count <= start_count + 1;
+              KIND_ABORT: abort_count <= abort_count + 1;
+              KIND_CODE: begin
+                if (cmd_code_addr != 8'(code_count % 256) || cmd_code_data != code_word(code_count))
+                  code_order_errors <= code_order_errors + 1;
+                code_count <= code_count + 1;
+              end
+              default: ;
+            endcase
+          end
+        end
+        RECEIVE_ACK: begin
+          if (!request_sync) begin
+            receive_state <= RECEIVE_IDLE;
+            cmd_ack <= 1'b0;
+          end
+        end
+      endcase
+    end
+  end
+
+  function automatic logic [15:0] code_word(input int index);
+    return 16'(index * 40503 + 4660);
+  endfunction
+
+  // Bookkeeping
+  int errors = 0;
+  int unsigned random_state = 1;
+  string sweep_name = "setup";
+
+  function automatic int unsigned next_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  // The simulator takes $realtime as whole ns inside a cast, so it goes through a real first
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  task automatic wait_until_ps(input longint when_ps);
+    longint now;
+    now = now_ps();
+    if (when_ps > now) #(real'(when_ps - now) / 1000.0);
+  endtask
+
+  function automatic longint ring_edge_ps(input longint edge_number);
+    return RING_FIRST_EDGE_PS + edge_number * RING_PERIOD_PS;
+  endfunction
+
+  // Number of the last ring edge at or before now
+  function automatic longint ring_edge_now();
+    return (now_ps() - RING_FIRST_EDGE_PS) / RING_PERIOD_PS;
+  endfunction
+
+  function automatic string outcome_name(input logic [2:0] outcome);
+    case (outcome)
+      OUTCOME_NONE: return "NONE";
+      OUTCOME_DONE: return "DONE";
+      OUTCOME_ABORTED: return "ABORTED";
+      OUTCOME_OVERRUN: return "OVERRUN";
+      OUTCOME_SMP_RESET: return "SMP_RESET";
+      OUTCOME_TORN: return "TORN";
+      OUTCOME_CORE_RESET: return "CORE_RESET";
+      default: return $sformatf("%0d", outcome);
+    endcase
+  endfunction
+
+  function automatic string signed_ns(input longint value_ps);
+    return $sformatf("%s%0.3f", value_ps < 0 ? "-" : "+", real'(value_ps < 0 ? -value_ps : value_ps) / 1000.0);
+  endfunction
+
+  task automatic miss(input string text);
+    errors++;
+    $error("%s: %s", sweep_name, text);
+  endtask
+
+  // Ring frames. Symbols are driven at the falling edge, so the node takes each at the next rising
+  // edge, and it comes back on ring_out one rising edge later.
+  int frame_count = 0;
+
+  task automatic ring_frame(input logic [7:0] node, input bit write, input logic [6:0] address,
+                            input logic [15:0] data, output logic [15:0] value, output logic [2:0] answer,
+                            output longint sample_edge);
+    logic [8:0] sent [5];
+    logic [8:0] returned [5];
+    sent[0] = {1'b1, node};
+    sent[1] = {1'b0, write, address};
+    sent[2] = {1'b0, data[15:8]};
+    sent[3] = {1'b0, data[7:0]};
+    sent[4] = 9'h000;
+    sample_edge = 0;
+    for (int cycle = 0; cycle < 7; cycle++) begin
+      @(negedge ring_clk);
+      if (cycle >= 2) returned[cycle - 2] = ring_out;
+      ring_in = (cycle < 5) ? sent[cycle] : 9'h000;
+
+      // A read takes its value from the state after the edge at which S1 enters the node
+      if (cycle == 1) sample_edge = ring_edge_now() + 1;
+    end
+    frame_count++;
+
+    // Frame protocol
+    if (returned[0] !== sent[0] || returned[1] !== sent[1])
+      miss($sformatf("protocol check: S0/S1 came back as %03h %03h for %03h %03h",
+                     returned[0], returned[1], sent[0], sent[1]));
+    if (node != NODE_ADDRESS) begin
+      for (int i = 2; i < 5; i++)
+        if (returned[i] !== sent[i])
+          miss($sformatf("protocol check: S%0d of a frame to node %02h came back as %03h, not %03h",
+                         i, node, returned[i], sent[i]));
+    end else begin
+      if (write && (returned[2] !== sent[2] || returned[3] !== sent[3]))
+        miss($sformatf("protocol check: write data of register %02h came back as %03h %03h",
+                       address, returned[2], returned[3]));
+      if (returned[2][8] !== 1'b0 || returned[3][8] !== 1'b0 || $isunknown({returned[2], returned[3]}))
+        miss($sformatf("protocol check: S2/S3 of register %02h came back as %03h %03h",
+                       address, returned[2], returned[3]));
+      if (returned[4][8:3] !== 6'd0 || returned[4][0] !== 1'b1 || $isunknown(returned[4]))
+        miss($sformatf("protocol check: S4 of register %02h came back as %03h, not a served answer",
+                       address, returned[4]));
+      if (!write && returned[4][2:1] !== 2'b00)
+        miss($sformatf("protocol check: read of register %02h answered %03h", address, returned[4]));
+    end
+    value = {returned[2][7:0], returned[3][7:0]};
+    answer = returned[4][2:0];
+  endtask
+
+  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
+    logic [2:0] answer;
+    longint sample_edge;
+    ring_frame(NODE_ADDRESS, 1'b0, address, 16'h0000, value, answer, sample_edge);
+  endtask
+
+  // Core-bound writes are retried while answered busy, with the spacing that the interface gives
+  task automatic ring_command(input logic [6:0] address, input logic [15:0] data, input string what);
+    logic [15:0] value;
+    logic [2:0] answer;
+    longint sample_edge;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      ring_frame(NODE_ADDRESS, 1'b1, address, data, value, answer, sample_edge);
+      repeat (5) @(posedge ring_clk);
+      if (answer[1]) begin
+        miss($sformatf("setup check: %s refused", what));
+        return;
+      end
+      if (!answer[2]) return;
+    end
+    miss($sformatf("setup check: %s still busy after 40 attempts", what));
+  endtask
+
+  task automatic ring_write(input logic [6:0] address, input logic [15:0] data, input string what);
+    logic [15:0] value;
+    logic [2:0] answer;
+    longint sample_edge;
+    ring_frame(NODE_ADDRESS, 1'b1, address, data, value, answer, sample_edge);
+    if (answer[2:1] != 2'b00) miss($sformatf("setup check: %s answered %03b", what, answer));
+  endtask
+
+  // Polls STATUS until the given bits read 0
+  task automatic wait_status_clear(input logic [15:0] bits, input string what);
+    logic [15:0] status;
+    for (int poll = 0; poll < 200; poll++) begin
+      ring_read(REG_STATUS, status);
+      if ((status & bits) == 16'h0000) return;
+    end
+    miss($sformatf("setup check: %s did not clear in 200 STATUS reads", what));
+  endtask
+
+  // Code load for GPS L1 C/A, which a core reset makes necessary again
+  task automatic load_code();
+    logic [15:0] words;
+    ring_read(REG_CODE_WORDS, words);
+    if (words == 16'(GPS_CODE_WORDS)) return;
+    code_count = 0;
+    ring_write(REG_CODE_ADDR, 16'h0000, "CODE_ADDR write");
+    for (int word = 0; word < GPS_CODE_WORDS; word++)
+      ring_command(REG_CODE_DATA, code_word(word), $sformatf("code word %0d", word));
+    for (int poll = 0; poll < 10; poll++) begin
+      ring_read(REG_CODE_WORDS, words);
+      if (words == 16'(GPS_CODE_WORDS)) break;
+    end
+    if (words != 16'(GPS_CODE_WORDS)) miss($sformatf("setup check: CODE_WORDS reads %0d after the load", words));
+    if (code_order_errors != 0) miss($sformatf("setup check: %0d code words reached the core out of order", code_order_errors));
+    code_order_errors = 0;
+  endtask
+
+  // Results as the core holds them
+  task automatic set_sorter(input bit given);
+    for (int peak = 0; peak < 8; peak++) begin
+      result_bits[PEAK_LSB + 24*peak +: 24] = given ? GIVEN_PEAK : 24'd0;
+      result_bits[LANE_LSB + 4*peak +: 4] = given ? GIVEN_LANE : 4'd0;
+      result_bits[HYP_LSB + 9*peak +: 9] = given ? GIVEN_HYP : 9'd0;
+    end
+    result_bits[NOISE_LSB +: 40] = given ? GIVEN_NOISE : 40'd0;
+  endtask
+
+  task automatic set_sequencer(input logic [2:0] outcome, input logic sat);
+    bit done;
+    done = (outcome == OUTCOME_DONE);
+    result_bits[OUTCOME_LSB +: 3] = outcome;
+    result_bits[SAT_BIT] = done & sat;
+    result_bits[FIRST_LSB +: 24] = done ? GIVEN_FIRST : 24'd0;
+    result_bits[BLOCKS_LSB +: 16] = done ? GIVEN_BLOCKS_M1 : 16'd0;
+  endtask
+
+  // START and the core's answer. The core raises its active level at the core edge after it takes
+  // the START, well before the handshake ends, and the node relies on that: a level still low when
+  // the START has crossed reads as the end of the search.
+  int starts_taken = 0;
+
+  task automatic follow_starts();
+    forever begin
+      wait (start_count != starts_taken);
+      starts_taken = start_count;
+      @(posedge core_clk);
+
+      // The sorter clears at the START, the sequencer keeps its last outcome
+      core_active = 1'b1;
+      set_sorter(1'b0);
+    end
+  endtask
+
+  task automatic start_search();
+    logic [15:0] status;
+    wait_status_clear(16'(1 << STATUS_BUSY), "BUSY before START");
+    ring_command(REG_CONTROL, 16'h0001, "START");
+    ring_read(REG_STATUS, status);
+    if (!status[STATUS_ACTIVE]) miss("setup check: ACTIVE reads 0 after START");
+    for (int cycle = 0; cycle < 1000 && !core_active; cycle++) @(posedge core_clk);
+    if (!core_active) miss("setup check: START never reached the core");
+  endtask
+
+  task automatic send_abort();
+    int aborts;
+    aborts = abort_count;
+    wait_status_clear(16'(1 << STATUS_BUSY), "BUSY before ABORT");
+    ring_command(REG_CONTROL, 16'h0002, "ABORT");
+    for (int cycle = 0; cycle < 1000 && abort_count == aborts; cycle++) @(posedge core_clk);
+    if (abort_count == aborts) miss("setup check: ABORT never reached the core");
+  endtask
+
+  // Ends the search, returning the ring edge before the fall of the core's active level. A DONE
+  // search has had its peaks and noise since the merge.
+  task automatic end_search(input logic [2:0] outcome, input logic sat, output longint end_edge);
+    if (outcome == OUTCOME_DONE) begin
+      repeat (20) @(posedge core_clk);
+      set_sorter(1'b1);
+    end
+    @(posedge ring_clk);
+    end_edge = ring_edge_now();
+    wait_until_ps(ring_edge_ps(end_edge) + end_phase_ps);
+    core_active = 1'b0;
+    set_sequencer(outcome, sat);
+  endtask
+
+  // The results of the last judged search must hold while the next one runs
+  image_t held_image;
+  bit held_valid = 1'b0;
+  string held_where;
+
+  task automatic run_search(input logic [2:0] outcome, input logic sat, output longint end_edge);
+    image_t during;
+    load_code();
+    start_search();
+    if (held_valid) begin
+      read_results(during);
+      if (!same_image(during, held_image))
+        miss($sformatf("hold check while the next search runs, after %s: %s", held_where, describe(during)));
+      held_valid = 1'b0;
+    end
+    repeat (40 + next_random() % 40) @(posedge core_clk);
+    if (outcome == OUTCOME_ABORTED) send_abort();
+    end_search(outcome, sat, end_edge);
+  endtask
+
+  // Clears of the core reset, one time for each result bit
+  int clear_delay_ps [RESULT_BITS];
+  int clear_order [RESULT_BITS];
+
+  function automatic void random_clears(input longint reset_ps);
+    for (int i = 0; i < RESULT_BITS; i++) begin
+      clear_delay_ps[i] = CLEAR_EARLIEST_PS + int'(next_random() % (CLEAR_SPAN_PS + 1));
+
+      // A clear exactly on a ring edge would race the edge, so it is moved by 1 ps
+      if ((reset_ps + clear_delay_ps[i] - RING_FIRST_EDGE_PS) % RING_PERIOD_PS == 0) clear_delay_ps[i]++;
+    end
+  endfunction
+
+  task automatic apply_clears();
+    int elapsed_ps;
+    int bit_index;
+    int key;
+    for (int i = 0; i < RESULT_BITS; i++) begin
+      bit_index = i;
+      key = clear_delay_ps[i];
+      clear_order[i] = i;
+      for (int j = i; j > 0 && clear_delay_ps[clear_order[j - 1]] > key; j--) begin
+        clear_order[j] = clear_order[j - 1];
+        clear_order[j - 1] = bit_index;
+      end
+    end
+    elapsed_ps = 0;
+    for (int i = 0; i < RESULT_BITS; i++) begin
+      bit_index = clear_order[i];
+      if (clear_delay_ps[bit_index] > elapsed_ps) begin
+        #(real'(clear_delay_ps[bit_index] - elapsed_ps) / 1000.0);
+        elapsed_ps = clear_delay_ps[bit_index];
+      end
+      result_bits[bit_index] = 1'b0;
+    end
+  endtask
+
+  // The core reset, held for the minimum that the interface allows
+  task automatic core_reset_at(input longint reset_ps);
+    wait_until_ps(reset_ps);
+    rst_n = 1'b0;
+    core_active = 1'b0;
+    if (now_ps() != reset_ps) miss($sformatf("setup check: rst_n fell at %0d ps, not %0d ps", now_ps(), reset_ps));
+    fork
+      apply_clears();
+    join_none
+    #(RESET_LOW);
+    rst_n = 1'b1;
+  endtask
+
+  // Result registers
+  task automatic read_results(output image_t image);
+    for (int i = 0; i < RESULT_REGISTERS; i++) ring_read(REG_RES_STATUS + 7'(i), image[i]);
+  endtask
+
+  function automatic void expected_image(input logic [2:0] outcome, input logic sat, output image_t image);
+    bit done;
+    done = (outcome == OUTCOME_DONE);
+    image[0] = {12'd0, done & sat, outcome};
+    image[1] = done ? {8'd0, GIVEN_FIRST[23:16]} : 16'd0;
+    image[2] = done ? GIVEN_FIRST[15:0] : 16'd0;
+    image[3] = done ? GIVEN_BLOCKS_M1 : 16'd0;
+    for (int peak = 0; peak < 8; peak++) begin
+      image[4 + 3*peak] = done ? {8'd0, GIVEN_PEAK[23:16]} : 16'd0;
+      image[5 + 3*peak] = done ? GIVEN_PEAK[15:0] : 16'd0;
+      image[6 + 3*peak] = done ? {3'd0, GIVEN_LANE, GIVEN_HYP} : 16'd0;
+    end
+    image[28] = done ? {8'd0, GIVEN_NOISE[39:32]} : 16'd0;
+    image[29] = done ? GIVEN_NOISE[31:16] : 16'd0;
+    image[30] = done ? GIVEN_NOISE[15:0] : 16'd0;
+  endfunction
+
+  function automatic bit same_image(input image_t a, input image_t b);
+    for (int i = 0; i < RESULT_REGISTERS; i++) if (a[i] !== b[i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic string describe(input image_t image);
+    image_t given;
+    int as_given;
+    int zero;
+    expected_image(OUTCOME_DONE, image[0][3], given);
+    as_given = 0;
+    zero = 0;
+    for (int peak = 0; peak < 8; peak++) begin
+      if (image[4 + 3*peak] == given[4 + 3*peak] && image[5 + 3*peak] == given[5 + 3*peak]
+          && image[6 + 3*peak] == given[6 + 3*peak]) as_given++;
+      if (image[4 + 3*peak] == 16'd0 && image[5 + 3*peak] == 16'd0 && image[6 + 3*peak] == 16'd0) zero++;
+    end
+    return $sformatf("OUTCOME %s, SAT %0d, first block %02h%04h, blocks %04h, noise %02h%04h%04h, %0d peaks as given, %0d zero",
+                     outcome_name(image[0][2:0]), image[0][3], image[1][7:0], image[2], image[3],
+                     image[28][7:0], image[29], image[30], as_given, zero);
+  endfunction
+
+  // After a core reset: wait for CORE_RESET and ACTIVE to read 0, read the results twice and judge
+  // them. Returns the outcome read.
+  task automatic judge_results(input logic [2:0] given_outcome, input logic sat, input bit own_only,
+                               input string where, output logic [2:0] recorded);
+    image_t first_read;
+    image_t second_read;
+    image_t own;
+    image_t reset;
+    wait_status_clear(16'(1 << STATUS_CORE_RESET), $sformatf("CORE_RESET at %s", where));
+    wait_status_clear(16'(1 << STATUS_ACTIVE), $sformatf("ACTIVE at %s", where));
+    read_results(first_read);
+    read_results(second_read);
+    recorded = first_read[0][2:0];
+    expected_image(given_outcome, sat, own);
+    expected_image(OUTCOME_CORE_RESET, 1'b0, reset);
+    if (!same_image(first_read, own) && own_only)
+      miss($sformatf("late reset check at %s: %s, for a search that ended %s", where, describe(first_read),
+                     outcome_name(given_outcome)));
+    if (!same_image(first_read, own) && !own_only && !same_image(first_read, reset))
+      miss($sformatf("outcome check at %s: %s, for a search that ended %s", where, describe(first_read),
+                     outcome_name(given_outcome)));
+    if (!same_image(first_read, second_read))
+      miss($sformatf("hold check at %s: second read %s", where, describe(second_read)));
+    held_image = first_read;
+    held_valid = 1'b1;
+    held_where = where;
+  endtask
+
+  // Copy edge. In searches without a reset the first block changes to a marker just after ring
+  // edge k of the end, and the node records the value given only if it copied at k or earlier.
+  int copy_edge = 0;
+
+  task automatic find_copy_edge();
+    longint end_edge;
+    logic [15:0] high;
+    logic [15:0] low;
+    image_t first_read;
+    image_t own;
+    sweep_name = "copy edge";
+    for (int k = 1; k <= 12 && copy_edge == 0; k++) begin
+      run_search(OUTCOME_DONE, 1'b0, end_edge);
+      wait_until_ps(ring_edge_ps(end_edge + k) + 1000);
+      result_bits[FIRST_LSB +: 24] = MARKER_FIRST;
+      wait_status_clear(16'(1 << STATUS_ACTIVE), "ACTIVE");
+      ring_read(REG_RES_FIRST_HI, high);
+      ring_read(REG_RES_FIRST_LO, low);
+      if ({high[7:0], low} == GIVEN_FIRST) copy_edge = k;
+      else if ({high[7:0], low} != MARKER_FIRST)
+        miss($sformatf("copy edge search: first block reads %02h%04h with the marker after edge %0d", high[7:0], low, k));
+    end
+    if (copy_edge == 0) begin
+      miss("copy edge search: no copy within 12 ring edges of the end");
+      copy_edge = 5;
+    end
+
+    // A clean search, which must leave its own results
+    run_search(OUTCOME_DONE, 1'b1, end_edge);
+    wait_status_clear(16'(1 << STATUS_ACTIVE), "ACTIVE");
+    read_results(first_read);
+    expected_image(OUTCOME_DONE, 1'b1, own);
+    if (!same_image(first_read, own)) miss($sformatf("outcome check without a reset: %s", describe(first_read)));
+  endtask
+
+  // Ring edges from the fall of the core's active level to the first STATUS read with ACTIVE 0.
+  // STATUS is polled back to back at each of the seven phases of the 7-cycle frame.
+  int active_fall_edge = 0;
+
+  task automatic measure_active_fall();
+    longint end_edge;
+    logic [15:0] status;
+    logic [2:0] answer;
+    longint sample_edge;
+    int last_high;
+    int first_low;
+    int zeros;
+    sweep_name = "ACTIVE fall";
+    last_high = -1;
+    first_low = 1000;
+    for (int phase = 0; phase < 7; phase++) begin
+      run_search(OUTCOME_DONE, 1'b0, end_edge);
+      repeat (phase) @(posedge ring_clk);
+      zeros = 0;
+      while (zeros < 3) begin
+        ring_frame(NODE_ADDRESS, 1'b0, REG_STATUS, 16'h0000, status, answer, sample_edge);
+        if (status[STATUS_ACTIVE]) begin
+          if (zeros != 0) miss("ACTIVE read 1 again after reading 0");
+          if (int'(sample_edge - end_edge) > last_high) last_high = int'(sample_edge - end_edge);
+        end else begin
+          zeros++;
+          if (int'(sample_edge - end_edge) < first_low) first_low = int'(sample_edge - end_edge);
+        end
+      end
+    end
+    if (first_low != last_high + 1)
+      miss($sformatf("ACTIVE read 1 up to ring edge %0d and 0 from edge %0d", last_high, first_low));
+    active_fall_edge = first_low;
+  endtask
+
+  // One sweep of the core reset across the copy edge
+  int step_ps = 500;
+  int span_edges = 3;
+  longint latest_reset_all_ps = -1000000;
+
+  task automatic sweep(input logic [2:0] given_outcome);
+    longint end_edge;
+    longint copy_ps;
+    longint reset_ps;
+    logic sat;
+    logic [2:0] recorded;
+    int points;
+    int reset_count;
+    int own_count;
+    int errors_before;
+    int missed;
+    longint first_miss_ps;
+    longint last_miss_ps;
+    longint latest_reset_ps;
+    longint earliest_own_ps;
+    string where;
+    sweep_name = $sformatf("%s sweep", outcome_name(given_outcome));
+    points = 0;
+    reset_count = 0;
+    own_count = 0;
+    missed = 0;
+    latest_reset_ps = -1000000;
+    earliest_own_ps = 1000000;
+    first_miss_ps = 0;
+    last_miss_ps = 0;
+    for (longint offset_ps = -span_edges * RING_PERIOD_PS; offset_ps <= span_edges * RING_PERIOD_PS;
+         offset_ps += step_ps) begin
+      sat = 1'(next_random() >> 7);
+      run_search(given_outcome, sat, end_edge);
+      copy_ps = ring_edge_ps(end_edge + copy_edge);
+      reset_ps = copy_ps + offset_ps;
+      where = $sformatf("rst_n %s ns from the copy edge (%0.3f ring cycles after core_active fell)",
+                        signed_ns(offset_ps), real'(reset_ps - ring_edge_ps(end_edge) - end_phase_ps) / real'(RING_PERIOD_PS));
+      if (reset_ps <= ring_edge_ps(end_edge) + end_phase_ps) begin
+        miss($sformatf("sweep point %s lies before the end of the search", where));
+        continue;
+      end
+      random_clears(reset_ps);
+      core_reset_at(reset_ps);
+      errors_before = errors;
+      judge_results(given_outcome, sat, 1'b0, where, recorded);
+      points++;
+      if (errors != errors_before) begin
+        if (missed == 0) first_miss_ps = offset_ps;
+        last_miss_ps = offset_ps;
+        missed++;
+      end else if (recorded == OUTCOME_CORE_RESET) begin
+        reset_count++;
+        if (offset_ps > latest_reset_ps) latest_reset_ps = offset_ps;
+      end else begin
+        own_count++;
+        if (offset_ps < earliest_own_ps) earliest_own_ps = offset_ps;
+      end
+    end
+    $display("%s: %0d points, rst_n %s to %s ns from the copy edge in %0.3f ns steps, %0d CORE_RESET, %0d %s, %0d missed%s, %s, %s",
+             sweep_name, points, signed_ns(-span_edges * RING_PERIOD_PS), signed_ns(span_edges * RING_PERIOD_PS),
+             real'(step_ps) / 1000.0, reset_count, own_count, outcome_name(given_outcome), missed,
+             missed == 0 ? "" : $sformatf(" (from %s to %s ns)", signed_ns(first_miss_ps), signed_ns(last_miss_ps)),
+             reset_count == 0 ? "no CORE_RESET" :
+               $sformatf("latest CORE_RESET at %s ns (%0.3f ring cycles after core_active fell)", signed_ns(latest_reset_ps),
+                         real'(latest_reset_ps + copy_edge * RING_PERIOD_PS - end_phase_ps) / real'(RING_PERIOD_PS)),
+             own_count == 0 ? $sformatf("no %s", outcome_name(given_outcome)) :
+               $sformatf("earliest %s at %s ns", outcome_name(given_outcome), signed_ns(earliest_own_ps)));
+    if (latest_reset_ps > latest_reset_all_ps) latest_reset_all_ps = latest_reset_ps;
+  endtask
+
+  // Directed case: rst_n 4 ns before the copy edge, the outcome bits in the mask cleared 2 ns after
+  // the edge and every other bit 2 ns before it
+  task automatic directed(input logic [2:0] given_outcome, input logic [2:0] late_bits, input string name);
+    longint end_edge;
+    longint reset_ps;
+    logic [2:0] recorded;
+    int errors_before;
+    sweep_name = name;
+    run_search(given_outcome, 1'b0, end_edge);
+    reset_ps = ring_edge_ps(end_edge + copy_edge) - 4000;
+    for (int i = 0; i < RESULT_BITS; i++) clear_delay_ps[i] = 2000;
+    for (int i = 0; i < 3; i++) if (late_bits[i]) clear_delay_ps[OUTCOME_LSB + i] = 6000;
+    core_reset_at(reset_ps);
+    errors_before = errors;
+    judge_results(given_outcome, 1'b0, 1'b0, "rst_n -4 ns from the copy edge, late outcome bits cleared +2 ns", recorded);
+    $display("%s: OUTCOME %s recorded, %s", name, outcome_name(recorded), errors == errors_before ? "passed" : "missed");
+  endtask
+
+  // A core reset that falls after ACTIVE reads 0 comes after the search ended, so it must leave the
+  // search's own outcome and results. The points start half a ring cycle after the first edge
+  // with ACTIVE 0 and follow at one-cycle steps.
+  task automatic late_resets(input logic [2:0] given_outcome);
+    longint end_edge;
+    longint reset_ps;
+    logic [2:0] recorded;
+    int errors_before;
+    int passed;
+    string where;
+    sweep_name = $sformatf("%s late resets", outcome_name(given_outcome));
+    passed = 0;
+    for (int delay = 0; delay < 8; delay++) begin
+      run_search(given_outcome, 1'b1, end_edge);
+      reset_ps = ring_edge_ps(end_edge + active_fall_edge + delay) + RING_PERIOD_PS / 2;
+      where = $sformatf("rst_n %0d.5 ring cycles after the first edge with ACTIVE 0 (%0.3f ring cycles after core_active fell)",
+                        delay, real'(reset_ps - ring_edge_ps(end_edge) - end_phase_ps) / real'(RING_PERIOD_PS));
+      random_clears(reset_ps);
+      core_reset_at(reset_ps);
+      errors_before = errors;
+      judge_results(given_outcome, 1'b1, 1'b1, where, recorded);
+      if (errors == errors_before) passed++;
+    end
+    $display("%s: %0d of 8 kept %s, rst_n %0.3f to %0.3f ring cycles after core_active fell", sweep_name, passed,
+             outcome_name(given_outcome),
+             real'((active_fall_edge * 2 + 1) * RING_PERIOD_PS / 2 - end_phase_ps) / real'(RING_PERIOD_PS),
+             real'((active_fall_edge * 2 + 15) * RING_PERIOD_PS / 2 - end_phase_ps) / real'(RING_PERIOD_PS));
+  endtask
+
+  // Watchdog, allowing 80 us for each search of the sweeps and 20 ms for the rest
+  task automatic watchdog();
+    real limit_ns;
+    limit_ns = 20.0e6 + 4.0 * 80.0e3 * real'(2 * span_edges * RING_PERIOD_PS / step_ps + 1);
+    #(limit_ns);
+    miss($sformatf("watchdog: the bench ran past %0.1f ms of simulated time", limit_ns / 1.0e6));
+    $display("BENCH FAIL");
+    $finish;
+  endtask
+
+  // Test sequence
+  initial begin
+    logic [15:0] value;
+    logic [2:0] answer;
+    longint sample_edge;
+    int seed;
+
+    if ($value$plusargs("seed=%d", seed)) random_state = (seed == 0) ? 1 : seed;
+    void'($value$plusargs("step_ps=%d", step_ps));
+    void'($value$plusargs("span_edges=%d", span_edges));
+    void'($value$plusargs("end_phase_ps=%d", end_phase_ps));
+    if (end_phase_ps < 1000 || end_phase_ps > RING_PERIOD_PS - 1000) begin
+      miss($sformatf("setup check: +end_phase_ps=%0d is not between 1000 and %0d", end_phase_ps, RING_PERIOD_PS - 1000));
+      end_phase_ps = 13000;
+    end
+    $display("seed %0d, rst_n swept over %0d ring cycles each side of the copy edge in %0d ps steps, core_active falls %0d ps after a ring edge",
+             random_state, span_edges, step_ps, end_phase_ps);
+
+    if (step_ps < 1) begin
+      miss($sformatf("setup check: +step_ps=%0d is not positive", step_ps));
+      step_ps = 500;
+    end
+
+    fork
+      follow_starts();
+      watchdog();
+    join_none
+
+    #(RESET_LOW);
+    ring_rst_n = 1'b1;
+    rst_n = 1'b1;
+    repeat (4) @(posedge ring_clk);
+    wait_status_clear(16'(1 << STATUS_CORE_RESET), "CORE_RESET after the first reset");
+
+    ring_read(REG_ID, value);
+    if (value != {8'hAC, 8'(LANES)}) miss($sformatf("setup check: ID reads %04h", value));
+    ring_frame(8'h52, 1'b0, REG_ID, 16'h1234, value, answer, sample_edge);
+    ring_write(REG_MODE, 16'h0000, "MODE write");
+
+    find_copy_edge();
+    $display("copy edge: the node takes the results at ring edge %0d after the core's active level falls", copy_edge);
+
+    measure_active_fall();
+    $display("without a core reset ACTIVE reads 0 from ring edge %0d after the core's active level falls (%0.3f ring cycles later)",
+             active_fall_edge, real'(active_fall_edge * RING_PERIOD_PS - end_phase_ps) / real'(RING_PERIOD_PS));
+
+    directed(OUTCOME_DONE, 3'b111, "DONE, outcome cleared last");
+    directed(OUTCOME_OVERRUN, 3'b001, "OVERRUN, bit 0 cleared last");
+    directed(OUTCOME_TORN, 3'b001, "TORN, bit 0 cleared last");
+    directed(OUTCOME_ABORTED, 3'b000, "ABORTED, every bit cleared early");
+
+    sweep(OUTCOME_DONE);
+    sweep(OUTCOME_OVERRUN);
+    sweep(OUTCOME_TORN);
+    sweep(OUTCOME_ABORTED);
+
+    late_resets(OUTCOME_DONE);
+    late_resets(OUTCOME_OVERRUN);
+
+    $display("latest core reset that records CORE_RESET: %s ns from the copy edge, %0.3f ring cycles after core_active fell",
+             signed_ns(latest_reset_all_ps),
+             real'(latest_reset_all_ps + copy_edge * RING_PERIOD_PS - end_phase_ps) / real'(RING_PERIOD_PS));
+    $display("%0d frames, %0d misses, %0.1f us simulated", frame_count, errors, $realtime / 1000.0);
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule

// Correlator lane
//
// A lane correlates each sample block against 512 code-phase hypotheses at its own Doppler bin.
// The carrier NCO rotates the samples into the wiped-sample register as they stream past, and a
// 44-sample code window, fed from the shared code RAM through a two-word prefetch, moves on by one
// sample per hypothesis. One adder tree forms the I and the Q correlation on alternate cycles, and
// the bank is read on one cycle and written on the next, each word five cycles after its read.
// Most register groups sit behind clock gates that open only in the cycles in which they load.
module acq_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  mode,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_lane,
  input  logic        cfg_field,
  input  logic [31:0] cfg_data,
  input  logic        go,
  input  logic        stop,
  input  logic        st_valid,
  input  logic [3:0]  st_i,
  input  logic [3:0]  st_q,
  input  logic        st_first,
  input  logic        blk_first,
  input  logic        blk_dump,
  input  logic        blk_final,
  input  logic        cd_valid,
  input  logic [3:0]  cd_lane,
  input  logic        cd_tag,
  input  logic [15:0] cd_word,
  output logic        ready,
  output logic [7:0]  rq_addr,
  output logic        rq_tag,
  output logic        sat,
  output logic        nc_valid,
  output logic [23:0] nc_value,
  output logic [8:0]  nc_hyp
);

  localparam int SAMPLES = 44;
  localparam int GROUPS = SAMPLES / 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REDUCE,
    STATE_FILL,
    STATE_ARMED,
    STATE_STREAM,
    STATE_SWEEP
  } state_t;

  // One wiped sample times a carrier factor of 1 or 2, either sign
  function automatic logic signed [5:0] rotate_term(
    input logic signed [3:0] value,
    input logic              twice,
    input logic              negate
  );
    logic signed [5:0] scaled;
    scaled = twice ? 6'(value) <<< 1 : 6'(value);
    rotate_term = negate ? -scaled : scaled;
  endfunction

  state_t state;

  // Code geometry, from a mode that holds still through a search
  logic        beidou;
  logic        galileo;
  logic [14:0] code_samples;
  logic [11:0] last_chip;
  logic [7:0]  last_word;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beidou <= 1'b0;
      galileo <= 1'b0;
    end else begin
      beidou <= mode == 2'd1;
      galileo <= mode == 2'd2;
    end
  end

  assign code_samples = galileo ? 15'd16368 : 15'd4092;
  assign last_chip = galileo ? 12'd4091 : (beidou ? 12'd2045 : 12'd1022);
  assign last_word = last_chip[11:4];

  // Configuration registers
  logic        cfg_hit;
  logic        freq_write;
  logic        phase_write;
  logic        freq_clk;
  logic        phase_clk;
  logic [31:0] freq;
  logic [13:0] start_phase;

  assign cfg_hit = cfg_valid && cfg_lane == 4'(LANE);
  assign freq_write = cfg_hit && !cfg_field;
  assign phase_write = cfg_hit && cfg_field;

  acq_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (freq_write),
    .test_enable (scan_en),
    .gated_clk   (freq_clk)
  );

  acq_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_write),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge freq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freq <= '0;
    end else begin
      freq <= cfg_data;
    end
  end

  always_ff @(posedge phase_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_phase <= '0;
    end else begin
      start_phase <= cfg_data[13:0];
    end
  end

  // Block start phase, reduced modulo the code length
  //
  // Each subtraction of L takes two cycles, a compare and a step, so that the restart of the code
  // source below comes straight from registers. A PHASE of 16,383 needs four steps at L = 4,092.
  logic [14:0] block_phase;
  logic [15:0] phase_excess;
  logic        compared;
  logic        restart;
  logic        reduce_step;
  logic [9:0]  sweep_count;
  logic        sweep_done;
  logic        block_phase_clk;
  logic        excess_clk;

  assign restart = state == STATE_REDUCE && compared && phase_excess[15];
  assign reduce_step = state == STATE_REDUCE && compared && !phase_excess[15];
  assign sweep_done = state == STATE_SWEEP && sweep_count == 10'd1023;

  acq_clock_gate u_block_phase_gate (
    .clk         (clk),
    .enable      (go || reduce_step || sweep_done),
    .test_enable (scan_en),
    .gated_clk   (block_phase_clk)
  );

  acq_clock_gate u_excess_gate (
    .clk         (clk),
    .enable      (state == STATE_REDUCE),
    .test_enable (scan_en),
    .gated_clk   (excess_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= state == STATE_REDUCE && !compared && !go && !stop;
    end
  end

  always_ff @(posedge excess_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_excess <= '0;
    end else begin
      phase_excess <= {1'b0, block_phase} - {1'b0, code_samples};
    end
  end

  always_ff @(posedge block_phase_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_phase <= '0;
    end else if (go) begin
      block_phase <= {1'b0, start_phase};
    end else if (reduce_step) begin
      block_phase <= phase_excess[14:0];
    end else begin
      block_phase <= block_phase + 15'd44;
    end
  end

  // Sample intake and carrier NCO
  logic        sample_accept;
  logic [5:0]  sample_count;
  logic [15:0] carrier_low;
  logic        carrier_carry;
  logic [15:0] carrier_high;
  logic        block_first;
  logic        block_dump;
  logic        block_final;
  logic        s1_valid;
  logic        s1_last;
  logic [3:0]  s1_i;
  logic [3:0]  s1_q;
  logic        block_start;
  logic        intake_clk;
  logic        block_clk;
  logic        carrier_low_clk;
  logic        carrier_high_clk;

  assign sample_accept = st_valid && ((state == STATE_ARMED && st_first) || (state == STATE_STREAM && sample_count != 6'd44));
  assign block_start = sample_accept && state == STATE_ARMED;

  acq_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (sample_accept),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  acq_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge intake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_count <= '0;
      s1_i <= '0;
      s1_q <= '0;
    end else begin
      sample_count <= state == STATE_ARMED ? 6'd1 : sample_count + 6'd1;
      s1_i <= st_i;
      s1_q <= st_q;
    end
  end

  // Block flags, from the first sample
  always_ff @(posedge block_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_first <= 1'b0;
      block_dump <= 1'b0;
      block_final <= 1'b0;
    end else begin
      block_first <= blk_first;
      block_dump <= blk_dump;
      block_final <= blk_final;
    end
  end

  // The upper half of the NCO takes the carry of the lower half one cycle later, while the sample
  // waits in S1, so it holds the upper bits of the phase before that sample.
  acq_clock_gate u_carrier_low_gate (
    .clk         (clk),
    .enable      (go || sample_accept),
    .test_enable (scan_en),
    .gated_clk   (carrier_low_clk)
  );

  acq_clock_gate u_carrier_high_gate (
    .clk         (clk),
    .enable      (go || s1_valid),
    .test_enable (scan_en),
    .gated_clk   (carrier_high_clk)
  );

  always_ff @(posedge carrier_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carrier_low <= '0;
      carrier_carry <= 1'b0;
    end else if (go) begin
      carrier_low <= '0;
      carrier_carry <= 1'b0;
    end else begin
      {carrier_carry, carrier_low} <= {1'b0, carrier_low} + {1'b0, freq[15:0]};
    end
  end

  always_ff @(posedge carrier_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carrier_high <= '0;
    end else if (go) begin
      carrier_high <= '0;
    end else begin
      carrier_high <= carrier_high + freq[31:16] + 16'(carrier_carry);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= sample_accept && !go && !stop;
      s1_last <= sample_accept && state == STATE_STREAM && sample_count == 6'd43 && !go && !stop;
    end
  end

  // Wipe-off
  logic              cos_twice;
  logic              cos_negate;
  logic              sin_twice;
  logic              sin_negate;
  logic signed [5:0] wipe_i;
  logic signed [5:0] wipe_q;
  logic [2:0]        octant;

  assign octant = carrier_high[15:13];
  assign cos_twice = !(octant[1] ^ octant[0]);
  assign cos_negate = octant[2] ^ octant[1];
  assign sin_twice = octant[1] ^ octant[0];
  assign sin_negate = octant[2];
  assign wipe_i = rotate_term(s1_i, cos_twice, cos_negate) + rotate_term(s1_q, sin_twice, sin_negate);
  assign wipe_q = rotate_term(s1_q, cos_twice, cos_negate) + rotate_term(s1_i, sin_twice, !sin_negate);

  // Wiped-sample register, sample k in slot k once the block is in
  logic                   wiped_clk;
  logic [SAMPLES*6-1:0]   wiped_i;
  logic [SAMPLES*6-1:0]   wiped_q;
  logic                   s2_valid;
  logic signed [11:0]     block_sum_i;
  logic signed [11:0]     block_sum_q;
  logic signed [5:0]      newest_i;
  logic signed [5:0]      newest_q;
  logic                   block_sum_clk;

  acq_clock_gate u_wiped_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (wiped_clk)
  );

  always_ff @(posedge wiped_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wiped_i <= '0;
      wiped_q <= '0;
    end else begin
      wiped_i <= {wipe_i, wiped_i[SAMPLES*6-1:6]};
      wiped_q <= {wipe_q, wiped_q[SAMPLES*6-1:6]};
    end
  end

  // Sums of the wiped samples, for the correlation identity below
  assign newest_i = wiped_i[SAMPLES*6-1 -: 6];
  assign newest_q = wiped_q[SAMPLES*6-1 -: 6];

  acq_clock_gate u_block_sum_gate (
    .clk         (clk),
    .enable      (block_start || s2_valid),
    .test_enable (scan_en),
    .gated_clk   (block_sum_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge block_sum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_sum_i <= '0;
      block_sum_q <= '0;
    end else if (block_start) begin
      block_sum_i <= '0;
      block_sum_q <= '0;
    end else begin
      block_sum_i <= block_sum_i + 12'(newest_i);
      block_sum_q <= block_sum_q + 12'(newest_q);
    end
  end

  // Code sample source
  logic [15:0] word_now;
  logic [15:0] word_next;
  logic        now_valid;
  logic        next_valid;
  logic [11:0] chip;
  logic [1:0]  sub;
  logic [7:0]  fetch_addr;
  logic        ack_tag;
  logic        stale;
  logic [5:0]  fill_count;
  logic [11:0] restart_chip;
  logic [1:0]  restart_sub;
  logic        chip_end;
  logic        code_end;
  logic        word_end;
  logic        code_bit;
  logic        fill_step;
  logic        sweep_step;
  logic        step;
  logic        switch_word;
  logic        response;
  logic        take;
  logic        fetching;
  logic        outstanding;
  logic        issue;
  logic        word_now_load;
  logic        word_next_load;
  logic        word_now_clk;
  logic        word_next_clk;
  logic        chip_clk;
  logic        sub_clk;
  logic        fill_clk;
  logic        fetch_clk;
  logic        request_clk;

  assign restart_chip = beidou ? {1'b0, block_phase[11:1]} : block_phase[13:2];
  assign restart_sub = beidou ? {1'b0, block_phase[0]} : block_phase[1:0];
  assign chip_end = beidou ? sub[0] : sub == 2'd3;
  assign code_end = chip == last_chip;
  assign word_end = chip_end && (chip[3:0] == 4'd15 || code_end);
  assign code_bit = word_now[chip[3:0]] ^ (galileo && sub[1]);

  assign fill_step = state == STATE_FILL && now_valid;
  assign sweep_step = state == STATE_SWEEP && sweep_count[0] && sweep_count[9:1] != 9'd511;
  assign step = fill_step || sweep_step;
  assign switch_word = step && word_end;

  assign outstanding = rq_tag != ack_tag;
  assign response = cd_valid && cd_lane == 4'(LANE) && outstanding && cd_tag == rq_tag;
  assign take = response && !stale && !restart && !go;
  assign fetching = state == STATE_FILL || state == STATE_ARMED || state == STATE_STREAM || state == STATE_SWEEP;
  assign issue = fetching && !outstanding && !(now_valid && next_valid);

  // Prefetch words
  assign word_now_load = !go && !restart && ((switch_word && (next_valid || take)) || (!switch_word && take && !now_valid));
  assign word_next_load = take && now_valid && !switch_word;

  acq_clock_gate u_word_now_gate (
    .clk         (clk),
    .enable      (word_now_load),
    .test_enable (scan_en),
    .gated_clk   (word_now_clk)
  );

  acq_clock_gate u_word_next_gate (
    .clk         (clk),
    .enable      (word_next_load),
    .test_enable (scan_en),
    .gated_clk   (word_next_clk)
  );

  always_ff @(posedge word_now_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_now <= '0;
    end else if (switch_word && next_valid) begin
      word_now <= word_next;
    end else begin
      word_now <= cd_word;
    end
  end

  always_ff @(posedge word_next_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_next <= '0;
    end else begin
      word_next <= cd_word;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (go || restart) begin
      now_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (switch_word) begin
      next_valid <= 1'b0;
      now_valid <= next_valid || take;
    end else if (take && now_valid) begin
      next_valid <= 1'b1;
    end else if (take) begin
      now_valid <= 1'b1;
    end
  end

  // Chip pointer and fill count
  acq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (restart || (step && chip_end)),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  acq_clock_gate u_sub_gate (
    .clk         (clk),
    .enable      (restart || step),
    .test_enable (scan_en),
    .gated_clk   (sub_clk)
  );

  acq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (restart || fill_step),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge chip_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chip <= '0;
    end else if (restart) begin
      chip <= restart_chip;
    end else begin
      chip <= code_end ? 12'd0 : chip + 12'd1;
    end
  end

  always_ff @(posedge sub_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sub <= '0;
    end else if (restart) begin
      sub <= restart_sub;
    end else begin
      sub <= chip_end ? 2'd0 : sub + 2'd1;
    end
  end

  always_ff @(posedge fill_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_count <= '0;
    end else if (restart) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_count + 6'd1;
    end
  end

  // Code word requests, one outstanding at a time
  acq_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (restart || issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  acq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge fetch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_addr <= '0;
    end else if (restart) begin
      fetch_addr <= restart_chip[11:4];
    end else begin
      fetch_addr <= fetch_addr == last_word ? 8'd0 : fetch_addr + 8'd1;
    end
  end

  // A restart comes only in STATE_REDUCE, where no request issues
  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rq_addr <= '0;
      rq_tag <= 1'b0;
    end else begin
      rq_addr <= fetch_addr;
      rq_tag <= !rq_tag;
    end
  end

  // Only the answer to the request in flight counts. A restart leaves that request in flight,
  // and its word is dropped when it comes back.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_tag <= 1'b0;
      stale <= 1'b0;
    end else if (go) begin
      ack_tag <= rq_tag;
      stale <= 1'b0;
    end else begin
      if (response) begin
        ack_tag <= rq_tag;
      end
      if (restart) begin
        stale <= outstanding && !response;
      end else if (response) begin
        stale <= 1'b0;
      end
    end
  end

  // Code window, sample k of the hypothesis in slot k
  logic               window_clk;
  logic [SAMPLES-1:0] window;

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window <= '0;
    end else begin
      window <= {code_bit, window[SAMPLES-1:1]};
    end
  end

  // Lane state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
    end else if (go) begin
      state <= STATE_REDUCE;
    end else if (stop) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_REDUCE: begin
          if (restart) begin
            state <= STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (fill_step && fill_count == 6'd43) begin
            state <= STATE_ARMED;
          end
        end
        STATE_ARMED: begin
          if (sample_accept) begin
            state <= STATE_STREAM;
          end
        end
        STATE_STREAM: begin
          if (s1_last) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          if (sweep_done) begin
            state <= block_final ? STATE_IDLE : STATE_REDUCE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_count <= '0;
    end else if (state == STATE_SWEEP) begin
      sweep_count <= sweep_count + 10'd1;
    end else begin
      sweep_count <= '0;
    end
  end

  // Stage k holds the I half of a hypothesis that entered the tree k cycles ago
  logic [7:1] stage_valid;
  logic       tree_enter;

  assign tree_enter = state == STATE_SWEEP && !sweep_count[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else if (go || stop) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], tree_enter};
    end
  end

  // Correlator: CI = sum of the wiped samples minus twice those under a negative code sample
  logic signed [5:0]  term [SAMPLES];
  logic signed [7:0]  group_sum [GROUPS];
  logic signed [9:0]  part_sum [3];
  logic signed [11:0] negative_sum;
  logic signed [12:0] twice_negative;
  logic signed [12:0] block_sum;
  logic signed [11:0] corr;
  logic signed [11:0] corr_negated;
  logic signed [11:0] corr_held;
  logic signed [11:0] corr_negated_held;
  logic               tree_first_clk;
  logic               tree_second_clk;
  logic               negative_clk;
  logic               corr_clk;
  logic               held_clk;

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      if (!window[k]) begin
        term[k] = 6'sd0;
      end else if (sweep_count[0]) begin
        term[k] = wiped_q[k*6 +: 6];
      end else begin
        term[k] = wiped_i[k*6 +: 6];
      end
    end
  end

  // Adder tree, I half then Q half
  acq_clock_gate u_tree_first_gate (
    .clk         (clk),
    .enable      (tree_enter || stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (tree_first_clk)
  );

  acq_clock_gate u_tree_second_gate (
    .clk         (clk),
    .enable      (stage_valid[1] || stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (tree_second_clk)
  );

  acq_clock_gate u_negative_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (negative_clk)
  );

  always_ff @(posedge tree_first_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int j = 0; j < GROUPS; j++) begin
        group_sum[j] <= '0;
      end
    end else begin
      for (int j = 0; j < GROUPS; j++) begin
        group_sum[j] <= 8'(term[4*j]) + 8'(term[4*j+1]) + 8'(term[4*j+2]) + 8'(term[4*j+3]);
      end
    end
  end

  always_ff @(posedge tree_second_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_sum[0] <= '0;
      part_sum[1] <= '0;
      part_sum[2] <= '0;
    end else begin
      part_sum[0] <= 10'(group_sum[0]) + 10'(group_sum[1]) + 10'(group_sum[2]) + 10'(group_sum[3]);
      part_sum[1] <= 10'(group_sum[4]) + 10'(group_sum[5]) + 10'(group_sum[6]) + 10'(group_sum[7]);
      part_sum[2] <= 10'(group_sum[8]) + 10'(group_sum[9]) + 10'(group_sum[10]);
    end
  end

  always_ff @(posedge negative_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      negative_sum <= '0;
    end else begin
      negative_sum <= 12'(part_sum[0]) + 12'(part_sum[1]) + 12'(part_sum[2]);
    end
  end

  assign twice_negative = 13'(negative_sum) <<< 1;
  assign block_sum = stage_valid[3] ? 13'(block_sum_i) : 13'(block_sum_q);

  // The I result waits one cycle in the held copy for its Q partner
  acq_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  acq_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge corr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr <= '0;
      corr_negated <= '0;
    end else begin
      corr <= 12'(block_sum - twice_negative);
      corr_negated <= 12'(twice_negative - block_sum);
    end
  end

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_held <= '0;
      corr_negated_held <= '0;
    end else begin
      corr_held <= corr;
      corr_negated_held <= corr_negated;
    end
  end

  // Bank port registers
  logic        read_slot;
  logic        write_slot;
  logic [8:0]  read_hyp;
  logic [8:0]  write_hyp;
  logic        bank_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic [63:0] bank_dout;
  logic [63:0] word_read;
  logic [63:0] write_word;
  logic        address_clk;
  logic        read_count_clk;
  logic        write_count_clk;
  logic        e2_clk;
  logic        e3_clk;
  logic        e4_clk;
  logic        e5_clk;

  assign read_slot = stage_valid[2];
  assign write_slot = stage_valid[7];

  acq_clock_gate u_read_count_gate (
    .clk         (clk),
    .enable      (go || read_slot),
    .test_enable (scan_en),
    .gated_clk   (read_count_clk)
  );

  acq_clock_gate u_write_count_gate (
    .clk         (clk),
    .enable      (go || write_slot),
    .test_enable (scan_en),
    .gated_clk   (write_count_clk)
  );

  acq_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_slot || write_slot),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  acq_clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (write_slot),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always_ff @(posedge read_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hyp <= '0;
    end else if (go) begin
      read_hyp <= '0;
    end else begin
      read_hyp <= read_hyp + 9'd1;
    end
  end

  always_ff @(posedge write_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_hyp <= '0;
    end else if (go) begin
      write_hyp <= '0;
    end else begin
      write_hyp <= write_hyp + 9'd1;
    end
  end

  // The enables fall after every access
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
    end else if (read_slot) begin
      bank_men <= !block_first;
      bank_ren <= !block_first;
      bank_wen <= 1'b0;
    end else if (write_slot) begin
      bank_men <= 1'b1;
      bank_ren <= 1'b0;
      bank_wen <= 1'b1;
    end else begin
      bank_men <= 1'b0;
      bank_ren <= 1'b0;
      bank_wen <= 1'b0;
    end
  end

  always_ff @(posedge address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_addr <= '0;
    end else if (read_slot) begin
      bank_addr <= read_hyp;
    end else begin
      bank_addr <= write_hyp;
    end
  end

  // E5: write data, also the final sum that the sorter takes
  always_ff @(posedge e5_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_din <= '0;
    end else begin
      bank_din <= write_word;
    end
  end

  acq_bank_sram u_bank (
    .clk  (clk),
    .men  (bank_men),
    .wen  (bank_wen),
    .ren  (bank_ren),
    .addr (bank_addr),
    .din  (bank_din),
    .dout (bank_dout)
  );

  // E2: output register right at the macro pins, loaded the cycle after E1
  acq_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_read <= '0;
    end else begin
      word_read <= bank_dout;
    end
  end

  // E3: coherent sums and their magnitudes
  logic signed [19:0] old_i;
  logic signed [19:0] old_q;
  logic [23:0]        old_n;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [19:0] negated_i;
  logic signed [19:0] negated_q;
  logic [19:0]        e3_i;
  logic [19:0]        e3_q;
  logic [19:0]        e3_abs_i;
  logic [19:0]        e3_abs_q;
  logic [23:0]        e3_n;

  assign old_i = block_first ? 20'sd0 : signed'(word_read[63:44]);
  assign old_q = block_first ? 20'sd0 : signed'(word_read[43:24]);
  assign old_n = block_first ? 24'd0 : word_read[23:0];

  // No coherent interval is long enough to leave 20 bits, so the sums wrap freely. The negated
  // sum is formed beside the sum so that the magnitude needs no adder after it.
  assign sum_i = old_i + 20'(corr_held);
  assign sum_q = old_q + 20'(corr);
  assign negated_i = ~old_i + 20'(corr_negated_held) + 20'sd1;
  assign negated_q = ~old_q + 20'(corr_negated) + 20'sd1;

  acq_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e3_i <= '0;
      e3_q <= '0;
      e3_abs_i <= '0;
      e3_abs_q <= '0;
      e3_n <= '0;
    end else begin
      e3_i <= sum_i;
      e3_q <= sum_q;
      e3_abs_i <= sum_i[19] ? negated_i : sum_i;
      e3_abs_q <= sum_q[19] ? negated_q : sum_q;
      e3_n <= old_n;
    end
  end

  // E4: magnitude, both ways round, picked by the larger side
  logic [19:0] magnitude_i_large;
  logic [19:0] magnitude_q_large;
  logic [19:0] e4_i;
  logic [19:0] e4_q;
  logic [19:0] e4_magnitude;
  logic [23:0] e4_n;

  assign magnitude_i_large = e3_abs_i + (e3_abs_q >> 2) + (e3_abs_q >> 3);
  assign magnitude_q_large = e3_abs_q + (e3_abs_i >> 2) + (e3_abs_i >> 3);

  acq_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e4_i <= '0;
      e4_q <= '0;
      e4_magnitude <= '0;
      e4_n <= '0;
    end else begin
      e4_i <= block_dump ? 20'd0 : e3_i;
      e4_q <= block_dump ? 20'd0 : e3_q;
      e4_magnitude <= e3_abs_i >= e3_abs_q ? magnitude_i_large : magnitude_q_large;
      e4_n <= e3_n;
    end
  end

  // E5: noncoherent sum into the write data
  logic [24:0] n_sum;
  logic [23:0] n_new;

  assign n_sum = {1'b0, e4_n} + {5'd0, e4_magnitude};
  assign n_new = !block_dump ? e4_n : (n_sum[24] ? 24'hFFFFFF : n_sum[23:0]);
  assign write_word = {e4_i, e4_q, n_new};

  // Saturation flag and final sums
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sat <= 1'b0;
      nc_valid <= 1'b0;
    end else begin
      if (go) begin
        sat <= 1'b0;
      end else if (write_slot && block_dump && n_sum[24]) begin
        sat <= 1'b1;
      end
      nc_valid <= write_slot && block_final && !go && !stop;
    end
  end

  assign nc_value = bank_din[23:0];
  assign nc_hyp = bank_addr;

  // Ready once the window and both prefetch words are in, or once idle with the loop drained
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b1;
    end else if (go || stop) begin
      ready <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          ready <= stage_valid == 7'd0;
        end
        STATE_ARMED: begin
          ready <= now_valid && next_valid && !sample_accept;
        end
        default: begin
          ready <= 1'b0;
        end
      endcase
    end
  end

  // The sweep never waits for a code word
  assert property (@(posedge clk) disable iff (!core_rst_n) sweep_step |-> now_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) (sweep_step && word_end && sweep_count[9:1] != 9'd510) |-> next_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) !(read_slot && write_slot));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(switch_word && next_valid && take));

endmodule

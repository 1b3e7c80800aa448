// Enable rates of a lane's register groups and bank over a window, bound into every lane for the power breakdown
`timescale 1ns/1ps

module acq_enable_counts #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic [2:0] state,
  input logic       s1_valid,
  input logic       s2_valid,
  input logic       sample_accept,
  input logic       go,
  input logic       step,
  input logic       take,
  input logic       switch_word,
  input logic       restart,
  input logic       issue,
  input logic       freq_write,
  input logic       phase_write,
  input logic       sweep_done,
  input logic       compared,
  input logic       phase_below,
  input logic [7:1] stage_valid,
  input logic       read_slot,
  input logic       write_slot,
  input logic       bank_men,
  input logic       bank_ren,
  input logic       bank_wen
);

  localparam logic [2:0] STATE_REDUCE = 3'd1;
  localparam logic [2:0] STATE_ARMED = 3'd3;
  localparam logic [2:0] STATE_SWEEP = 3'd5;

  // Each name's condition, sampled at every rising core clock edge in the window
  localparam int SIGNALS = 21;
  localparam string NAMES [SIGNALS] = '{
    "wiped_gate", "window_gate", "freq_gate", "phase_gate",
    "carrier_low_load", "carrier_high_load", "block_sum_load", "code_word_load", "code_pointer_load",
    "request_load", "block_phase_load", "bank_din_load", "bank_addr_load",
    "sweep", "tree_busy", "read_data_valid", "e3_valid", "e4_valid",
    "bank_select", "bank_read", "bank_write"
  };

  logic [SIGNALS-1:0] now;

  assign now = {
    s1_valid,
    step,
    freq_write,
    phase_write,
    go || sample_accept,
    go || s1_valid,
    (sample_accept && state == STATE_ARMED) || s2_valid,
    go || restart || take || switch_word,
    restart || step,
    restart || issue,
    go || (state == STATE_REDUCE && compared && !phase_below) || sweep_done,
    write_slot,
    read_slot || write_slot,
    state == STATE_SWEEP,
    state == STATE_SWEEP || stage_valid != 7'd0,
    stage_valid[4],
    stage_valid[5],
    stage_valid[6],
    bank_men,
    bank_men && bank_ren,
    bank_men && bank_wen
  };

  real from_ns;
  real to_ns;
  bit armed = 1'b0;
  longint cycles = 0;
  longint high [SIGNALS];

  initial begin
    string text;
    foreach (high[index]) high[index] = 0;
    if ($value$plusargs("enable_from_ns=%s", text)) begin
      from_ns = text.atoreal();
      if ($value$plusargs("enable_to_ns=%s", text)) begin
        to_ns = text.atoreal();
        armed = 1'b1;
      end
    end
  end

  // The window is half open, (from, to], on the edge times
  always @(posedge clk) begin
    if (armed && $realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (now[SIGNALS-1-index]) high[index]++;
      end
    end
  end

  final begin
    if (armed) begin
      for (int index = 0; index < SIGNALS; index++) begin
        $display("ENABLE lane %0d cycles %0d %s %0d", LANE, cycles, NAMES[index], high[index]);
      end
    end
  end

endmodule

bind acq_lane acq_enable_counts #(.LANE(LANE)) u_enable_counts (
  .clk(clk),
  .state(state),
  .s1_valid(s1_valid),
  .s2_valid(s2_valid),
  .sample_accept(sample_accept),
  .go(go),
  .step(step),
  .take(take),
  .switch_word(switch_word),
  .restart(restart),
  .issue(issue),
  .freq_write(freq_write),
  .phase_write(phase_write),
  .sweep_done(sweep_done),
  .compared(compared),
  .phase_below(phase_excess[15]),
  .stage_valid(stage_valid),
  .read_slot(read_slot),
  .write_slot(write_slot),
  .bank_men(bank_men),
  .bank_ren(bank_ren),
  .bank_wen(bank_wen)
);

// Enable rates of the clock gates and register groups over a window, bound in for the power breakdown
`timescale 1ns/1ps

// One condition, sampled at every rising clock edge in the window
module acq_enable_count #(
  parameter string SCOPE = "lane",
  parameter int    INDEX = 0,
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable
);

  real from_ns;
  real to_ns;
  bit armed = 1'b0;
  longint cycles = 0;
  longint high = 0;

  initial begin
    string text;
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
      if (enable) high++;
    end
  end

  // Without a name the count goes by the path of the module it is bound into
  final begin
    if (armed) begin
      $display("ENABLE %s %0d cycles %0d %s %0d", SCOPE, INDEX, cycles, NAME == "" ? $sformatf("%m") : NAME,
        high);
    end
  end

endmodule

module acq_lane_counts #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic [2:0] state,
  input logic       sweep_odd,
  input logic [7:1] stage_valid,
  input logic       read_slot,
  input logic       write_slot,
  input logic       go,
  input logic       s1_valid,
  input logic       s2_valid,
  input logic       sample_accept,
  input logic       step,
  input logic       chip_end,
  input logic       take,
  input logic       switch_word,
  input logic       now_valid,
  input logic       next_valid,
  input logic       restart,
  input logic       issue,
  input logic       compared,
  input logic       phase_below,
  input logic       sweep_done,
  input logic       freq_write,
  input logic       phase_write,
  input logic       bank_men,
  input logic       bank_ren,
  input logic       bank_wen
);

  localparam logic [2:0] STATE_REDUCE = 3'd1;
  localparam logic [2:0] STATE_FILL = 3'd2;
  localparam logic [2:0] STATE_ARMED = 3'd3;
  localparam logic [2:0] STATE_SWEEP = 3'd5;

  localparam int SIGNALS = 38;
  localparam string NAMES [SIGNALS] = '{
    "wiped_gate", "window_gate", "freq_gate", "phase_gate",
    "tree_first_gate", "tree_second_gate", "negative_gate", "corr_gate", "held_gate",
    "e2_gate", "e3_gate", "e4_gate", "e5_gate",
    "address_gate", "read_count_gate", "write_count_gate",
    "carrier_low_gate", "carrier_high_gate", "intake_gate", "block_gate", "block_sum_gate",
    "word_now_gate", "word_next_gate", "chip_gate", "sub_gate", "fill_gate", "fetch_gate", "request_gate",
    "block_phase_gate", "excess_gate",
    "sweep", "tree_busy", "read_data_valid", "e3_valid", "e4_valid",
    "bank_select", "bank_read", "bank_write"
  };

  logic tree_enter;
  logic block_start;
  logic fill_step;

  assign tree_enter = state == STATE_SWEEP && !sweep_odd;
  assign block_start = sample_accept && state == STATE_ARMED;
  assign fill_step = state == STATE_FILL && now_valid;

  logic [SIGNALS-1:0] now;

  assign now = {
    s1_valid,
    step,
    freq_write,
    phase_write,
    tree_enter || stage_valid[1],
    stage_valid[1] || stage_valid[2],
    stage_valid[2] || stage_valid[3],
    stage_valid[3] || stage_valid[4],
    stage_valid[4],
    stage_valid[4],
    stage_valid[5],
    stage_valid[6],
    stage_valid[7],
    read_slot || write_slot,
    go || read_slot,
    go || write_slot,
    go || sample_accept,
    go || s1_valid,
    sample_accept,
    block_start,
    block_start || s2_valid,
    !go && !restart && ((switch_word && (next_valid || take)) || (take && !now_valid)),
    take && now_valid && !switch_word && !go && !restart,
    restart || (step && chip_end),
    restart || step,
    restart || fill_step,
    restart || issue,
    issue,
    go || (state == STATE_REDUCE && compared && !phase_below) || sweep_done,
    state == STATE_REDUCE,
    state == STATE_SWEEP,
    state == STATE_SWEEP || stage_valid != 7'd0,
    stage_valid[4],
    stage_valid[5],
    stage_valid[6],
    bank_men,
    bank_men && bank_ren,
    bank_men && bank_wen
  };

  for (genvar index = 0; index < SIGNALS; index++) begin : g_count
    acq_enable_count #(
      .SCOPE("lane"),
      .INDEX(LANE),
      .NAME(NAMES[index])
    ) u_count (
      .clk(clk),
      .enable(now[SIGNALS-1-index])
    );
  end

endmodule

module acq_sorter_counts #(
  parameter int LANES = 12
) (
  input logic             clk,
  input logic             clear,
  input logic             merge,
  input logic             draining,
  input logic             chain_valid,
  input logic [LANES-1:0] nc_valid
);

  // Whether any sum arrived in each of the last three cycles
  logic [2:0] recent = '0;

  always @(posedge clk) begin
    recent <= {recent[1:0], nc_valid != '0};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_list
    acq_enable_count #(
      .SCOPE("sorter"),
      .INDEX(lane),
      .NAME("list_gate")
    ) u_count (
      .clk(clk),
      .enable(clear || draining || nc_valid[lane])
    );
  end

  acq_enable_count #(
    .SCOPE("sorter"),
    .NAME("peak_gate")
  ) u_peak_count (
    .clk(clk),
    .enable(clear || chain_valid)
  );

  acq_enable_count #(
    .SCOPE("sorter"),
    .NAME("noise_gate")
  ) u_noise_count (
    .clk(clk),
    .enable(clear || nc_valid != '0 || recent != '0)
  );

  acq_enable_count #(
    .SCOPE("sorter"),
    .NAME("merge_load")
  ) u_merge_count (
    .clk(clk),
    .enable(clear || merge || draining)
  );

endmodule

module acq_report_counts #(
  parameter int WORDS = 20
) (
  input logic             clk,
  input logic             send,
  input logic             pk_ready,
  input logic             pk_valid,
  input logic             staged_valid,
  input logic [WORDS-1:0] select
);

  logic advance;
  logic left;

  assign advance = pk_ready || !pk_valid;
  assign left = select != '0;

  acq_enable_count #(
    .SCOPE("report"),
    .NAME("output_gate")
  ) u_output_count (
    .clk(clk),
    .enable(advance && (staged_valid || pk_valid || left))
  );

  acq_enable_count #(
    .SCOPE("report"),
    .NAME("select_gate")
  ) u_select_count (
    .clk(clk),
    .enable((send && !left && !staged_valid && !pk_valid) || (advance && left))
  );

endmodule

bind acq_lane acq_lane_counts #(.LANE(LANE)) u_enable_counts (
  .clk(clk),
  .state(state),
  .sweep_odd(sweep_count[0]),
  .stage_valid(stage_valid),
  .read_slot(read_slot),
  .write_slot(write_slot),
  .go(go),
  .s1_valid(s1_valid),
  .s2_valid(s2_valid),
  .sample_accept(sample_accept),
  .step(step),
  .chip_end(chip_end),
  .take(take),
  .switch_word(switch_word),
  .now_valid(now_valid),
  .next_valid(next_valid),
  .restart(restart),
  .issue(issue),
  .compared(compared),
  .phase_below(phase_excess[15]),
  .sweep_done(sweep_done),
  .freq_write(freq_write),
  .phase_write(phase_write),
  .bank_men(bank_men),
  .bank_ren(bank_ren),
  .bank_wen(bank_wen)
);

bind acq_sorter acq_sorter_counts #(.LANES(LANES)) u_enable_counts (
  .clk(clk),
  .clear(clear),
  .merge(merge),
  .draining(draining),
  .chain_valid(chain_valid),
  .nc_valid(nc_valid)
);

bind acq_report acq_report_counts #(.WORDS(WORDS)) u_enable_counts (
  .clk(clk),
  .send(send),
  .pk_ready(pk_ready),
  .pk_valid(pk_valid),
  .staged_valid(staged_valid),
  .select(select)
);

// Every broadcast stage of the top level opens its gate on its own enable (a valid bit entering
// the stage, or a changed request tag), so each stage is counted by its path.
bind acq_gated_pipe acq_enable_count #(.SCOPE("stage")) u_enable_count (
  .clk(clk),
  .enable(enable)
);

// Gated register groups load only after a cycle with their gate enable
//
// Every assertion names the design's registers itself. A value formed from them in a checker
// (an assign or always_comb) lagged one evaluation behind in Verilator and failed the gated sorter.
`timescale 1ns/1ps

// Lane groups
module acq_lane_gate_check (
  input logic               clk,
  input logic               core_rst_n,
  input logic               go,
  input logic               reducing,
  input logic               armed,
  input logic               compared,
  input logic               sweep_done,
  input logic               sample_accept,
  input logic               s1_valid,
  input logic               s2_valid,
  input logic [7:1]         stage_valid,
  input logic               tree_enter,
  input logic               read_slot,
  input logic               write_slot,
  input logic               step,
  input logic               fill_step,
  input logic               chip_end,
  input logic               restart,
  input logic               issue,
  input logic               take,
  input logic               switch_word,
  input logic               now_valid,
  input logic               next_valid,
  input logic signed [7:0]  group_sum [11],
  input logic signed [9:0]  part_sum [3],
  input logic signed [11:0] negative_sum,
  input logic signed [11:0] corr,
  input logic signed [11:0] corr_negated,
  input logic signed [11:0] corr_held,
  input logic signed [11:0] corr_negated_held,
  input logic [63:0]        word_read,
  input logic [19:0]        e3_i,
  input logic [19:0]        e3_q,
  input logic [19:0]        e3_abs_i,
  input logic [19:0]        e3_abs_q,
  input logic [23:0]        e3_n,
  input logic [19:0]        e4_i,
  input logic [19:0]        e4_q,
  input logic [19:0]        e4_magnitude,
  input logic [23:0]        e4_n,
  input logic [63:0]        bank_din,
  input logic [8:0]         bank_addr,
  input logic [8:0]         read_hyp,
  input logic [8:0]         write_hyp,
  input logic [15:0]        carrier_low,
  input logic               carrier_carry,
  input logic [15:0]        carrier_high,
  input logic [5:0]         sample_count,
  input logic               block_first,
  input logic               block_dump,
  input logic               block_final,
  input logic [3:0]         s1_i,
  input logic [3:0]         s1_q,
  input logic signed [11:0] block_sum_i,
  input logic signed [11:0] block_sum_q,
  input logic [15:0]        word_now,
  input logic [15:0]        word_next,
  input logic [11:0]        chip,
  input logic [1:0]         sub,
  input logic [5:0]         fill_count,
  input logic [7:0]         fetch_addr,
  input logic [7:0]         rq_addr,
  input logic               rq_tag,
  input logic [14:0]        block_phase,
  input logic [15:0]        phase_excess
);

  default clocking @(posedge clk); endclocking
  default disable iff (core_rst_n !== 1'b1);

  // Adder tree and correlation
  for (genvar j = 0; j < 11; j++) begin : g_group
    gate_tree_first: assert property ($changed(group_sum[j]) |-> $past(tree_enter || stage_valid[1]));
  end

  for (genvar j = 0; j < 3; j++) begin : g_part
    gate_tree_second: assert property ($changed(part_sum[j]) |-> $past(stage_valid[1] || stage_valid[2]));
  end

  gate_tree_negative: assert property ($changed(negative_sum) |-> $past(stage_valid[2] || stage_valid[3]));
  gate_correlation: assert property ($changed({corr, corr_negated}) |-> $past(stage_valid[3] || stage_valid[4]));
  gate_correlation_held: assert property ($changed({corr_held, corr_negated_held}) |-> $past(stage_valid[4]));

  // Accumulation loop
  gate_read_e2: assert property ($changed(word_read) |-> $past(stage_valid[4]));
  gate_coherent_e3: assert property ($changed({e3_i, e3_q, e3_abs_i, e3_abs_q, e3_n}) |-> $past(stage_valid[5]));
  gate_magnitude_e4: assert property ($changed({e4_i, e4_q, e4_magnitude, e4_n}) |-> $past(stage_valid[6]));
  gate_write_e5: assert property ($changed(bank_din) |-> $past(write_slot));
  gate_bank_address: assert property ($changed(bank_addr) |-> $past(read_slot || write_slot));
  gate_read_counter: assert property ($changed(read_hyp) |-> $past(go || read_slot));
  gate_write_counter: assert property ($changed(write_hyp) |-> $past(go || write_slot));

  // Sample intake and carrier NCO
  gate_carrier_low: assert property ($changed({carrier_low, carrier_carry}) |-> $past(go || sample_accept));
  gate_carrier_high: assert property ($changed(carrier_high) |-> $past(go || s1_valid));
  gate_sample_intake: assert property ($changed({sample_count, s1_i, s1_q}) |-> $past(sample_accept));
  gate_block_flags: assert property ($changed({block_first, block_dump, block_final}) |-> $past(sample_accept && armed));
  gate_block_sums: assert property ($changed({block_sum_i, block_sum_q}) |-> $past((sample_accept && armed) || s2_valid));

  // Code source
  gate_word_now: assert property ($changed(word_now)
                                  |-> $past(((switch_word && (next_valid || take)) || (take && !now_valid)) && !go && !restart));
  gate_word_next: assert property ($changed(word_next) |-> $past(take && now_valid && !switch_word && !go && !restart));
  gate_chip: assert property ($changed(chip) |-> $past(restart || (step && chip_end)));
  gate_chip_sample: assert property ($changed(sub) |-> $past(restart || step));
  gate_fill_counter: assert property ($changed(fill_count) |-> $past(restart || fill_step));
  gate_fetch_address: assert property ($changed(fetch_addr) |-> $past(restart || issue));
  gate_request: assert property ($changed({rq_addr, rq_tag}) |-> $past(issue));

  // Block phase
  gate_block_phase: assert property ($changed(block_phase)
                                     |-> $past(go || (reducing && compared && !phase_excess[15]) || sweep_done));
  gate_phase_excess: assert property ($changed(phase_excess) |-> $past(reducing));

endmodule

bind acq_lane acq_lane_gate_check u_gate_check (
  .*,
  .reducing(state == STATE_REDUCE),
  .armed(state == STATE_ARMED)
);

// Sorter groups
module acq_sorter_gate_check #(
  parameter int LANES = 10
) (
  input logic             clk,
  input logic             core_rst_n,
  input logic             clear,
  input logic             draining,
  input logic [LANES-1:0] nc_valid,
  input logic             chain_valid,
  input logic [23:0]      top_value [8],
  input logic [3:0]       top_lane [8],
  input logic [8:0]       top_hyp [8],
  input logic             top_valid [8],
  input logic [25:0]      triple_sum [(LANES + 2) / 3],
  input logic [27:0]      round_sum,
  input logic             noise_carry,
  input logic [39:0]      noise
);

  localparam int TRIPLES = (LANES + 2) / 3;

  default clocking @(posedge clk); endclocking
  default disable iff (core_rst_n !== 1'b1);

  // Release 1.0.1 keeps the lane lists in one array, and the gated sorter one generate block a lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar k = 0; k < 8; k++) begin : g_entry
`ifdef ACQ_SORTER_LIST_ARRAY
      gate_lane_list: assert property ($changed({acq_sorter.list_value[l][k], acq_sorter.list_hyp[l][k],
                                                 acq_sorter.list_valid[l][k]})
                                       |-> $past(clear || draining || nc_valid[l]));
`else
      gate_lane_list: assert property ($changed({acq_sorter.g_list[l].list_value[k], acq_sorter.g_list[l].list_hyp[k],
                                                 acq_sorter.g_list[l].list_valid[k]})
                                       |-> $past(clear || draining || nc_valid[l]));
`endif
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_peak
    gate_peak_list: assert property ($changed({top_value[k], top_lane[k], top_hyp[k], top_valid[k]})
                                     |-> $past(clear || chain_valid));
  end

  // The noise stages settle three cycles after the last sum
  for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
    gate_noise: assert property ($changed(triple_sum[t])
                                 |-> $past(clear || nc_valid != '0) || $past(nc_valid != '0, 2)
                                     || $past(nc_valid != '0, 3) || $past(nc_valid != '0, 4));
  end

  gate_noise: assert property ($changed({round_sum, noise_carry, noise})
                               |-> $past(clear || nc_valid != '0) || $past(nc_valid != '0, 2)
                                   || $past(nc_valid != '0, 3) || $past(nc_valid != '0, 4));

endmodule

bind acq_sorter acq_sorter_gate_check #(.LANES(LANES)) u_gate_check (.*);

// Report output
module acq_report_gate_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        send,
  input logic        advance,
  input logic [31:0] staged,
  input logic        staged_valid,
  input logic        pk_valid,
  input logic [31:0] pk_data
);

  localparam int WORDS = 20;

  // Words of the packet still to stage, counted here so that the check does not rest on the
  // report's own word counter
  logic [4:0] words_left;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_left <= '0;
    end else if (send && words_left == 5'd0 && !staged_valid && !pk_valid) begin
      words_left <= 5'(WORDS);
    end else if (advance && words_left != 5'd0) begin
      words_left <= words_left - 5'd1;
    end
  end

  default clocking @(posedge clk); endclocking
  default disable iff (core_rst_n !== 1'b1);

  gate_report_output: assert property ($changed({staged, staged_valid, pk_data, pk_valid})
                                       |-> $past(advance && (staged_valid || pk_valid || words_left != 5'd0)));

endmodule

bind acq_report acq_report_gate_check u_gate_check (.*);

// Bus stages along the strip
module acq_bus_gate_check #(
  parameter int LANES = 12
) (
  input logic clk,
  input logic core_rst_n
);

  localparam int COLUMNS = (LANES + 2) / 3;
  localparam int BANDS = 2;

  default clocking @(posedge clk); endclocking
  default disable iff (core_rst_n !== 1'b1);

  // Stream and code run east, configuration west
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      gate_stream_stage: assert property ($changed(acq.stream_bus[b][c+1][11:0]) |-> $past(acq.stream_bus[b][c][12]));
      gate_code_stage: assert property ($changed(acq.code_bus[b][c+1][20:0]) |-> $past(acq.code_bus[b][c][21]));
      gate_config_stage: assert property ($changed(acq.config_bus[b][c][36:0]) |-> $past(acq.config_bus[b][c+1][37]));
    end
  end

  // Final sums east to the sorter, code requests west to the feed
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar s = 0; s < COLUMNS - l / 3; s++) begin : g_east
      gate_result_stage: assert property ($changed(acq.g_lane_path[l].result_path[s+1][32:0])
                                          |-> $past(acq.g_lane_path[l].result_path[s][33]));
    end

    for (genvar s = 0; s < l / 3 + 1; s++) begin : g_west
      gate_request_stage: assert property ($changed(acq.g_lane_path[l].request_path[s+1])
                                           |-> $past(acq.g_lane_path[l].request_path[s][8]
                                                     != acq.g_lane_path[l].request_path[s+1][8]));
    end
  end

endmodule

bind acq acq_bus_gate_check #(.LANES(LANES)) u_gate_check (
  .clk(clk),
  .core_rst_n(core_rst_n)
);

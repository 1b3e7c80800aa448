// Peak sorter
//
// Each lane has its own list of its eight largest final noncoherent sums, kept in order as the sums
// of the final dump arrive, and every sum also goes into the noise total. On merge the lists shift
// out as one chain, highest lane first and each list from its weakest entry, into the list of the
// eight peaks. In that order a newcomer ranks ahead of any equal entry already there, so a plain
// compare of the sums keeps the rule of lower lane, then lower hypothesis.
module acq_sorter #(
  parameter int LANES = 10
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                clear,
  input  logic [LANES-1:0]    nc_valid,
  input  logic [LANES*24-1:0] nc_value,
  input  logic [LANES*9-1:0]  nc_hyp,
  input  logic                merge,
  output logic                done,
  output logic [8*24-1:0]     peak_value,
  output logic [8*4-1:0]      peak_lane,
  output logic [8*9-1:0]      peak_hyp,
  output logic [39:0]         noise
);

  localparam int PEAKS = 8;
  localparam int TRIPLES = (LANES + 2) / 3;

  // Merge control
  logic       draining;
  logic [2:0] drain_entry;
  logic [3:0] drain_lane;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
      drain_entry <= '0;
      drain_lane <= '0;
      done <= 1'b0;
    end else begin
      done <= draining && drain_entry == 3'd7 && drain_lane == 4'd0 && !clear;
      if (clear) begin
        draining <= 1'b0;
      end else if (merge) begin
        draining <= 1'b1;
        drain_entry <= '0;
        drain_lane <= 4'(LANES - 1);
      end else if (draining) begin
        drain_entry <= drain_entry + 3'd1;
        if (drain_entry == 3'd7) begin
          drain_lane <= drain_lane - 4'd1;
          draining <= drain_lane != 4'd0;
        end
      end
    end
  end

  // Last entry of each lane list, which moves on to the next list while draining
  logic [23:0] tail_value [LANES];
  logic [8:0]  tail_hyp [LANES];
  logic        tail_valid [LANES];

  // Lane lists, entry 0 the strongest. An arriving sum goes ahead of the first entry below it,
  // and the entries from there on move down one place. Sums arrive in rising hypothesis order, so
  // an equal entry stays ahead.
  for (genvar l = 0; l < LANES; l++) begin : g_list
    logic [23:0] list_value [PEAKS];
    logic [8:0]  list_hyp [PEAKS];
    logic        list_valid [PEAKS];
    logic        below [PEAKS];
    logic [23:0] head_value;
    logic [8:0]  head_hyp;
    logic        head_valid;
    logic        list_clk;

    always_comb begin
      for (int k = 0; k < PEAKS; k++) begin
        below[k] = !list_valid[k] || nc_value[l*24 +: 24] > list_value[k];
      end
    end

    assign tail_value[l] = list_value[PEAKS-1];
    assign tail_hyp[l] = list_hyp[PEAKS-1];
    assign tail_valid[l] = list_valid[PEAKS-1];

    // Entry moving into the head while draining
    if (l == 0) begin : g_first
      assign head_value = list_value[0];
      assign head_hyp = list_hyp[0];
      assign head_valid = 1'b0;
    end else begin : g_next
      assign head_value = tail_value[l-1];
      assign head_hyp = tail_hyp[l-1];
      assign head_valid = tail_valid[l-1];
    end

    acq_clock_gate u_list_gate (
      .clk(clk),
      .enable(clear | draining | nc_valid[l]),
      .test_enable(scan_en),
      .gated_clk(list_clk)
    );

    always_ff @(posedge list_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        for (int k = 0; k < PEAKS; k++) begin
          list_value[k] <= '0;
          list_hyp[k] <= '0;
          list_valid[k] <= 1'b0;
        end
      end else if (clear) begin
        for (int k = 0; k < PEAKS; k++) begin
          list_valid[k] <= 1'b0;
        end
      end else if (draining) begin
        for (int k = PEAKS - 1; k > 0; k--) begin
          list_value[k] <= list_value[k-1];
          list_hyp[k] <= list_hyp[k-1];
          list_valid[k] <= list_valid[k-1];
        end
        list_value[0] <= head_value;
        list_hyp[0] <= head_hyp;
        list_valid[0] <= head_valid;
      end else begin
        for (int k = PEAKS - 1; k > 0; k--) begin
          if (below[k-1]) begin
            list_value[k] <= list_value[k-1];
            list_hyp[k] <= list_hyp[k-1];
            list_valid[k] <= list_valid[k-1];
          end else if (below[k]) begin
            list_value[k] <= nc_value[l*24 +: 24];
            list_hyp[k] <= nc_hyp[l*9 +: 9];
            list_valid[k] <= 1'b1;
          end
        end
        if (below[0]) begin
          list_value[0] <= nc_value[l*24 +: 24];
          list_hyp[0] <= nc_hyp[l*9 +: 9];
          list_valid[0] <= 1'b1;
        end
      end
    end
  end

  // Peak list, filled from the end of the chain
  logic [23:0] chain_value;
  logic [8:0]  chain_hyp;
  logic        chain_valid;
  logic [23:0] top_value [PEAKS];
  logic [3:0]  top_lane [PEAKS];
  logic [8:0]  top_hyp [PEAKS];
  logic        top_valid [PEAKS];
  logic        top_below [PEAKS];

  assign chain_value = tail_value[LANES-1];
  assign chain_hyp = tail_hyp[LANES-1];
  assign chain_valid = draining && tail_valid[LANES-1];

  always_comb begin
    for (int k = 0; k < PEAKS; k++) begin
      top_below[k] = !top_valid[k] || chain_value >= top_value[k];
    end
  end

  logic peak_clk;

  acq_clock_gate u_peak_gate (
    .clk(clk),
    .enable(clear | chain_valid),
    .test_enable(scan_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < PEAKS; k++) begin
        top_value[k] <= '0;
        top_lane[k] <= '0;
        top_hyp[k] <= '0;
        top_valid[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < PEAKS; k++) begin
        top_value[k] <= '0;
        top_lane[k] <= '0;
        top_hyp[k] <= '0;
        top_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = PEAKS - 1; k > 0; k--) begin
        if (top_below[k-1]) begin
          top_value[k] <= top_value[k-1];
          top_lane[k] <= top_lane[k-1];
          top_hyp[k] <= top_hyp[k-1];
          top_valid[k] <= top_valid[k-1];
        end else if (top_below[k]) begin
          top_value[k] <= chain_value;
          top_lane[k] <= drain_lane;
          top_hyp[k] <= chain_hyp;
          top_valid[k] <= 1'b1;
        end
      end
      if (top_below[0]) begin
        top_value[0] <= chain_value;
        top_lane[0] <= drain_lane;
        top_hyp[0] <= chain_hyp;
        top_valid[0] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PEAKS; k++) begin
      peak_value[k*24 +: 24] = top_value[k];
      peak_lane[k*4 +: 4] = top_lane[k];
      peak_hyp[k*9 +: 9] = top_hyp[k];
    end
  end

  // Noise total: sums of three lanes, their sum, then an accumulator in two halves whose upper
  // half takes the carry a cycle late. The total is whole one cycle after the last sum.
  logic [25:0] triple_next [TRIPLES];
  logic [25:0] triple_sum [TRIPLES];
  logic [27:0] round_next;
  logic [27:0] round_sum;
  logic        noise_carry;

  always_comb begin
    for (int t = 0; t < TRIPLES; t++) begin
      triple_next[t] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (nc_valid[l]) begin
        triple_next[l/3] = triple_next[l/3] + 26'(nc_value[l*24 +: 24]);
      end
    end
  end

  always_comb begin
    round_next = '0;
    for (int t = 0; t < TRIPLES; t++) begin
      round_next = round_next + 28'(triple_sum[t]);
    end
  end

  // The stages load zeros for three cycles after the last sum (triple sums, round sum, then the
  // carry into the upper half), so the gate stays open until no sum came in the last three.
  logic [2:0] noise_busy;
  logic       noise_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      noise_busy <= '0;
    end else begin
      noise_busy <= {noise_busy[1:0], nc_valid != '0};
    end
  end

  acq_clock_gate u_noise_gate (
    .clk(clk),
    .enable(clear | (nc_valid != '0) | (noise_busy != '0)),
    .test_enable(scan_en),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge noise_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int t = 0; t < TRIPLES; t++) begin
        triple_sum[t] <= '0;
      end
      round_sum <= '0;
      noise_carry <= 1'b0;
      noise <= '0;
    end else if (clear) begin
      for (int t = 0; t < TRIPLES; t++) begin
        triple_sum[t] <= '0;
      end
      round_sum <= '0;
      noise_carry <= 1'b0;
      noise <= '0;
    end else begin
      for (int t = 0; t < TRIPLES; t++) begin
        triple_sum[t] <= triple_next[t];
      end
      round_sum <= round_next;
      {noise_carry, noise[19:0]} <= {1'b0, noise[19:0]} + {1'b0, round_sum[19:0]};
      noise[39:20] <= noise[39:20] + 20'(round_sum[27:20]) + 20'(noise_carry);
    end
  end

  // At most one sum every two cycles per lane, and none while the lists drain
  assert property (@(posedge clk) disable iff (!core_rst_n) !(draining && nc_valid != '0));
  assert property (@(posedge clk) disable iff (!core_rst_n) (nc_valid != '0) |=> (nc_valid & $past(nc_valid)) == '0);

endmodule

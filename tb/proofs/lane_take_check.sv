// With take ignoring restart, word_next holds the design's word whenever next_valid is set
module lane_take_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic        restart,
  input logic        take,
  input logic        now_valid,
  input logic        switch_word,
  input logic        next_valid,
  input logic [15:0] cd_word,
  input logic [15:0] word_next
);

  logic        design_clk;
  logic [15:0] design_word;

  // Every trace starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Half-cycle steps, since word_next sits behind a clock gate
  proof_clock u_clock (
    .clk(clk)
  );

  proof_reset u_reset (
    .clk(clk),
    .reset_n(core_rst_n)
  );

  // word_next of the design, loaded through its own gate
  acq_clock_gate u_design_gate (
    .clk         (clk),
    .enable      (take && !restart && now_valid && !switch_word),
    .test_enable (scan_en),
    .gated_clk   (design_clk)
  );

  always_ff @(posedge design_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      design_word <= '0;
    end else begin
      design_word <= cd_word;
    end
  end

  always_comb begin
    if (core_rst_n && next_valid) begin
      assert (word_next == design_word);
    end
  end

endmodule

bind acq_lane_take lane_take_check u_take_check (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .scan_en(scan_en),
  .restart(restart),
  .take(take),
  .now_valid(now_valid),
  .switch_word(switch_word),
  .next_valid(next_valid),
  .cd_word(cd_word),
  .word_next(word_next)
);

// The lane's sample counter, with its reset lost, holds the value of a counter that has one
// whenever the lane streams, the only state in which the counter is read
module lane_count_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic [2:0] state,
  input logic       sample_accept,
  input logic [5:0] sample_count
);

  // state_t of acq_lane
  localparam logic [2:0] STATE_ARMED = 3'd3;
  localparam logic [2:0] STATE_STREAM = 3'd4;

  logic [5:0] reset_count;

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

  // Functional mode, so that the counter's gate opens only on a sample
  always_comb begin
    assume (!scan_en);
  end

  // Half-cycle steps, since the counter sits behind a clock gate
  proof_clock u_clock (
    .clk(clk)
  );

  proof_reset u_reset (
    .clk(clk),
    .reset_n(core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_count <= '0;
    end else if (sample_accept && state == STATE_ARMED) begin
      reset_count <= 6'd1;
    end else if (sample_accept) begin
      reset_count <= reset_count + 6'd1;
    end
  end

  always_comb begin
    if (core_rst_n && state == STATE_STREAM) begin
      assert (sample_count == reset_count);
    end
  end

endmodule

bind acq_lane lane_count_check u_count_check (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .scan_en(scan_en),
  .state(state),
  .sample_accept(sample_accept),
  .sample_count(sample_count)
);

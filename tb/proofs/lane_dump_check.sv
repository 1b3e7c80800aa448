// A lane takes the block flags only with the first sample of a block
module lane_dump_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic [2:0] state,
  input logic       sample_accept,
  input logic       st_first
);

  // state_t of acq_lane
  localparam logic [2:0] STATE_ARMED = 3'd3;

  // Half-cycle steps, since the sample counter sits behind a clock gate
  proof_clock u_clock (
    .clk(clk)
  );

  proof_reset u_reset (
    .clk(clk),
    .reset_n(core_rst_n)
  );

  always_comb begin
    if (core_rst_n && sample_accept && state == STATE_ARMED) begin
      assert (st_first);
    end
  end

endmodule

bind acq_lane lane_dump_check u_dump_check (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .state(state),
  .sample_accept(sample_accept),
  .st_first(st_first)
);

// Lane 2's pipeline is empty, and nothing enters it, whenever a go reaches the lane
module late_sums_lane_check (
  input logic       core_rst_n,
  input logic       go,
  input logic [7:1] stage_valid,
  input logic       tree_enter
);

`ifdef GO_EMPTY
  always_comb begin
    if (core_rst_n && go) begin
      assert (stage_valid == '0 && !tree_enter);
    end
  end
`endif

endmodule

bind acq_lane late_sums_lane_check u_late_check (
  .core_rst_n(core_rst_n),
  .go(go),
  .stage_valid(stage_valid),
  .tree_enter(tree_enter)
);

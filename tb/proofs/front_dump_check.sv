// The sample front end's dump flag, loaded on every cycle outside a sample reset, equals the flag
// of the block last loaded whenever the first sample of a block is streamed
module front_dump_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic       load,
  input logic       smp_rst_flag,
  input logic [2:0] blk_flags_in,
  input logic       st_first,
  input logic       blk_dump
);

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

  logic loaded_dump;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loaded_dump <= 1'b0;
    end else if (!smp_rst_flag && load) begin
      loaded_dump <= blk_flags_in[1];
    end
  end

  always_comb begin
    if (core_rst_n && st_first) begin
      assert (blk_dump == loaded_dump);
    end
  end

endmodule

bind acq_smp_front front_dump_check u_dump_check (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .load(load),
  .smp_rst_flag(smp_rst_flag),
  .blk_flags_in(blk_flags_in),
  .st_first(st_first),
  .blk_dump(blk_dump)
);

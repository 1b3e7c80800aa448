// Lane 2 with take ignoring restart, against the design's lane, from reset
module lane_restart_top (
  input logic        clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic [1:0]  mode,
  input logic        cfg_valid,
  input logic [3:0]  cfg_lane,
  input logic        cfg_field,
  input logic [31:0] cfg_data,
  input logic        go,
  input logic        stop,
  input logic        st_valid,
  input logic [3:0]  st_i,
  input logic [3:0]  st_q,
  input logic        st_first,
  input logic        blk_first,
  input logic        blk_dump,
  input logic        blk_final,
  input logic        cd_valid,
  input logic [3:0]  cd_lane,
  input logic        cd_tag,
  input logic [15:0] cd_word
);

  logic        design_ready;
  logic [7:0]  design_rq_addr;
  logic        design_rq_tag;
  logic        design_sat;
  logic        design_nc_valid;
  logic [23:0] design_nc_value;
  logic [8:0]  design_nc_hyp;
  logic        mutant_ready;
  logic [7:0]  mutant_rq_addr;
  logic        mutant_rq_tag;
  logic        mutant_sat;
  logic        mutant_nc_valid;
  logic [23:0] mutant_nc_value;
  logic [8:0]  mutant_nc_hyp;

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

  // Half-cycle steps, since most lane registers sit behind clock gates
  proof_clock u_clock (
    .clk(clk)
  );

  proof_reset u_reset (
    .clk(clk),
    .reset_n(core_rst_n)
  );

  // The two lanes share every input. The survivor's bank is removed in the proof script and its
  // output tied to the design's, which holds because every bank pin is checked equal.
  acq_lane #(
    .LANE(2)
  ) u_design (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode(mode),
    .cfg_valid(cfg_valid),
    .cfg_lane(cfg_lane),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .go(go),
    .stop(stop),
    .st_valid(st_valid),
    .st_i(st_i),
    .st_q(st_q),
    .st_first(st_first),
    .blk_first(blk_first),
    .blk_dump(blk_dump),
    .blk_final(blk_final),
    .cd_valid(cd_valid),
    .cd_lane(cd_lane),
    .cd_tag(cd_tag),
    .cd_word(cd_word),
    .ready(design_ready),
    .rq_addr(design_rq_addr),
    .rq_tag(design_rq_tag),
    .sat(design_sat),
    .nc_valid(design_nc_valid),
    .nc_value(design_nc_value),
    .nc_hyp(design_nc_hyp)
  );

  acq_lane_take #(
    .LANE(2)
  ) u_mutant (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode(mode),
    .cfg_valid(cfg_valid),
    .cfg_lane(cfg_lane),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .go(go),
    .stop(stop),
    .st_valid(st_valid),
    .st_i(st_i),
    .st_q(st_q),
    .st_first(st_first),
    .blk_first(blk_first),
    .blk_dump(blk_dump),
    .blk_final(blk_final),
    .cd_valid(cd_valid),
    .cd_lane(cd_lane),
    .cd_tag(cd_tag),
    .cd_word(cd_word),
    .ready(mutant_ready),
    .rq_addr(mutant_rq_addr),
    .rq_tag(mutant_rq_tag),
    .sat(mutant_sat),
    .nc_valid(mutant_nc_valid),
    .nc_value(mutant_nc_value),
    .nc_hyp(mutant_nc_hyp)
  );

  // word_next where it can be read. The two differ only while next_valid is clear, and this
  // pair lets the register correspondence step see that.
  logic [15:0] design_next;
  logic [15:0] mutant_next;

  assign design_next = u_design.next_valid ? u_design.word_next : 16'h0000;
  assign mutant_next = u_mutant.next_valid ? u_mutant.word_next : 16'h0000;

  // Outputs and bank pins
  always_comb begin
    if (started) begin
      assert (design_ready == mutant_ready);
      assert (design_rq_addr == mutant_rq_addr);
      assert (design_rq_tag == mutant_rq_tag);
      assert (design_sat == mutant_sat);
      assert (design_nc_valid == mutant_nc_valid);
      assert (design_nc_value == mutant_nc_value);
      assert (design_nc_hyp == mutant_nc_hyp);
      assert (u_design.bank_men == u_mutant.bank_men);
      assert (u_design.bank_wen == u_mutant.bank_wen);
      assert (u_design.bank_ren == u_mutant.bank_ren);
      assert (u_design.bank_addr == u_mutant.bank_addr);
      assert (u_design.bank_din == u_mutant.bank_din);
      assert (u_design.next_valid == u_mutant.next_valid);
      assert (design_next == mutant_next);
    end
  end

endmodule

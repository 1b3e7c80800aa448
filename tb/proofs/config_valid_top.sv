// Column 0's configuration valid stage without its reset, against the design's, with the data stage
// beside it and the two lanes that the stage drives, under core resets of any length
module config_valid_top (
  input logic        clk,
  input logic        reset_request,
  input logic        short_reset,
  input logic        scan_en,
  input logic        upstream_valid,
  input logic [36:0] upstream_config,
  input logic [1:0]  mode,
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

  // Half-cycle steps, since the lanes' configuration registers sit behind clock gates
  proof_clock u_clock (
    .clk(clk)
  );

  // Core reset as the lanes see it, low from the start. It is either asserted and released as the
  // clock rises, or a pulse at any step, which stands for a reset with the clock stopped.
  logic reset_low = 1'b1;
  logic core_rst_n;
  logic config_reset_n;

  always_ff @(posedge clk) begin
    reset_low <= reset_request;
  end

  assign core_rst_n = !reset_low && !short_reset;
  assign config_reset_n = core_rst_n;

  // Valid stages of columns 1 and 0, the latter as designed and as the survivor
  logic column_1_valid;
  logic design_valid;
  logic mutant_valid;

  acq_pipe #(
    .WIDTH(1)
  ) u_column_1_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(upstream_valid),
    .q(column_1_valid)
  );

  acq_pipe #(
    .WIDTH(1)
  ) u_design_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(column_1_valid),
    .q(design_valid)
  );

  acq_pipe_kept #(
    .WIDTH(1)
  ) u_mutant_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(column_1_valid),
    .q(mutant_valid)
  );

  // Data stage of column 0, cleared by the same reset
  logic [36:0] config_data;
  logic [3:0]  cfg_lane;
  logic        cfg_field;
  logic [31:0] cfg_data;

  acq_gated_pipe #(
    .WIDTH(37)
  ) u_config_stage (
    .clk(clk),
    .rst_n(config_reset_n),
    .scan_en(scan_en),
    .enable(column_1_valid),
    .d(upstream_config),
    .q(config_data)
  );

  assign cfg_lane = config_data[36:33];
  assign cfg_field = config_data[32];
  assign cfg_data = config_data[31:0];

  // The two valid stages differ only from a reset up to the first rising edge after it, and the
  // data stage then holds zeros, which is what the survivor's extra load writes
  logic after_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
    end
  end

  always_comb begin
    assert ((design_valid || after_reset) == (mutant_valid || after_reset));
    assert (!after_reset || config_data == 37'd0);
  end

  // Lanes 0 and 2 of band 0
  for (genvar index = 0; index < 2; index++) begin : g_lane
    config_valid_lanes #(
      .LANE(2 * index)
    ) u_lanes (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .after_reset(after_reset),
      .scan_en(scan_en),
      .design_valid(design_valid),
      .mutant_valid(mutant_valid),
      .mode(mode),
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
      .cd_word(cd_word)
    );
  end

endmodule

// One lane fed by the design's stage and a copy fed by the survivor's. The copy's bank is removed
// in the proof script and its output tied to the design's, which holds because every bank pin is
// checked equal.
module config_valid_lanes #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        core_rst_n,
  input logic        after_reset,
  input logic        scan_en,
  input logic        design_valid,
  input logic        mutant_valid,
  input logic [1:0]  mode,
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

  acq_lane #(
    .LANE(LANE)
  ) u_design (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode(mode),
    .cfg_valid(design_valid),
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

  acq_lane #(
    .LANE(LANE)
  ) u_mutant (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode(mode),
    .cfg_valid(mutant_valid),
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

  // Outputs and bank pins, and the configuration registers that the valid bit loads
  always_comb begin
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
    assert (u_design.freq == u_mutant.freq);
    assert (u_design.start_phase == u_mutant.start_phase);
  end

  // Both stay at their reset value up to the first rising edge after a reset
  always_comb begin
    if (after_reset) begin
      assert (u_design.freq == 32'd0 && u_design.start_phase == 14'd0);
      assert (u_mutant.freq == 32'd0 && u_mutant.start_phase == 14'd0);
    end
  end

endmodule

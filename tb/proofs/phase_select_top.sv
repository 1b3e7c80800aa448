// Lane 11's PHASE register, written as the survivor writes it, holds the design's value whenever
// a search starts. The configuration loader and the sequencer drive the lane's inputs through one
// stage each, as in column 3, and the ring side and the rest of the core are free.
module phase_select_top #(
  parameter int LANE = 11
) (
  input logic         clk,
  input logic         core_rst_n,
  input logic         scan_en,
  input logic         ring_rst_flag,
  input logic         smp_rst_flag,
  input logic         cmd_req,
  input logic [1:0]   cmd_kind,
  input logic [7:0]   cmd_code_addr,
  input logic [15:0]  cmd_code_data,
  input logic [1:0]   ring_mode,
  input logic [7:0]   ring_coh_m1,
  input logic [7:0]   ring_nc_m1,
  input logic [383:0] ring_freq,
  input logic [167:0] ring_phase,
  input logic         all_ready,
  input logic         blk_avail,
  input logic [23:0]  blk_number,
  input logic         sat_any,
  input logic         sorter_done,
  input logic         report_done
);

  // Loader and sequencer
  logic        core_active;
  logic        start_request;
  logic        abort_request;
  logic        copy_done;
  logic        copy_torn;
  logic [1:0]  mode;
  logic [7:0]  coh_m1;
  logic [7:0]  nc_m1;
  logic        cfg_valid;
  logic [3:0]  cfg_lane;
  logic        cfg_field;
  logic [31:0] cfg_data;
  logic        go;
  logic        stop;

  acq_cfg #(
    .LANES(12)
  ) u_cfg (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ring_rst_flag(ring_rst_flag),
    .core_active(core_active),
    .cmd_req(cmd_req),
    .cmd_kind(cmd_kind),
    .cmd_code_addr(cmd_code_addr),
    .cmd_code_data(cmd_code_data),
    .cmd_ack(),
    .code_dropped(),
    .ring_mode(ring_mode),
    .ring_coh_m1(ring_coh_m1),
    .ring_nc_m1(ring_nc_m1),
    .ring_freq(ring_freq),
    .ring_phase(ring_phase),
    .start_request(start_request),
    .abort_request(abort_request),
    .copy_done(copy_done),
    .copy_torn(copy_torn),
    .mode(mode),
    .coh_m1(coh_m1),
    .nc_m1(nc_m1),
    .cfg_valid(cfg_valid),
    .cfg_lane(cfg_lane),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .wr_valid(),
    .wr_addr(),
    .wr_data()
  );

  acq_seq u_seq (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .start_request(start_request),
    .abort_request(abort_request),
    .copy_done(copy_done),
    .copy_torn(copy_torn),
    .ring_rst_flag(ring_rst_flag),
    .smp_rst_flag(smp_rst_flag),
    .coh_m1(coh_m1),
    .nc_m1(nc_m1),
    .all_ready(all_ready),
    .blk_avail(blk_avail),
    .blk_number(blk_number),
    .sat_any(sat_any),
    .sorter_done(sorter_done),
    .report_done(report_done),
    .go(go),
    .stop(stop),
    .search(),
    .blk_take(),
    .blk_stream(),
    .blk_flags(),
    .sorter_clear(),
    .sorter_merge(),
    .report_send(),
    .report_sat(),
    .report_blocks_m1(),
    .report_first(),
    .core_active(core_active),
    .res_outcome(),
    .res_sat(),
    .res_first(),
    .res_blocks_m1()
  );

  // One stage west to column 3, the valid bit on the free clock and the rest loaded with it
  logic [37:0] lane_config;
  logic [3:0]  lane_control;

  acq_pipe #(
    .WIDTH(1)
  ) u_config_valid_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(cfg_valid),
    .q(lane_config[37])
  );

  acq_gated_pipe #(
    .WIDTH(37)
  ) u_config_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(cfg_valid),
    .d({cfg_lane, cfg_field, cfg_data}),
    .q(lane_config[36:0])
  );

  acq_pipe #(
    .WIDTH(4)
  ) u_control_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({go, stop, mode}),
    .q(lane_control)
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

  // Half-cycle steps, since the configuration stage sits behind a clock gate
  proof_clock u_clock (
    .clk(clk)
  );

  proof_reset u_reset (
    .clk(clk),
    .reset_n(core_rst_n)
  );

  // The lane's PHASE register behind its clock gate, written the design's way and the survivor's
  logic        lane_hit;
  logic        design_write;
  logic        survivor_write;
  logic [13:0] design_phase;
  logic [13:0] survivor_phase;

  assign lane_hit = lane_config[37] && lane_config[36:33] == 4'(LANE);
  assign design_write = (lane_hit && lane_config[32]) || scan_en;
  assign survivor_write = (!lane_hit && lane_config[32]) || scan_en;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      design_phase <= '0;
      survivor_phase <= '0;
    end else begin
      if (design_write) begin
        design_phase <= lane_config[13:0];
      end
      if (survivor_write) begin
        survivor_phase <= lane_config[13:0];
      end
    end
  end

  // A go loads the block phase from the PHASE register
  always_comb begin
    if (core_rst_n && lane_control[3]) begin
      assert (survivor_phase == design_phase);
    end
  end

endmodule

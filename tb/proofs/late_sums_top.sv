// Lane 2 as the survivor leaves it, with its pipeline not cleared by a go or a stop, in the core's
// path from the ring's command channel to the sorter: the core reset synchronizer and flags, the
// configuration loader, the sequencer, the four control stages west to column 0 and the four
// result stages east to the sorter. The ring node is replaced by its command outputs, held to what
// tasks ring and kind prove of them, and the samples, the code feed, the blocks on offer and the
// end of the report are free.
module late_sums_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_rst_n,
  input  logic         ring_rst_n,
  input  logic         ring_edge,
  input  logic         cmd_req,
  input  logic [1:0]   cmd_kind,
  input  logic [7:0]   cmd_code_addr,
  input  logic [15:0]  cmd_code_data,
  input  logic [1:0]   ring_mode,
  input  logic [7:0]   ring_coh_m1,
  input  logic [7:0]   ring_nc_m1,
  input  logic [383:0] ring_freq,
  input  logic [167:0] ring_phase,
  input  logic         all_ready,
  input  logic         blk_avail,
  input  logic [23:0]  blk_number,
  input  logic         sat_any,
  input  logic         sorter_done,
  input  logic         report_done,
  input  logic         st_valid,
  input  logic [3:0]   st_i,
  input  logic [3:0]   st_q,
  input  logic         st_first,
  input  logic         blk_first,
  input  logic         blk_dump,
  input  logic         blk_final,
  input  logic         cd_valid,
  input  logic [3:0]   cd_lane,
  input  logic         cd_tag,
  input  logic [15:0]  cd_word
);

  localparam logic [1:0] KIND_START = 2'd0;

  // Core reset and the other domains' reset status
  logic core_rst_n;
  logic core_smp_reset;
  logic core_ring_reset;

  acq_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  acq_reset_flag u_core_smp_flag (
    .clk(clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(smp_rst_n),
    .flag(core_smp_reset)
  );

  acq_reset_flag u_core_ring_flag (
    .clk(clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(ring_rst_n),
    .flag(core_ring_reset)
  );

  // Loader and sequencer
  logic        cmd_ack;
  logic        core_active;
  logic        start_request;
  logic        abort_request;
  logic        copy_done;
  logic        copy_torn;
  logic [1:0]  mode;
  logic [7:0]  coh_m1;
  logic [7:0]  nc_m1;
  logic        go;
  logic        stop;
  logic        sorter_clear;

  acq_cfg #(
    .LANES(12)
  ) u_cfg (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ring_rst_flag(core_ring_reset),
    .core_active(core_active),
    .cmd_req(cmd_req),
    .cmd_kind(cmd_kind),
    .cmd_code_addr(cmd_code_addr),
    .cmd_code_data(cmd_code_data),
    .cmd_ack(cmd_ack),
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
    .cfg_valid(),
    .cfg_lane(),
    .cfg_field(),
    .cfg_data(),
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
    .ring_rst_flag(core_ring_reset),
    .smp_rst_flag(core_smp_reset),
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
    .sorter_clear(sorter_clear),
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

  // Four stages west to column 0
  logic [3:0] control [5];

  assign control[4] = {go, stop, mode};

  for (genvar s = 4; s > 0; s--) begin : g_west
    acq_pipe #(
      .WIDTH(4)
    ) u_control_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .d(control[s]),
      .q(control[s-1])
    );
  end

  // Lane 2, whose configuration words are cut free in the proof
  logic nc_valid;

  acq_lane #(
    .LANE(2)
  ) u_lane (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .mode(control[0][1:0]),
    .cfg_valid(1'b0),
    .cfg_lane('0),
    .cfg_field(1'b0),
    .cfg_data('0),
    .go(control[0][3]),
    .stop(control[0][2]),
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
    .ready(),
    .rq_addr(),
    .rq_tag(),
    .sat(),
    .nc_valid(nc_valid),
    .nc_value(),
    .nc_hyp()
  );

  // Four stages east to the sorter, of which only the valid bit matters here
  logic [4:0] sum_valid;

  assign sum_valid[0] = nc_valid;

  for (genvar s = 0; s < 4; s++) begin : g_east
    acq_pipe #(
      .WIDTH(1)
    ) u_result_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .d(sum_valid[s]),
      .q(sum_valid[s+1])
    );
  end

  // Every trace starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Half-cycle steps, since most of lane 2 sits behind clock gates
  proof_clock u_clock (
    .clk(clk)
  );

  proof_reset u_core_reset_input (
    .clk(clk),
    .reset_n(rst_n)
  );

  proof_reset u_smp_reset_input (
    .clk(clk),
    .reset_n(smp_rst_n)
  );

  proof_reset u_ring_reset_input (
    .clk(clk),
    .reset_n(ring_rst_n)
  );

  // The ring's edges, each marked in the core cycle in which it falls. The ring samples
  // core_active there, and the core sees a new cmd_req at the end of that cycle. A ring cycle
  // takes five or six core cycles (5.2 at 25 and 130 MHz), and longer only while a reset is low.
  logic [2:0] ring_gap;
  logic [4:0] active_samples;
  logic       request_before;
  logic       ring_reset_before;
  logic [1:0] kind_before;

  logic       ring_reset_seen;
  logic       core_reset_seen;
  logic       ack_high_seen;
  logic       ack_cycle_done;

  always_ff @(posedge clk) begin
    if (!started) begin
      ring_gap <= '0;
      active_samples <= '1;
    end else begin
      if (ring_edge) begin
        ring_gap <= 3'd1;
        active_samples <= {active_samples[3:0], core_active};
      end else if (ring_gap != 3'd7) begin
        ring_gap <= ring_gap + 3'd1;
      end
    end
    request_before <= cmd_req;
    ring_reset_before <= !ring_rst_n;
    kind_before <= cmd_kind;
  end

  // Since cmd_req last rose: a core reset, a ring reset, and cmd_ack taken high and then low at
  // ring edges. The ring sees a core reset from the third of its edges after the reset falls.
  logic [1:0] edges_after_core_reset;

  always_ff @(posedge clk) begin
    if (!started || (cmd_req && !request_before)) begin
      core_reset_seen <= !rst_n;
    end else if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (!started || !rst_n) begin
      edges_after_core_reset <= '0;
    end else if (ring_edge && edges_after_core_reset != 2'd3) begin
      edges_after_core_reset <= edges_after_core_reset + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      ring_reset_seen <= 1'b1;
      ack_high_seen <= 1'b0;
      ack_cycle_done <= 1'b0;
    end else if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
      ack_high_seen <= 1'b0;
      ack_cycle_done <= 1'b0;
    end else if (cmd_req && !request_before) begin
      ring_reset_seen <= 1'b0;
      ack_high_seen <= 1'b0;
      ack_cycle_done <= 1'b0;
    end else if (ring_edge) begin
      if (cmd_ack) begin
        ack_high_seen <= 1'b1;
      end
      if (ack_high_seen && !cmd_ack) begin
        ack_cycle_done <= 1'b1;
      end
    end
  end

  // Ring clock, and the command outputs as tasks ring and kind prove them
  always_comb begin
    if (!started) begin
      assume (!rst_n && !cmd_req);
    end else begin
      if (ring_edge) begin
        assume (ring_gap >= 3'd5);
      end
      if (ring_gap >= 3'd6 && rst_n && smp_rst_n && ring_rst_n) begin
        assume (ring_edge);
      end
      if (!ring_rst_n) begin
        assume (!cmd_req);
      end
      if (request_before && !cmd_req) begin
        assume (!ring_rst_n || (ring_edge && (ack_high_seen || core_reset_seen || !rst_n)));
      end
      if (cmd_req && !request_before) begin
        assume (ring_edge);
      end
      if (cmd_kind != kind_before) begin
        assume (ring_edge && !request_before && (cmd_req || (!ring_rst_n && !ring_reset_before)));
      end
      if (cmd_req && !request_before && cmd_kind == KIND_START) begin
        assume (active_samples == 5'b00000);
        assume (!ring_reset_seen && ack_cycle_done);
        assume (!core_reset_seen || edges_after_core_reset < 2'd2);
      end
    end
  end

  // What task ring takes of the core: cmd_ack rises only for a request that the loader saw, and
  // core_active only in the cycle after the loader acknowledges a START, with the acknowledge
  // still up unless cmd_req had already fallen
  logic active_before;
  logic ack_before;
  logic request_seen_before;
  logic [2:0] receive_before;

  always_ff @(posedge clk) begin
    active_before <= core_active;
    ack_before <= cmd_ack;
    request_seen_before <= u_cfg.request_sync;
    receive_before <= u_cfg.receive_state;
  end

`ifdef CORE_CONTRACT
  always_comb begin
    if (started && core_rst_n && cmd_ack && !ack_before) begin
      assert (receive_before == 3'd2 || receive_before == 3'd3);
    end
    if (started && core_rst_n && core_active && !active_before) begin
      assert (u_cfg.kind == KIND_START && (cmd_ack || !request_seen_before));
    end
  end
`endif

  // When a go reaches lane 2, no final sum of lane 2 has reached the sorter since the last sorter
  // clear, and none is on its way. The sorter drops a sum that meets the clear.
  logic unclean;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unclean <= 1'b0;
    end else if (sorter_clear) begin
      unclean <= 1'b0;
    end else if (sum_valid[4]) begin
      unclean <= 1'b1;
    end
  end

`ifdef LATE_SUMS
  always_comb begin
    if (started && core_rst_n && control[0][3]) begin
      assert (!unclean && sum_valid == '0);
    end
  end
`endif

endmodule

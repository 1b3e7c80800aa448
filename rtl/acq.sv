// Badgerhole-ACQ acquisition correlator bank. Samples are packed into blocks on the sample clock
// and streamed east along the strip to the lanes, one register stage per column of three lanes,
// with a copy of each bus in the north and the south band. The configuration travels west from the
// loader at the east end, and the lanes' final sums travel east to the sorter, whose peaks leave on
// the report link. The register ring carries the configuration, the code and the results on its
// own clock.

module acq #(
    parameter int LANES = 12,
    parameter logic [7:0] NODE_ADDRESS = 8'h51
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic        smp_valid,
    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,
    output logic        pk_valid,
    output logic [31:0] pk_data,
    input  logic        pk_ready,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [8:0]  ring_in,
    output logic [8:0]  ring_out,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int COLUMNS = (LANES + 2) / 3;
    localparam int BANDS = 2;

    // Widths of the buses along the strip
    localparam int STREAM_BITS = 13;
    localparam int CONFIG_BITS = 38;
    localparam int CONTROL_BITS = 4;
    localparam int CODE_BITS = 22;
    localparam int REQUEST_BITS = 9;
    localparam int RESULT_BITS = 35;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    logic unused_scan_in;

    assign unused_scan_in = ^scan_in;

    // Resets of the three domains
    logic core_rst_n;
    logic smp_rst_sync_n;
    logic ring_rst_sync_n;

    acq_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(core_rst_n)
    );

    acq_reset_sync u_smp_reset (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .test_mode(test_mode),
        .rst_sync_n(smp_rst_sync_n)
    );

    acq_reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_sync_n(ring_rst_sync_n)
    );

    // Reset status of the other domains
    logic core_smp_reset;
    logic core_ring_reset;
    logic ring_core_reset;
    logic ring_smp_reset;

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

    acq_reset_flag u_ring_core_flag (
        .clk(ring_clk),
        .rst_n(ring_rst_sync_n),
        .foreign_rst_n(rst_n),
        .flag(ring_core_reset)
    );

    acq_reset_flag u_ring_smp_flag (
        .clk(ring_clk),
        .rst_n(ring_rst_sync_n),
        .foreign_rst_n(smp_rst_n),
        .flag(ring_smp_reset)
    );

    // Sample front end
    logic        blk_avail;
    logic [23:0] blk_number;
    logic        blk_take;
    logic        blk_stream;
    logic [2:0]  blk_flags;
    logic        st_valid;
    logic [3:0]  st_i;
    logic [3:0]  st_q;
    logic        st_first;
    logic        blk_first;
    logic        blk_dump;
    logic        blk_final;

    acq_smp_front u_smp_front (
        .smp_clk(smp_clk),
        .smp_rst_n(smp_rst_sync_n),
        .smp_valid(smp_valid),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .clk(clk),
        .core_rst_n(core_rst_n),
        .smp_rst_flag(core_smp_reset),
        .scan_en(scan_en),
        .blk_avail(blk_avail),
        .blk_number(blk_number),
        .blk_take(blk_take),
        .blk_stream(blk_stream),
        .blk_flags_in(blk_flags),
        .st_valid(st_valid),
        .st_i(st_i),
        .st_q(st_q),
        .st_first(st_first),
        .blk_first(blk_first),
        .blk_dump(blk_dump),
        .blk_final(blk_final)
    );

    // Ring node
    logic                cmd_req;
    logic [1:0]          cmd_kind;
    logic [7:0]          cmd_code_addr;
    logic [15:0]         cmd_code_data;
    logic                cmd_ack;
    logic                core_active;
    logic                code_dropped;
    logic [2:0]          res_outcome;
    logic                res_sat;
    logic [23:0]         res_first;
    logic [15:0]         res_blocks_m1;
    logic [8*24-1:0]     peak_value;
    logic [8*4-1:0]      peak_lane;
    logic [8*9-1:0]      peak_hyp;
    logic [39:0]         noise;
    logic [1:0]          ring_mode;
    logic [7:0]          ring_coh_m1;
    logic [7:0]          ring_nc_m1;
    logic [LANES*32-1:0] ring_freq;
    logic [LANES*14-1:0] ring_phase;

    acq_ring_node #(
        .LANES(LANES),
        .NODE_ADDRESS(NODE_ADDRESS)
    ) u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_sync_n),
        .scan_en(scan_en),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .core_rst_flag(ring_core_reset),
        .smp_rst_flag(ring_smp_reset),
        .cmd_req(cmd_req),
        .cmd_kind(cmd_kind),
        .cmd_code_addr(cmd_code_addr),
        .cmd_code_data(cmd_code_data),
        .cmd_ack(cmd_ack),
        .core_active(core_active),
        .code_dropped(code_dropped),
        .res_outcome(res_outcome),
        .res_sat(res_sat),
        .res_first(res_first),
        .res_blocks_m1(res_blocks_m1),
        .res_peak_value(peak_value),
        .res_peak_lane(peak_lane),
        .res_peak_hyp(peak_hyp),
        .res_noise(noise),
        .cfg_mode(ring_mode),
        .cfg_coh_m1(ring_coh_m1),
        .cfg_nc_m1(ring_nc_m1),
        .cfg_freq(ring_freq),
        .cfg_phase(ring_phase)
    );

    // Command channel and configuration copy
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
    logic        wr_valid;
    logic [7:0]  wr_addr;
    logic [15:0] wr_data;

    acq_cfg #(
        .LANES(LANES)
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
        .code_dropped(code_dropped),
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
        .wr_valid(wr_valid),
        .wr_addr(wr_addr),
        .wr_data(wr_data)
    );

    // Sequencer
    logic        all_ready;
    logic        sat_any;
    logic        sorter_done;
    logic        report_done;
    logic        go;
    logic        stop;
    logic        search;
    logic        sorter_clear;
    logic        sorter_merge;
    logic        report_send;
    logic        report_sat;
    logic [15:0] report_blocks_m1;
    logic [23:0] report_first;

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
        .search(search),
        .blk_take(blk_take),
        .blk_stream(blk_stream),
        .blk_flags(blk_flags),
        .sorter_clear(sorter_clear),
        .sorter_merge(sorter_merge),
        .report_send(report_send),
        .report_sat(report_sat),
        .report_blocks_m1(report_blocks_m1),
        .report_first(report_first),
        .core_active(core_active),
        .res_outcome(res_outcome),
        .res_sat(res_sat),
        .res_first(res_first),
        .res_blocks_m1(res_blocks_m1)
    );

    // Code RAM and its feed
    logic [LANES*8-1:0] feed_rq_addr;
    logic [LANES-1:0]   feed_rq_tag;
    logic               cd_valid;
    logic [3:0]         cd_lane;
    logic               cd_tag;
    logic [15:0]        cd_word;

    acq_code_feed #(
        .LANES(LANES)
    ) u_code_feed (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .wr_valid(wr_valid),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rq_addr(feed_rq_addr),
        .rq_tag(feed_rq_tag),
        .search(search),
        .cd_valid(cd_valid),
        .cd_lane(cd_lane),
        .cd_tag(cd_tag),
        .cd_word(cd_word)
    );

    // Each column holds lanes 3c (north bank row), 3c + 1 (south row) and 3c + 2 (middle row). A
    // lane's logic sits in the band that its bank's pins face: the middle bank faces north in even
    // columns and south in odd ones. Each band has its own copy of every bus, so no bus crosses a
    // bank row inside a column.
    function automatic int lane_band(input int lane);
        if (lane % 3 == 0) begin
            return 0;
        end
        if (lane % 3 == 1) begin
            return 1;
        end
        return ((lane / 3) % 2 == 0) ? 0 : 1;
    endfunction

    // Stream and code run east from the front end and the feed at the west end. The lanes of
    // column c use stage c + 1.
    logic [STREAM_BITS-1:0]  stream_bus [BANDS][COLUMNS+1];
    logic [CODE_BITS-1:0]    code_bus [BANDS][COLUMNS+1];

    // Configuration and control run west from the loader and the sequencer at the east end. The
    // lanes of column c use stage c.
    logic [CONFIG_BITS-1:0]  config_bus [BANDS][COLUMNS+1];
    logic [CONTROL_BITS-1:0] control_bus [BANDS][COLUMNS+1];

    for (genvar b = 0; b < BANDS; b++) begin : g_band_source
        assign stream_bus[b][0] = {st_valid, st_i, st_q, st_first, blk_first, blk_dump, blk_final};
        assign code_bus[b][0] = {cd_valid, cd_lane, cd_tag, cd_word};
        assign config_bus[b][COLUMNS] = {cfg_valid, cfg_lane, cfg_field, cfg_data};
        assign control_bus[b][COLUMNS] = {go, stop, mode};
    end

    // Westward ready, an AND of each column's lanes with the columns east of it
    logic ready_chain [COLUMNS+1];

    assign ready_chain[COLUMNS] = 1'b1;
    assign all_ready = ready_chain[0];

    // Lane outputs
    logic [LANES-1:0]   lane_ready;
    logic [LANES*8-1:0] lane_rq_addr;
    logic [LANES-1:0]   lane_rq_tag;
    logic [LANES-1:0]   lane_sat;
    logic [LANES-1:0]   lane_nc_valid;
    logic [LANES*24-1:0] lane_nc_value;
    logic [LANES*9-1:0] lane_nc_hyp;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        localparam int FIRST_LANE = 3 * c;
        localparam int LAST_LANE = (3 * c + 2 < LANES) ? 3 * c + 2 : LANES - 1;

        for (genvar b = 0; b < BANDS; b++) begin : g_band
            // Valid bits on the free clock, the rest loaded only with them
            acq_pipe #(
                .WIDTH(1)
            ) u_stream_valid_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .d(stream_bus[b][c][STREAM_BITS-1]),
                .q(stream_bus[b][c+1][STREAM_BITS-1])
            );

            acq_gated_pipe #(
                .WIDTH(STREAM_BITS-1)
            ) u_stream_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .enable(stream_bus[b][c][STREAM_BITS-1]),
                .d(stream_bus[b][c][STREAM_BITS-2:0]),
                .q(stream_bus[b][c+1][STREAM_BITS-2:0])
            );

            acq_pipe #(
                .WIDTH(1)
            ) u_code_valid_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .d(code_bus[b][c][CODE_BITS-1]),
                .q(code_bus[b][c+1][CODE_BITS-1])
            );

            acq_gated_pipe #(
                .WIDTH(CODE_BITS-1)
            ) u_code_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .enable(code_bus[b][c][CODE_BITS-1]),
                .d(code_bus[b][c][CODE_BITS-2:0]),
                .q(code_bus[b][c+1][CODE_BITS-2:0])
            );

            acq_pipe #(
                .WIDTH(1)
            ) u_config_valid_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .d(config_bus[b][c+1][CONFIG_BITS-1]),
                .q(config_bus[b][c][CONFIG_BITS-1])
            );

            acq_gated_pipe #(
                .WIDTH(CONFIG_BITS-1)
            ) u_config_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .enable(config_bus[b][c+1][CONFIG_BITS-1]),
                .d(config_bus[b][c+1][CONFIG_BITS-2:0]),
                .q(config_bus[b][c][CONFIG_BITS-2:0])
            );

            acq_pipe #(
                .WIDTH(CONTROL_BITS)
            ) u_control_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .d(control_bus[b][c+1]),
                .q(control_bus[b][c])
            );
        end

        acq_pipe #(
            .WIDTH(1)
        ) u_ready_stage (
            .clk(clk),
            .rst_n(core_rst_n),
            .d(&lane_ready[LAST_LANE:FIRST_LANE] & ready_chain[c+1]),
            .q(ready_chain[c])
        );

        for (genvar l = FIRST_LANE; l <= LAST_LANE; l++) begin : g_lane
            localparam int BAND = lane_band(l);

            acq_lane #(
                .LANE(l)
            ) u_lane (
                .clk(clk),
                .core_rst_n(core_rst_n),
                .scan_en(scan_en),
                .mode(control_bus[BAND][c][1:0]),
                .cfg_valid(config_bus[BAND][c][37]),
                .cfg_lane(config_bus[BAND][c][36:33]),
                .cfg_field(config_bus[BAND][c][32]),
                .cfg_data(config_bus[BAND][c][31:0]),
                .go(control_bus[BAND][c][3]),
                .stop(control_bus[BAND][c][2]),
                .st_valid(stream_bus[BAND][c+1][12]),
                .st_i(stream_bus[BAND][c+1][11:8]),
                .st_q(stream_bus[BAND][c+1][7:4]),
                .st_first(stream_bus[BAND][c+1][3]),
                .blk_first(stream_bus[BAND][c+1][2]),
                .blk_dump(stream_bus[BAND][c+1][1]),
                .blk_final(stream_bus[BAND][c+1][0]),
                .cd_valid(code_bus[BAND][c+1][21]),
                .cd_lane(code_bus[BAND][c+1][20:17]),
                .cd_tag(code_bus[BAND][c+1][16]),
                .cd_word(code_bus[BAND][c+1][15:0]),
                .ready(lane_ready[l]),
                .rq_addr(lane_rq_addr[l*8 +: 8]),
                .rq_tag(lane_rq_tag[l]),
                .sat(lane_sat[l]),
                .nc_valid(lane_nc_valid[l]),
                .nc_value(lane_nc_value[l*24 +: 24]),
                .nc_hyp(lane_nc_hyp[l*9 +: 9])
            );
        end
    end

    // Code requests travel west and final sums east, one stage for each column passed. A lane
    // in column c has c + 1 stages to the feed and COLUMNS - c stages to the sorter.
    logic [LANES-1:0]    sorter_nc_valid;
    logic [LANES*24-1:0] sorter_nc_value;
    logic [LANES*9-1:0]  sorter_nc_hyp;
    logic [LANES-1:0]    sorter_sat;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_path
        localparam int COLUMN = l / 3;
        localparam int WEST_STAGES = COLUMN + 1;
        localparam int EAST_STAGES = COLUMNS - COLUMN;

        logic [REQUEST_BITS-1:0] request_path [WEST_STAGES+1];
        logic [RESULT_BITS-1:0]  result_path [EAST_STAGES+1];

        assign request_path[0] = {lane_rq_tag[l], lane_rq_addr[l*8 +: 8]};
        assign result_path[0] = {lane_sat[l], lane_nc_valid[l], lane_nc_value[l*24 +: 24], lane_nc_hyp[l*9 +: 9]};

        // A lane changes its request address only together with the tag, so a stage that sees
        // the tag it holds would load the address it holds too.
        for (genvar s = 0; s < WEST_STAGES; s++) begin : g_west
            acq_gated_pipe #(
                .WIDTH(REQUEST_BITS)
            ) u_request_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .enable(request_path[s][8] != request_path[s+1][8]),
                .d(request_path[s]),
                .q(request_path[s+1])
            );
        end

        // Saturation and valid on the free clock, the sum loaded only with its valid
        for (genvar s = 0; s < EAST_STAGES; s++) begin : g_east
            acq_pipe #(
                .WIDTH(2)
            ) u_result_flag_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .d(result_path[s][34:33]),
                .q(result_path[s+1][34:33])
            );

            acq_gated_pipe #(
                .WIDTH(RESULT_BITS-2)
            ) u_result_stage (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .enable(result_path[s][33]),
                .d(result_path[s][32:0]),
                .q(result_path[s+1][32:0])
            );
        end

        assign feed_rq_tag[l] = request_path[WEST_STAGES][8];
        assign feed_rq_addr[l*8 +: 8] = request_path[WEST_STAGES][7:0];
        assign sorter_sat[l] = result_path[EAST_STAGES][34];
        assign sorter_nc_valid[l] = result_path[EAST_STAGES][33];
        assign sorter_nc_value[l*24 +: 24] = result_path[EAST_STAGES][32:9];
        assign sorter_nc_hyp[l*9 +: 9] = result_path[EAST_STAGES][8:0];
    end

    // Saturation of any lane, for the header and the results
    acq_pipe #(
        .WIDTH(1)
    ) u_sat_stage (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(|sorter_sat),
        .q(sat_any)
    );

    // Peak sorter
    acq_sorter #(
        .LANES(LANES)
    ) u_sorter (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .clear(sorter_clear),
        .nc_valid(sorter_nc_valid),
        .nc_value(sorter_nc_value),
        .nc_hyp(sorter_nc_hyp),
        .merge(sorter_merge),
        .done(sorter_done),
        .peak_value(peak_value),
        .peak_lane(peak_lane),
        .peak_hyp(peak_hyp),
        .noise(noise)
    );

    // Peak report link
    logic unused_report_header;

    acq_report #(
        .LANES(LANES)
    ) u_report (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .send(report_send),
        .sat(report_sat),
        .blocks_m1(report_blocks_m1),
        .first_block(report_first),
        .peak_value(peak_value),
        .peak_lane(peak_lane),
        .peak_hyp(peak_hyp),
        .noise(noise),
        .pk_valid(pk_valid),
        .pk_data(pk_data),
        .pk_ready(pk_ready),
        .header(unused_report_header),
        .done(report_done)
    );

endmodule

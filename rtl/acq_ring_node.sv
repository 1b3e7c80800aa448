// Register ring node. Every symbol goes from ring_in to ring_out through one register at each pin,
// and frames addressed to the node are answered in place from ring-domain registers, so a read
// never waits on another clock. START, ABORT and code writes cross to the core by a four-phase
// handshake, answered busy while the previous one is crossing. When the core's active level falls
// after a search, the node copies in the results.

module acq_ring_node #(
    parameter int LANES = 10,
    parameter logic [7:0] NODE_ADDRESS = 8'h51
) (
    input  logic                ring_clk,
    input  logic                ring_rst_n,
    input  logic                scan_en,
    input  logic [8:0]          ring_in,
    output logic [8:0]          ring_out,
    input  logic                core_rst_flag,
    input  logic                smp_rst_flag,
    output logic                cmd_req,
    output logic [1:0]          cmd_kind,
    output logic [7:0]          cmd_code_addr,
    output logic [15:0]         cmd_code_data,
    input  logic                cmd_ack,
    input  logic                core_active,
    input  logic                code_dropped,
    input  logic [2:0]          res_outcome,
    input  logic                res_sat,
    input  logic [23:0]         res_first,
    input  logic [15:0]         res_blocks_m1,
    input  logic [8*24-1:0]     res_peak_value,
    input  logic [8*4-1:0]      res_peak_lane,
    input  logic [8*9-1:0]      res_peak_hyp,
    input  logic [39:0]         res_noise,
    output logic [1:0]          cfg_mode,
    output logic [7:0]          cfg_coh_m1,
    output logic [7:0]          cfg_nc_m1,
    output logic [LANES*32-1:0] cfg_freq,
    output logic [LANES*14-1:0] cfg_phase
);

    // Registers
    localparam logic [6:0] REG_ID = 7'h00;
    localparam logic [6:0] REG_CONTROL = 7'h01;
    localparam logic [6:0] REG_STATUS = 7'h02;
    localparam logic [6:0] REG_MODE = 7'h03;
    localparam logic [6:0] REG_COH_M1 = 7'h04;
    localparam logic [6:0] REG_NC_M1 = 7'h05;
    localparam logic [6:0] REG_CODE_ADDR = 7'h08;
    localparam logic [6:0] REG_CODE_DATA = 7'h09;
    localparam logic [6:0] REG_CODE_WORDS = 7'h0A;
    localparam logic [6:0] REG_LANE_BASE = 7'h10;
    localparam logic [6:0] REG_RES_STATUS = 7'h40;
    localparam logic [6:0] REG_RES_FIRST_HI = 7'h41;
    localparam logic [6:0] REG_RES_FIRST_LO = 7'h42;
    localparam logic [6:0] REG_RES_BLOCKS = 7'h43;
    localparam logic [6:0] REG_RES_PEAK_BASE = 7'h44;
    localparam logic [6:0] REG_RES_NOISE_2 = 7'h5C;
    localparam logic [6:0] REG_RES_NOISE_1 = 7'h5D;
    localparam logic [6:0] REG_RES_NOISE_0 = 7'h5E;

    localparam logic [1:0] KIND_START = 2'd0;
    localparam logic [1:0] KIND_ABORT = 2'd1;
    localparam logic [1:0] KIND_CODE = 2'd2;

    localparam logic [2:0] OUTCOME_DONE = 3'd1;
    localparam logic [2:0] OUTCOME_CORE_RESET = 3'd6;

    // Pin registers and frame position
    logic [8:0]  in_symbol;
    logic        frame_open;
    logic [2:0]  next_index;
    logic        addressed;
    logic        write_frame;
    logic [6:0]  register_address;
    logic [7:0]  data_high;
    logic [7:0]  data_low;
    logic [15:0] read_data;
    logic [15:0] read_value;

    // Writable registers and status
    logic [7:0]  code_address;
    logic [8:0]  code_words;
    logic        active;
    logic [1:0]  end_count;
    logic [2:0]  core_reset_hold;
    logic        core_reset;
    logic        command_dropped;

    // Command requester
    typedef enum logic [1:0] {
        COMMAND_IDLE,
        COMMAND_REQUEST,
        COMMAND_RELEASE
    } command_t;

    command_t    command_state;
    logic        acknowledge_sync;
    logic        core_active_sync;
    logic        code_dropped_sync;

    // Results
    logic [2:0]   result_outcome;
    logic         result_sat;
    logic [23:0]  result_first;
    logic [15:0]  result_blocks;
    logic [191:0] result_peak_value;
    logic [31:0]  result_peak_lane;
    logic [71:0]  result_peak_hyp;
    logic [39:0]  result_noise;

    // Levels from the core
    acq_sync #(
        .WIDTH(3)
    ) u_core_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d({code_dropped, core_active, cmd_ack}),
        .q({code_dropped_sync, core_active_sync, acknowledge_sync})
    );

    // Frame position of the symbol in the input register
    logic       frame_start;
    logic [2:0] index;
    logic       in_frame;
    logic       ours;

    assign frame_start = in_symbol[8];
    assign index = frame_start ? 3'd0 : next_index;
    assign in_frame = frame_start | frame_open;
    assign ours = frame_start ? (in_symbol[7:0] == NODE_ADDRESS) : addressed;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_symbol <= '0;
            frame_open <= 1'b0;
            next_index <= '0;
            addressed <= 1'b0;
            write_frame <= 1'b0;
            register_address <= '0;
            data_high <= '0;
            data_low <= '0;
            read_data <= '0;
        end else begin
            in_symbol <= ring_in;
            if (frame_start) begin
                frame_open <= 1'b1;
                next_index <= 3'd1;
                addressed <= ours;
            end else if (frame_open) begin
                next_index <= next_index + 3'd1;
                if (next_index == 3'd4) begin
                    frame_open <= 1'b0;
                end
            end
            if (in_frame & (index == 3'd1)) begin
                write_frame <= in_symbol[7];
                register_address <= in_symbol[6:0];
                read_data <= read_value;
            end
            if (in_frame & (index == 3'd2)) begin
                data_high <= in_symbol[7:0];
            end
            if (in_frame & (index == 3'd3)) begin
                data_low <= in_symbol[7:0];
            end
        end
    end

    // The core ignores requests for 32 of its cycles after its reset. CORE_RESET stays up six
    // ring cycles after the flag falls, so that no command is sent into that time and the
    // command spacing holds after a reset too.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_reset_hold <= '0;
        end else if (core_rst_flag) begin
            core_reset_hold <= 3'd6;
        end else if (core_reset_hold != 3'd0) begin
            core_reset_hold <= core_reset_hold - 3'd1;
        end
    end

    assign core_reset = core_rst_flag | (core_reset_hold != 3'd0);

    // Register decode of the current frame
    logic [15:0] write_data;
    logic        lane_space;
    logic [3:0]  lane_index;
    logic        lane_exists;
    logic        config_register;
    logic [8:0]  needed_words;
    logic        command_busy;
    logic        start_pending;

    assign write_data = {data_high, data_low};
    assign lane_space = ~register_address[6] & (register_address[5:4] != 2'd0);
    assign lane_index = register_address[5:2] - 4'd4;
    assign lane_exists = lane_space & (lane_index < 4'(LANES));
    assign config_register = (register_address == REG_MODE)
                           | (register_address == REG_COH_M1)
                           | (register_address == REG_NC_M1)
                           | (register_address == REG_CODE_ADDR)
                           | (lane_exists & (register_address[1:0] != 2'd3));

    always_comb begin
        case (cfg_mode)
            2'd1: needed_words = 9'd128;
            2'd2: needed_words = 9'd256;
            default: needed_words = 9'd64;
        endcase
    end

    assign command_busy = (command_state != COMMAND_IDLE) | acknowledge_sync;
    assign start_pending = (command_state != COMMAND_IDLE) & (cmd_kind == KIND_START);

    // Outcome of a write, decided while S4 is in the input register
    logic commit;
    logic write_commit;
    logic refused;
    logic busy_reply;
    logic write_config;
    logic send_code;
    logic send_start;
    logic send_abort;
    logic clear_dropped;

    assign commit = in_frame & ours & (index == 3'd4);
    assign write_commit = commit & write_frame;

    always_comb begin
        refused = 1'b0;
        busy_reply = 1'b0;
        write_config = 1'b0;
        send_code = 1'b0;
        send_start = 1'b0;
        send_abort = 1'b0;
        clear_dropped = 1'b0;
        if (write_commit) begin
            if (config_register) begin
                refused = active;
                write_config = ~active;
            end
            if (register_address == REG_CODE_DATA) begin
                refused = active | core_reset;
                busy_reply = ~refused & command_busy;
                send_code = ~refused & ~command_busy;
            end
            if (register_address == REG_CONTROL) begin
                if (write_data[1]) begin
                    refused = core_reset;
                    busy_reply = ~core_reset & active & command_busy;
                    send_abort = ~core_reset & active & ~command_busy;
                end else if (write_data[0]) begin
                    refused = active | core_reset | smp_rst_flag | (code_words < needed_words);
                    busy_reply = ~refused & command_busy;
                    send_start = ~refused & ~command_busy;
                end
            end
            if (register_address == REG_STATUS) begin
                clear_dropped = write_data[4];
            end
        end
    end

    // Output symbol
    logic [8:0] outgoing;

    always_comb begin
        outgoing = in_symbol;
        if (in_frame & ours & ~write_frame & (index == 3'd2)) begin
            outgoing = {1'b0, read_data[15:8]};
        end
        if (in_frame & ours & ~write_frame & (index == 3'd3)) begin
            outgoing = {1'b0, read_data[7:0]};
        end
        if (commit) begin
            outgoing = {1'b0, 5'd0, busy_reply, refused, 1'b1};
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out <= '0;
        end else begin
            ring_out <= outgoing;
        end
    end

    // Configuration and code registers
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_mode <= '0;
            cfg_coh_m1 <= '0;
            cfg_nc_m1 <= '0;
            cfg_freq <= '0;
            cfg_phase <= '0;
            code_address <= '0;
            cmd_code_data <= '0;
        end else begin
            if (write_config & (register_address == REG_MODE)) begin
                cfg_mode <= write_data[1:0];
            end
            if (write_config & (register_address == REG_COH_M1)) begin
                cfg_coh_m1 <= write_data[7:0];
            end
            if (write_config & (register_address == REG_NC_M1)) begin
                cfg_nc_m1 <= write_data[7:0];
            end
            if (write_config & (register_address == REG_CODE_ADDR)) begin
                code_address <= write_data[7:0];
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (write_config & (lane_index == 4'(lane)) & (register_address[1:0] == 2'd0)) begin
                    cfg_freq[lane*32+16 +: 16] <= write_data;
                end
                if (write_config & (lane_index == 4'(lane)) & (register_address[1:0] == 2'd1)) begin
                    cfg_freq[lane*32 +: 16] <= write_data;
                end
                if (write_config & (lane_index == 4'(lane)) & (register_address[1:0] == 2'd2)) begin
                    cfg_phase[lane*14 +: 14] <= write_data[13:0];
                end
            end
            if (send_code) begin
                code_address <= code_address + 8'd1;
                cmd_code_data <= write_data;
            end
        end
    end

    // Command requester. A new request waits for the acknowledge of the last one to fall, and a
    // core reset drops a request that has not been acknowledged.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            command_state <= COMMAND_IDLE;
            cmd_req <= 1'b0;
            cmd_code_addr <= '0;
            command_dropped <= 1'b0;
            code_words <= '0;
        end else begin
            case (command_state)
                COMMAND_IDLE: begin
                    if (send_code | send_start | send_abort) begin
                        command_state <= COMMAND_REQUEST;
                        cmd_req <= 1'b1;
                    end
                    if (send_code) begin
                        cmd_code_addr <= code_address;
                    end
                end
                COMMAND_REQUEST: begin
                    if (core_rst_flag) begin
                        command_state <= COMMAND_RELEASE;
                        cmd_req <= 1'b0;
                    end else if (acknowledge_sync) begin
                        command_state <= COMMAND_RELEASE;
                        cmd_req <= 1'b0;
                    end
                end
                COMMAND_RELEASE: begin
                    if (~acknowledge_sync) begin
                        command_state <= COMMAND_IDLE;
                    end
                end
                default: begin
                    command_state <= COMMAND_IDLE;
                    cmd_req <= 1'b0;
                end
            endcase

            if (clear_dropped) begin
                command_dropped <= 1'b0;
            end
            if ((command_state == COMMAND_REQUEST) & core_rst_flag) begin
                command_dropped <= 1'b1;
            end

            // Words loaded in order
            if (core_rst_flag) begin
                code_words <= '0;
            end else if ((command_state == COMMAND_REQUEST) & acknowledge_sync & (cmd_kind == KIND_CODE)
                         & ({1'b0, cmd_code_addr} == code_words)) begin
                code_words <= code_words + 9'd1;
            end
        end
    end

    // The kind has no reset. A ring reset withdraws cmd_req at once, but the core may already hold
    // the request in its synchronizer and still read the kind, which must then be the one sent.
    always_ff @(posedge ring_clk) begin
        if (command_state == COMMAND_IDLE) begin
            if (send_code) begin
                cmd_kind <= KIND_CODE;
            end
            if (send_start) begin
                cmd_kind <= KIND_START;
            end
            if (send_abort) begin
                cmd_kind <= KIND_ABORT;
            end
        end
    end

    // Search state. ACTIVE rises with an accepted START and follows the core's level once the
    // START has crossed. When that level falls we wait two more cycles, so that a core reset,
    // which clears the level, is recorded as such and not as the core's last outcome.
    logic record_core;
    logic record_reset;

    assign record_reset = core_rst_flag & active;
    assign record_core = ~core_rst_flag & ~send_start & ~core_active_sync & active & ~start_pending
                       & (end_count == 2'd2);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            active <= 1'b0;
            end_count <= '0;
        end else if (core_rst_flag) begin
            active <= 1'b0;
            end_count <= '0;
        end else if (send_start | core_active_sync) begin
            active <= 1'b1;
            end_count <= '0;
        end else if (active & ~start_pending) begin
            if (end_count == 2'd2) begin
                active <= 1'b0;
                end_count <= '0;
            end else begin
                end_count <= end_count + 2'd1;
            end
        end
    end

    // Result copy. The core holds its results while its active level is low, and only a finished
    // search keeps them.
    logic snapshot_clk;
    logic keep_results;

    assign keep_results = record_core & (res_outcome == OUTCOME_DONE);

    // The core never ends a search with NONE. Reading NONE means that a core reset cleared the
    // outcome before its flag reached this domain, so the reset is recorded instead.
    logic core_outcome_lost;

    assign core_outcome_lost = (res_outcome == 3'd0);

    acq_clock_gate u_snapshot_gate (
        .clk(ring_clk),
        .enable(record_core | record_reset),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            result_outcome <= '0;
            result_sat <= 1'b0;
            result_first <= '0;
            result_blocks <= '0;
            result_peak_value <= '0;
            result_peak_lane <= '0;
            result_peak_hyp <= '0;
            result_noise <= '0;
        end else begin
            result_outcome <= (record_reset | core_outcome_lost) ? OUTCOME_CORE_RESET : res_outcome;
            result_sat <= keep_results & res_sat;
            result_first <= keep_results ? res_first : '0;
            result_blocks <= keep_results ? res_blocks_m1 : '0;
            result_peak_value <= keep_results ? res_peak_value : '0;
            result_peak_lane <= keep_results ? res_peak_lane : '0;
            result_peak_hyp <= keep_results ? res_peak_hyp : '0;
            result_noise <= keep_results ? res_noise : '0;
        end
    end

    // Read values, taken when S1 is in the input register
    logic [6:0] read_address;

    assign read_address = in_symbol[6:0];

    always_comb begin
        read_value = 16'd0;
        case (read_address)
            REG_ID: read_value = {8'hAC, 8'(LANES)};
            REG_STATUS: read_value = {10'd0, code_dropped_sync, command_dropped, smp_rst_flag, core_reset, command_busy, active};
            REG_MODE: read_value = {14'd0, cfg_mode};
            REG_COH_M1: read_value = {8'd0, cfg_coh_m1};
            REG_NC_M1: read_value = {8'd0, cfg_nc_m1};
            REG_CODE_ADDR: read_value = {8'd0, code_address};
            REG_CODE_DATA: read_value = cmd_code_data;
            REG_CODE_WORDS: read_value = {7'd0, code_words};
            REG_RES_STATUS: read_value = {12'd0, result_sat, result_outcome};
            REG_RES_FIRST_HI: read_value = {8'd0, result_first[23:16]};
            REG_RES_FIRST_LO: read_value = result_first[15:0];
            REG_RES_BLOCKS: read_value = result_blocks;
            REG_RES_NOISE_2: read_value = {8'd0, result_noise[39:32]};
            REG_RES_NOISE_1: read_value = result_noise[31:16];
            REG_RES_NOISE_0: read_value = result_noise[15:0];
            default: read_value = 16'd0;
        endcase
        for (int lane = 0; lane < LANES; lane++) begin
            if (read_address == REG_LANE_BASE + 7'(4 * lane)) begin
                read_value = cfg_freq[lane*32+16 +: 16];
            end
            if (read_address == REG_LANE_BASE + 7'(4 * lane + 1)) begin
                read_value = cfg_freq[lane*32 +: 16];
            end
            if (read_address == REG_LANE_BASE + 7'(4 * lane + 2)) begin
                read_value = {2'd0, cfg_phase[lane*14 +: 14]};
            end
        end
        for (int peak = 0; peak < 8; peak++) begin
            if (read_address == REG_RES_PEAK_BASE + 7'(3 * peak)) begin
                read_value = {8'd0, result_peak_value[peak*24+16 +: 8]};
            end
            if (read_address == REG_RES_PEAK_BASE + 7'(3 * peak + 1)) begin
                read_value = result_peak_value[peak*24 +: 16];
            end
            if (read_address == REG_RES_PEAK_BASE + 7'(3 * peak + 2)) begin
                read_value = {3'd0, result_peak_lane[peak*4 +: 4], result_peak_hyp[peak*9 +: 9]};
            end
        end
    end

endmodule

// Core side of the ring's command channel. A command is taken from the held ring registers once
// its request is seen, and acknowledged after it has been acted on. A START copies the mode, the
// intervals and each lane's FREQ and PHASE word by word onto the configuration bus. A copy or a
// code write counts only if the ring reset status stays low from its first capture until five
// cycles after its last, and is otherwise reported torn or dropped.

module acq_cfg #(
    parameter int LANES = 10
) (
    input  logic                clk,
    input  logic                core_rst_n,
    input  logic                ring_rst_flag,
    input  logic                core_active,
    input  logic                cmd_req,
    input  logic [1:0]          cmd_kind,
    input  logic [7:0]          cmd_code_addr,
    input  logic [15:0]         cmd_code_data,
    output logic                cmd_ack,
    output logic                code_dropped,
    input  logic [1:0]          ring_mode,
    input  logic [7:0]          ring_coh_m1,
    input  logic [7:0]          ring_nc_m1,
    input  logic [LANES*32-1:0] ring_freq,
    input  logic [LANES*14-1:0] ring_phase,
    output logic                start_request,
    output logic                abort_request,
    output logic                copy_done,
    output logic                copy_torn,
    output logic [1:0]          mode,
    output logic [7:0]          coh_m1,
    output logic [7:0]          nc_m1,
    output logic                cfg_valid,
    output logic [3:0]          cfg_lane,
    output logic                cfg_field,
    output logic [31:0]         cfg_data,
    output logic                wr_valid,
    output logic [7:0]          wr_addr,
    output logic [15:0]         wr_data
);

    localparam logic [1:0] KIND_START = 2'd0;
    localparam logic [1:0] KIND_ABORT = 2'd1;
    localparam logic [1:0] KIND_CODE = 2'd2;

    // Cycles of the ring reset check after the last capture
    localparam logic [2:0] CHECK_CYCLES = 3'd5;

    // The ring sees a core reset up to four ring cycles late, and drops a request that it sent in
    // that time. After our own reset we therefore ignore requests for 246 ns, by which time any
    // such request has been withdrawn, while a request sent later is taken as usual.
    localparam logic [5:0] RESET_HOLD = 6'd32;

    localparam int COPY_WORDS = 2 * LANES;
    localparam logic [5:0] COPY_END = 6'(COPY_WORDS + 4);

    // Request synchronizer
    logic request_sync;

    acq_sync u_request_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(cmd_req),
        .q(request_sync)
    );

    // Receiver
    typedef enum logic [2:0] {
        RECEIVE_HOLD,
        RECEIVE_IDLE,
        RECEIVE_DECODE,
        RECEIVE_CHECK,
        RECEIVE_ACK
    } receive_t;

    receive_t   receive_state;
    logic [5:0] hold_count;
    logic [1:0] kind;
    logic [2:0] check_count;
    logic       check_torn;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            receive_state <= RECEIVE_HOLD;
            hold_count <= '0;
            kind <= KIND_START;
            wr_addr <= '0;
            wr_data <= '0;
            check_count <= '0;
            check_torn <= 1'b0;
            cmd_ack <= 1'b0;
            code_dropped <= 1'b0;
            wr_valid <= 1'b0;
            start_request <= 1'b0;
            abort_request <= 1'b0;
        end else begin
            wr_valid <= 1'b0;
            start_request <= 1'b0;
            abort_request <= 1'b0;
            case (receive_state)
                RECEIVE_HOLD: begin
                    hold_count <= hold_count + 6'd1;
                    if (hold_count == RESET_HOLD - 6'd1) begin
                        receive_state <= RECEIVE_IDLE;
                    end
                end
                RECEIVE_IDLE: begin
                    if (request_sync & ~ring_rst_flag) begin
                        receive_state <= RECEIVE_DECODE;
                        kind <= cmd_kind;
                        wr_addr <= cmd_code_addr;
                        wr_data <= cmd_code_data;
                    end
                end
                RECEIVE_DECODE: begin
                    check_count <= '0;
                    check_torn <= ring_rst_flag;
                    if (kind == KIND_CODE) begin
                        receive_state <= RECEIVE_CHECK;
                    end else begin
                        receive_state <= RECEIVE_ACK;
                        cmd_ack <= 1'b1;
                        start_request <= (kind == KIND_START) & ~core_active;
                        abort_request <= (kind == KIND_ABORT);
                    end
                end
                RECEIVE_CHECK: begin
                    check_count <= check_count + 3'd1;
                    check_torn <= check_torn | ring_rst_flag;
                    if (check_count == CHECK_CYCLES - 3'd2) begin
                        receive_state <= RECEIVE_ACK;
                        cmd_ack <= 1'b1;
                        wr_valid <= ~check_torn & ~ring_rst_flag & ~core_active;
                        code_dropped <= check_torn | ring_rst_flag;
                    end
                end
                RECEIVE_ACK: begin
                    if (~request_sync) begin
                        receive_state <= RECEIVE_IDLE;
                        cmd_ack <= 1'b0;
                    end
                end
                default: begin
                    receive_state <= RECEIVE_HOLD;
                    cmd_ack <= 1'b0;
                end
            endcase
        end
    end

    // Configuration copy. The start takes the mode and intervals, each step after it takes one lane
    // word, and the last five steps only watch the ring reset status.
    logic       copying;
    logic [5:0] copy_step;
    logic [3:0] copy_lane;
    logic       copy_field;
    logic       copy_torn_seen;
    logic [31:0] selected_word;

    always_comb begin
        selected_word = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (copy_lane == 4'(lane)) begin
                selected_word = copy_field ? {18'd0, ring_phase[lane*14 +: 14]} : ring_freq[lane*32 +: 32];
            end
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copying <= 1'b0;
            copy_step <= '0;
            copy_lane <= '0;
            copy_field <= 1'b0;
            copy_torn_seen <= 1'b0;
            copy_done <= 1'b0;
            copy_torn <= 1'b0;
            mode <= '0;
            coh_m1 <= '0;
            nc_m1 <= '0;
            cfg_valid <= 1'b0;
            cfg_lane <= '0;
            cfg_field <= 1'b0;
            cfg_data <= '0;
        end else begin
            copy_done <= 1'b0;
            copy_torn <= 1'b0;
            cfg_valid <= 1'b0;
            if (start_request) begin
                copying <= 1'b1;
                copy_step <= '0;
                copy_lane <= '0;
                copy_field <= 1'b0;
                copy_torn_seen <= ring_rst_flag;
                mode <= ring_mode;
                coh_m1 <= ring_coh_m1;
                nc_m1 <= ring_nc_m1;
            end else if (copying) begin
                copy_step <= copy_step + 6'd1;
                copy_torn_seen <= copy_torn_seen | ring_rst_flag;
                if (copy_step < 6'(COPY_WORDS)) begin
                    cfg_valid <= 1'b1;
                    cfg_lane <= copy_lane;
                    cfg_field <= copy_field;
                    cfg_data <= selected_word;
                    copy_field <= ~copy_field;
                    if (copy_field) begin
                        copy_lane <= copy_lane + 4'd1;
                    end
                end
                if (copy_step == COPY_END) begin
                    copying <= 1'b0;
                    copy_done <= ~copy_torn_seen & ~ring_rst_flag;
                    copy_torn <= copy_torn_seen | ring_rst_flag;
                end
            end
        end
    end

endmodule

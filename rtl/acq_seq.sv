// Search sequencer. A START waits for the configuration copy, then starts the lanes and takes one
// block each time every lane is ready, marking the first, dump and final blocks. After the final
// block it lets the sorter merge and the report go out. A search that ends any other way stops
// the lanes, and its outcome is held for the ring with the active level low.

module acq_seq (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        start_request,
    input  logic        abort_request,
    input  logic        copy_done,
    input  logic        copy_torn,
    input  logic        ring_rst_flag,
    input  logic        smp_rst_flag,
    input  logic [7:0]  coh_m1,
    input  logic [7:0]  nc_m1,
    input  logic        all_ready,
    input  logic        blk_avail,
    input  logic [23:0] blk_number,
    input  logic        sat_any,
    input  logic        sorter_done,
    input  logic        report_done,
    output logic        go,
    output logic        stop,
    output logic        search,
    output logic        blk_take,
    output logic        blk_stream,
    output logic [2:0]  blk_flags,
    output logic        sorter_clear,
    output logic        sorter_merge,
    output logic        report_send,
    output logic        report_sat,
    output logic [15:0] report_blocks_m1,
    output logic [23:0] report_first,
    output logic        core_active,
    output logic [2:0]  res_outcome,
    output logic        res_sat,
    output logic [23:0] res_first,
    output logic [15:0] res_blocks_m1
);

    localparam logic [2:0] OUTCOME_DONE = 3'd1;
    localparam logic [2:0] OUTCOME_ABORTED = 3'd2;
    localparam logic [2:0] OUTCOME_OVERRUN = 3'd3;
    localparam logic [2:0] OUTCOME_SMP_RESET = 3'd4;
    localparam logic [2:0] OUTCOME_TORN = 3'd5;

    // The ready level makes a round trip along the strip, so it is trusted only this long after
    // a go, or after a take whose stream lasts 44 cycles
    localparam logic [7:0] SETTLE_GO = 8'd32;
    localparam logic [7:0] SETTLE_TAKE = 8'd80;

    // Noncoherent sums still on their way to the sorter after the lanes are ready
    localparam logic [7:0] SETTLE_DRAIN = 8'd32;

    // An offer stays visible for two cycles after its take, so the next take waits this long
    localparam logic [7:0] SETTLE_DISCARD = 8'd3;

    // Time that a torn search stays active after the ring reset, so that the ring sees it
    localparam logic [6:0] TORN_HOLD = 7'd64;

    // Cycles in which a sample reset still overrides an overrun
    localparam logic [2:0] OVERRUN_HOLD = 3'd4;

    typedef enum logic [3:0] {
        SEARCH_IDLE,
        SEARCH_LOAD,
        SEARCH_RUN,
        SEARCH_OVERRUN,
        SEARCH_FINAL,
        SEARCH_DRAIN,
        SEARCH_MERGE,
        SEARCH_SEND,
        SEARCH_TORN
    } search_t;

    search_t     state;
    logic [7:0]  settle;
    logic [15:0] block_index;
    logic [7:0]  coherent_count;
    logic [7:0]  dump_count;
    logic [23:0] last_number;
    logic [23:0] expected_number;
    logic        number_matches;
    logic        offer_settled;
    logic [6:0]  torn_count;
    logic [2:0]  overrun_count;

    // Block in hand
    logic take_ready;
    logic first_block;
    logic dump_block;
    logic final_block;
    logic out_of_order;

    // The number comes from the west end of the strip, so it is compared a cycle ahead and an
    // offer is taken only in its second cycle
    assign take_ready = (settle == 8'd0) & all_ready & blk_avail & offer_settled;
    assign first_block = (block_index == 16'd0);
    assign dump_block = (coherent_count == coh_m1);
    assign final_block = dump_block & (dump_count == nc_m1);
    assign out_of_order = ~first_block & ~number_matches;

    // Ends of a search, in the order in which they win
    logic running;
    logic end_abort;
    logic end_smp_reset;

    assign running = (state == SEARCH_LOAD)
                   | (state == SEARCH_RUN)
                   | (state == SEARCH_FINAL)
                   | (state == SEARCH_DRAIN)
                   | (state == SEARCH_MERGE);
    assign end_abort = running & abort_request;
    assign end_smp_reset = running & ~abort_request & smp_rst_flag;

    // The active level crosses to the ring, so it is a register of its own and not a decode of
    // the state
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= SEARCH_IDLE;
            core_active <= 1'b0;
            settle <= '0;
            block_index <= '0;
            coherent_count <= '0;
            dump_count <= '0;
            last_number <= '0;
            expected_number <= '0;
            number_matches <= 1'b0;
            offer_settled <= 1'b0;
            torn_count <= '0;
            overrun_count <= '0;
            go <= 1'b0;
            stop <= 1'b0;
            search <= 1'b0;
            blk_take <= 1'b0;
            blk_stream <= 1'b0;
            blk_flags <= '0;
            sorter_clear <= 1'b0;
            sorter_merge <= 1'b0;
            report_send <= 1'b0;
            report_sat <= 1'b0;
            report_blocks_m1 <= '0;
            report_first <= '0;
            res_outcome <= '0;
            res_sat <= 1'b0;
            res_first <= '0;
            res_blocks_m1 <= '0;
        end else begin
            go <= 1'b0;
            stop <= 1'b0;
            blk_take <= 1'b0;
            sorter_clear <= 1'b0;
            sorter_merge <= 1'b0;
            report_send <= 1'b0;
            expected_number <= last_number + 24'd1;
            number_matches <= (blk_number == expected_number);
            offer_settled <= blk_avail;
            if (settle != 8'd0) begin
                settle <= settle - 8'd1;
            end

            if (end_abort | end_smp_reset) begin
                state <= SEARCH_IDLE;
                core_active <= 1'b0;
                stop <= 1'b1;
                search <= 1'b0;
                res_outcome <= end_abort ? OUTCOME_ABORTED : OUTCOME_SMP_RESET;
                res_sat <= 1'b0;
                res_first <= '0;
                res_blocks_m1 <= '0;
            end else begin
                case (state)
                    SEARCH_IDLE: begin
                        if (start_request) begin
                            state <= SEARCH_LOAD;
                            core_active <= 1'b1;
                            sorter_clear <= 1'b1;
                        end else if ((settle == 8'd0) & blk_avail & offer_settled) begin
                            blk_take <= 1'b1;
                            blk_stream <= 1'b0;
                            settle <= SETTLE_DISCARD;
                        end
                    end
                    SEARCH_LOAD: begin
                        if (copy_torn) begin
                            state <= SEARCH_TORN;
                            torn_count <= '0;
                        end else if (copy_done) begin
                            state <= SEARCH_RUN;
                            go <= 1'b1;
                            search <= 1'b1;
                            settle <= SETTLE_GO;
                            block_index <= '0;
                            coherent_count <= '0;
                            dump_count <= '0;
                        end
                    end
                    SEARCH_RUN: begin
                        if (take_ready) begin
                            blk_take <= 1'b1;
                            blk_stream <= ~out_of_order;
                            blk_flags <= {final_block, dump_block, first_block};
                            settle <= SETTLE_TAKE;
                            if (out_of_order) begin
                                state <= SEARCH_OVERRUN;
                                overrun_count <= '0;
                            end else begin
                                last_number <= blk_number;
                                block_index <= block_index + 16'd1;
                                coherent_count <= dump_block ? 8'd0 : coherent_count + 8'd1;
                                if (dump_block) begin
                                    dump_count <= dump_count + 8'd1;
                                end
                                if (first_block) begin
                                    report_first <= blk_number;
                                end
                                if (final_block) begin
                                    state <= SEARCH_FINAL;
                                    report_blocks_m1 <= block_index;
                                end
                            end
                        end
                    end
                    SEARCH_OVERRUN: begin
                        overrun_count <= overrun_count + 3'd1;
                        if (smp_rst_flag) begin
                            state <= SEARCH_IDLE;
                            core_active <= 1'b0;
                            stop <= 1'b1;
                            search <= 1'b0;
                            res_outcome <= OUTCOME_SMP_RESET;
                            res_sat <= 1'b0;
                            res_first <= '0;
                            res_blocks_m1 <= '0;
                        end else if (overrun_count == OVERRUN_HOLD) begin
                            state <= SEARCH_IDLE;
                            core_active <= 1'b0;
                            stop <= 1'b1;
                            search <= 1'b0;
                            res_outcome <= OUTCOME_OVERRUN;
                            res_sat <= 1'b0;
                            res_first <= '0;
                            res_blocks_m1 <= '0;
                        end
                    end
                    SEARCH_FINAL: begin
                        if ((settle == 8'd0) & all_ready) begin
                            state <= SEARCH_DRAIN;
                            settle <= SETTLE_DRAIN;
                        end
                    end
                    SEARCH_DRAIN: begin
                        if (settle == 8'd0) begin
                            state <= SEARCH_MERGE;
                            sorter_merge <= 1'b1;
                        end
                    end
                    SEARCH_MERGE: begin
                        if (sorter_done) begin
                            state <= SEARCH_SEND;
                            report_send <= 1'b1;
                            report_sat <= sat_any;
                        end
                    end
                    SEARCH_SEND: begin
                        if (report_done) begin
                            state <= SEARCH_IDLE;
                            core_active <= 1'b0;
                            stop <= 1'b1;
                            search <= 1'b0;
                            res_outcome <= OUTCOME_DONE;
                            res_sat <= report_sat;
                            res_first <= report_first;
                            res_blocks_m1 <= report_blocks_m1;
                        end
                    end
                    SEARCH_TORN: begin
                        if (ring_rst_flag) begin
                            torn_count <= '0;
                        end else if (torn_count == TORN_HOLD) begin
                            state <= SEARCH_IDLE;
                            core_active <= 1'b0;
                            res_outcome <= OUTCOME_TORN;
                            res_sat <= 1'b0;
                            res_first <= '0;
                            res_blocks_m1 <= '0;
                        end else begin
                            torn_count <= torn_count + 7'd1;
                        end
                    end
                    default: begin
                        state <= SEARCH_IDLE;
                        core_active <= 1'b0;
                        search <= 1'b0;
                    end
                endcase
            end
        end
    end

endmodule

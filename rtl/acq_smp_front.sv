// Sample front end. On the sample clock, samples are packed into 44-sample blocks in two buffers,
// and each block takes the buffer that is free at its first sample or is dropped whole. Every
// block gets a number. Full buffers are offered to the core in order by a four-phase handshake,
// and the core copies a block when the sequencer takes it, then streams it one sample a cycle.

module acq_smp_front (
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic        smp_valid,
    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        smp_rst_flag,
    input  logic        scan_en,
    output logic        blk_avail,
    output logic [23:0] blk_number,
    input  logic        blk_take,
    input  logic        blk_stream,
    input  logic [2:0]  blk_flags_in,
    output logic        st_valid,
    output logic [3:0]  st_i,
    output logic [3:0]  st_q,
    output logic        st_first,
    output logic        blk_first,
    output logic        blk_dump,
    output logic        blk_final
);

    localparam int SAMPLES = 44;
    localparam int BLOCK_BITS = SAMPLES * 8;
    localparam logic [5:0] LAST_SAMPLE = 6'(SAMPLES - 1);

    // Sample domain state
    logic [5:0]            sample_index;
    logic                  keep_block;
    logic                  fill_buffer;
    logic                  write_pointer;
    logic                  read_pointer;
    logic [1:0]            allocated;
    logic [1:0]            full;
    logic [23:0]           block_count;
    logic [23:0]           number_0;
    logic [23:0]           number_1;
    logic [BLOCK_BITS-1:0] buffer_0;
    logic [BLOCK_BITS-1:0] buffer_1;
    logic                  request;
    logic                  acknowledge_sync;

    // Core domain state
    typedef enum logic [1:0] {
        HANDOFF_IDLE,
        HANDOFF_OFFER,
        HANDOFF_HOLD
    } handoff_t;

    handoff_t              handoff_state;
    logic                  request_sync;
    logic                  acknowledge;
    logic                  copy_select;
    logic [BLOCK_BITS-1:0] copy;
    logic [5:0]            stream_index;

    // Block boundaries and buffer choice
    logic block_start;
    logic block_end;
    logic start_keep;
    logic target;
    logic writing;
    logic completing;
    logic release_buffer;
    logic offer;

    assign block_start = smp_valid & (sample_index == 6'd0);
    assign block_end = smp_valid & (sample_index == LAST_SAMPLE);
    assign start_keep = block_start & ~allocated[write_pointer];
    assign target = block_start ? write_pointer : fill_buffer;
    assign writing = block_start ? start_keep : (smp_valid & keep_block);
    assign completing = block_end & keep_block;

    // A request rises on the edge that completes the head buffer, if the last one has been released
    assign release_buffer = request & acknowledge_sync;
    assign offer = ~request & ~acknowledge_sync & (full[read_pointer] | (completing & (fill_buffer == read_pointer)));

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            sample_index <= '0;
            keep_block <= 1'b0;
            fill_buffer <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            allocated <= '0;
            full <= '0;
            block_count <= '0;
            number_0 <= '0;
            number_1 <= '0;
            request <= 1'b0;
        end else begin
            if (smp_valid) begin
                sample_index <= block_end ? 6'd0 : sample_index + 6'd1;
            end
            if (block_end) begin
                block_count <= block_count + 24'd1;
            end
            if (block_start) begin
                keep_block <= start_keep;
                fill_buffer <= write_pointer;
            end
            if (start_keep) begin
                write_pointer <= ~write_pointer;
            end
            if (start_keep & ~write_pointer) begin
                number_0 <= block_count;
            end
            if (start_keep & write_pointer) begin
                number_1 <= block_count;
            end
            for (int b = 0; b < 2; b++) begin
                if (start_keep & (write_pointer == 1'(b))) begin
                    allocated[b] <= 1'b1;
                end
                if (completing & (fill_buffer == 1'(b))) begin
                    full[b] <= 1'b1;
                end
                if (release_buffer & (read_pointer == 1'(b))) begin
                    allocated[b] <= 1'b0;
                    full[b] <= 1'b0;
                end
            end
            if (offer) begin
                request <= 1'b1;
            end else if (release_buffer) begin
                request <= 1'b0;
                read_pointer <= ~read_pointer;
            end
        end
    end

    // Block buffers, shifted one sample at a time so that sample 0 ends in the low byte
    logic buffer_0_clk;
    logic buffer_1_clk;

    acq_clock_gate u_buffer_0_gate (
        .clk(smp_clk),
        .enable(writing & ~target),
        .test_enable(scan_en),
        .gated_clk(buffer_0_clk)
    );

    acq_clock_gate u_buffer_1_gate (
        .clk(smp_clk),
        .enable(writing & target),
        .test_enable(scan_en),
        .gated_clk(buffer_1_clk)
    );

    always_ff @(posedge buffer_0_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            buffer_0 <= '0;
        end else begin
            buffer_0 <= {smp_i, smp_q, buffer_0[BLOCK_BITS-1:8]};
        end
    end

    always_ff @(posedge buffer_1_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            buffer_1 <= '0;
        end else begin
            buffer_1 <= {smp_i, smp_q, buffer_1[BLOCK_BITS-1:8]};
        end
    end

    // Handshake synchronizers
    acq_sync u_acknowledge_sync (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    acq_sync u_request_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(request),
        .q(request_sync)
    );

    // Core half of the handshake. The number and buffer choice are held by the sample domain
    // while the request is high, and a sample reset makes the core let go of the block at once.
    // After a core reset the request seen first may be one that the sample domain is about to
    // withdraw, having seen our acknowledge before the reset, so an offer also ends when the
    // request falls. The withdrawn buffer is refilled one sample period later at the earliest.
    logic load;

    assign blk_avail = (handoff_state == HANDOFF_OFFER);
    assign load = blk_avail & blk_take & blk_stream & request_sync & ~smp_rst_flag;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            handoff_state <= HANDOFF_IDLE;
            acknowledge <= 1'b0;
            copy_select <= 1'b0;
            blk_number <= '0;
        end else begin
            case (handoff_state)
                HANDOFF_IDLE: begin
                    if (request_sync & ~smp_rst_flag) begin
                        handoff_state <= HANDOFF_OFFER;
                        copy_select <= read_pointer;
                        blk_number <= read_pointer ? number_1 : number_0;
                    end
                end
                HANDOFF_OFFER: begin
                    if (smp_rst_flag | ~request_sync) begin
                        handoff_state <= HANDOFF_IDLE;
                    end else if (blk_take) begin
                        handoff_state <= HANDOFF_HOLD;
                        acknowledge <= 1'b1;
                    end
                end
                HANDOFF_HOLD: begin
                    if (smp_rst_flag | ~request_sync) begin
                        handoff_state <= HANDOFF_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    handoff_state <= HANDOFF_IDLE;
                    acknowledge <= 1'b0;
                end
            endcase
        end
    end

    // Core copy, loaded on take and shifted down one sample a cycle while streaming
    logic copy_clk;

    acq_clock_gate u_copy_gate (
        .clk(clk),
        .enable(load | st_valid),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy <= '0;
        end else if (load) begin
            copy <= copy_select ? buffer_1 : buffer_0;
        end else begin
            copy <= {8'd0, copy[BLOCK_BITS-1:8]};
        end
    end

    // Stream to the lanes
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            st_valid <= 1'b0;
            st_first <= 1'b0;
            stream_index <= '0;
            blk_first <= 1'b0;
            blk_dump <= 1'b0;
            blk_final <= 1'b0;
        end else if (smp_rst_flag) begin
            st_valid <= 1'b0;
            st_first <= 1'b0;
        end else if (load) begin
            st_valid <= 1'b1;
            st_first <= 1'b1;
            stream_index <= '0;
            blk_first <= blk_flags_in[0];
            blk_dump <= blk_flags_in[1];
            blk_final <= blk_flags_in[2];
        end else if (st_valid) begin
            st_first <= 1'b0;
            stream_index <= stream_index + 6'd1;
            if (stream_index == LAST_SAMPLE) begin
                st_valid <= 1'b0;
            end
        end
    end

    assign st_i = copy[7:4];
    assign st_q = copy[3:0];

endmodule

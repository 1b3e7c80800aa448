// Scan shift through every chain of the gate-level acq
`timescale 1ns/1ps

module scan_flush_tb;

    // Chain lengths, generated from the stitch list
    `include "scan_chains.svh"

    localparam realtime PERIOD = 40.0;

    logic       clk = 1'b0;
    logic       smp_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;
    logic       pk_valid;
    logic [31:0] pk_data;
    logic [8:0] ring_out;

    // Shift mode clocks at one period with unrelated phases, so that a register on another clock
    // than the rest of its chain moves a bit one edge early or late
    initial forever #(PERIOD / 2) clk = ~clk;
    initial begin
        #7.0;
        forever #(PERIOD / 2) smp_clk = ~smp_clk;
    end
    initial begin
        #13.0;
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    acq dut (
        .clk(clk),
        .rst_n(1'b1),
        .smp_clk(smp_clk),
        .smp_rst_n(1'b1),
        .smp_valid(1'b0),
        .smp_i(4'd0),
        .smp_q(4'd0),
        .pk_valid(pk_valid),
        .pk_data(pk_data),
        .pk_ready(1'b1),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b1),
        .ring_in(9'd0),
        .ring_out(ring_out),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Bits driven on scan_in and read on scan_out, by chain and cycle
    bit   sent [CHAINS][$];
    logic seen [CHAINS][$];

    function automatic string clock_name(int chain);
        if (chain < CHAINS - 2) return "clk";
        if (chain == CHAINS - 2) return "smp_clk";
        return "ring_clk";
    endfunction

    task automatic falling_edge(int chain);
        if (chain < CHAINS - 2) @(negedge clk);
        else if (chain == CHAINS - 2) @(negedge smp_clk);
        else @(negedge ring_clk);
    endtask

    // Twice the chain's length in cycles. Bit k goes in before rising edge k and must be on
    // scan_out before rising edge k + length. Outputs are read and inputs changed at the falling
    // edge, away from the rising edge that shifts.
    task automatic shift_chain(int chain);
        int length = CHAIN_LENGTH[chain];
        for (int cycle = 0; cycle < 2 * length; cycle++) begin
            falling_edge(chain);
            seen[chain].push_back(scan_out[chain]);
            sent[chain].push_back(1'($urandom));
            scan_in[chain] = sent[chain][cycle];
        end
    endtask

    function automatic int mismatches_at(int chain, int delay, int bits);
        int count = 0;
        for (int k = 0; k < bits; k++) begin
            if (seen[chain][k + delay] !== sent[chain][k]) count++;
        end
        return count;
    endfunction

    // Cycles from scan_in to scan_out, for a chain that fails: the delay near its length with
    // the fewest mismatches, or -1 where none comes close
    function automatic int measured_delay(int chain);
        int length = CHAIN_LENGTH[chain];
        int best = -1;
        int fewest = length / 8;
        for (int delay = (length > 64 ? length - 64 : 1); delay <= length + 64; delay++) begin
            int bits = (2 * length - delay < length) ? 2 * length - delay : length;
            int count;
            if (bits < length / 2) continue;
            count = mismatches_at(chain, delay, bits);
            if (count < fewest) begin
                fewest = count;
                best = delay;
            end
        end
        return best;
    endfunction

    task automatic check_chains();
        int total_bits = 0;
        int total_mismatches = 0;
        string failing = "";

        for (int chain = 0; chain < CHAINS; chain++) begin
            int length = CHAIN_LENGTH[chain];
            int count = mismatches_at(chain, length, length);
            int shown = 0;
            for (int k = 0; k < length && shown < 5; k++) begin
                if (seen[chain][k + length] !== sent[chain][k]) begin
                    $display("ERROR chain %0d bit %0d: sent %b, scan_out %b %0d cycles later",
                             chain, k, sent[chain][k], seen[chain][k + length], length);
                    shown++;
                end
            end
            $display("SCANFLUSH chain %0d on %s: %0d registers, %0d bits, %0d mismatches",
                     chain, clock_name(chain), length, length, count);
            if (count > 0) begin
                int delay = measured_delay(chain);
                if (delay < 0)
                    $display("  chain %0d: scan_out follows scan_in at no delay near %0d cycles",
                             chain, length);
                else
                    $display("  chain %0d: scan_out follows scan_in %0d cycles later, where %0d are listed",
                             chain, delay, length);
                failing = {failing, (failing == "") ? "" : ",", $sformatf("%0d", chain)};
            end
            total_bits += length;
            total_mismatches += count;
        end

        if (total_mismatches == 0)
            $display("SCANFLUSH PASS chains=%0d bits=%0d", CHAINS, total_bits);
        else
            $display("SCANFLUSH FAIL chains=%0d bits=%0d mismatches=%0d failing=%s",
                     CHAINS, total_bits, total_mismatches, failing);
    endtask

    // Every chain at once, then the comparison
    initial begin
        if ($bits(dut.scan_in) != CHAINS) begin
            $display("SCANFLUSH FAIL: the stitch list has %0d chains and acq %0d scan ports",
                     CHAINS, $bits(dut.scan_in));
            $finish;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int index = chain;
            fork
                shift_chain(index);
            join_none
        end
        wait fork;

        check_chains();
        $finish;
    end

endmodule

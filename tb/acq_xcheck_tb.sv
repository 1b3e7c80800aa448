// Four-state check: every flop starts unknown, and after the resets no control output of acq is
// unknown
`timescale 1ns/1ps

module acq_xcheck_tb;

    logic       clk = 1'b0;
    logic       smp_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       rst_n;
    logic       smp_rst_n;
    logic       ring_rst_n;
    logic       pk_valid;
    logic [31:0] pk_data;
    logic [8:0] ring_out;
    logic [7:0] scan_out;
    int         errors = 0;

    always #3.846 clk = ~clk;
    always #30.5475 smp_clk = ~smp_clk;
    always #20.0 ring_clk = ~ring_clk;

    acq dut (
        .clk(clk),
        .rst_n(rst_n),
        .smp_clk(smp_clk),
        .smp_rst_n(smp_rst_n),
        .smp_valid(1'b0),
        .smp_i(4'd0),
        .smp_q(4'd0),
        .pk_valid(pk_valid),
        .pk_data(pk_data),
        .pk_ready(1'b1),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in(9'd0),
        .ring_out(ring_out),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Control outputs, sampled on each clock after the resets have released
    task automatic check_outputs(input string when);
        if ($isunknown(pk_valid)) begin
            $display("ERROR %s: pk_valid is %b", when, pk_valid);
            errors++;
        end
        if ($isunknown(ring_out)) begin
            $display("ERROR %s: ring_out is %b", when, ring_out);
            errors++;
        end
        if ($isunknown(scan_out)) begin
            $display("ERROR %s: scan_out is %b", when, scan_out);
            errors++;
        end
    endtask

    initial begin
        // Every flop starts unknown. +skip_reset leaves the resets high, which must fail.
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            smp_rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end else begin
            rst_n = 1'b0;
            smp_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #500;
            rst_n = 1'b1;
            smp_rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end

        // The outputs are checked from the first core cycle after the resets, while the
        // synchronizers still hold their domains, since no output may be unknown at any time then
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            check_outputs($sformatf("core cycle %0d after reset", cycle));
            if (errors > 10) break;
        end
        for (int cycle = 0; cycle < 20; cycle++) begin
            @(negedge ring_clk);
            check_outputs($sformatf("ring cycle %0d after reset", cycle));
            if (errors > 10) break;
        end

        if (errors == 0) begin
            $display("XCHECK PASS: no control output unknown after reset");
        end else begin
            $display("XCHECK FAIL: %0d unknown samples", errors);
        end
        $finish;
    end

endmodule

// One register stage of a bus along the strip, clocked only when it loads

module acq_gated_pipe #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic stage_clk;

    acq_clock_gate u_stage_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= '0;
        end else begin
            q <= d;
        end
    end

endmodule

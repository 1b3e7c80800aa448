// Reset synchronizer, asserted at once and released on the second clock edge

module acq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The tester drives the reset directly. test_mode is held in every mode, so this select never
    // moves together with the reset, and the mux cannot glitch onto the clear pins.
    assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule

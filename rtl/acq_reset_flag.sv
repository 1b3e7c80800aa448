// Reset status of another clock domain, as seen by this one

module acq_reset_flag (
    input  logic clk,
    input  logic rst_n,
    input  logic foreign_rst_n,
    output logic flag
);

    logic captured;
    logic first_stage;

    // The raw reset sets the capture flop at once, and the first edge after its release clears it.
    // The first stage samples the flop's output, which was held at 1 up to that edge, so a reset
    // released close to the edge is still seen. The capture flop feeds nothing but the first stage.
    always_ff @(posedge clk or negedge foreign_rst_n) begin
        if (!foreign_rst_n) begin
            captured <= 1'b1;
        end else begin
            captured <= 1'b0;
        end
    end

    // Synchronizer, showing a reset while this domain itself is in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b1;
            flag <= 1'b1;
        end else begin
            first_stage <= captured;
            flag <= first_stage;
        end
    end

endmodule

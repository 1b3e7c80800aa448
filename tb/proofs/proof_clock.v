// Clock and resets of the proofs in half-cycle steps. The SystemVerilog front end has no global
// clock, so this file goes through the Verilog one.

// Clock low at the first step, then toggling at every step
module proof_clock (
  input clk
);

  reg clock_before;
  reg begun = 1'b0;

  always @($global_clock) begin
    clock_before <= clk;
    begun <= 1'b1;
  end

  always @* begin
    if (!begun) begin
      assume (!clk);
    end else begin
      assume (clk != clock_before);
    end
  end

endmodule

// An asynchronous reset changes only as the clock rises. A pulse between two edges would reset the
// design unseen by the checks, which sample the resets on the clock.
module proof_reset (
  input clk,
  input reset_n
);

  reg reset_before;
  reg begun = 1'b0;

  always @($global_clock) begin
    reset_before <= reset_n;
    begun <= 1'b1;
  end

  always @* begin
    if (begun && !clk) begin
      assume (reset_n == reset_before);
    end
  end

endmodule

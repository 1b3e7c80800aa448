// Final sums of every lane against the case's sums.hex, for the long runs
`timescale 1ns/1ps

module acq_sums_check #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        nc_valid,
  input logic [23:0] nc_value,
  input logic [8:0]  nc_hyp
);

  localparam int HYPOTHESES = 512;
  localparam int MAX_LANES = 12;

  logic [23:0] expected [0:MAX_LANES*HYPOTHESES-1];
  bit loaded = 1'b0;
  int checked = 0;
  int wrong = 0;

  initial begin
    string path;
    if ($value$plusargs("sums=%s", path)) begin
      $readmemh(path, expected);
      loaded = 1'b1;
    end
  end

  // The sum written to the bank in the last block, as the sorter takes it
  always @(posedge clk) begin
    if (loaded && nc_valid) begin
      checked++;
      if (nc_value !== expected[LANE * HYPOTHESES + int'(nc_hyp)]) begin
        wrong++;
        if (wrong <= 4)
          $display("ERROR at %0.3f ns: lane %0d hypothesis %0d stores %06h, expected %06h", $realtime,
                   LANE, nc_hyp, nc_value, expected[LANE * HYPOTHESES + int'(nc_hyp)]);
      end
    end
  end

  final begin
    if (loaded) $display("SUMS lane %0d: %0d checked, %0d wrong", LANE, checked, wrong);
  end

endmodule

bind acq_lane acq_sums_check #(.LANE(LANE)) u_sums_check (
  .clk(clk),
  .nc_valid(nc_valid),
  .nc_value(nc_value),
  .nc_hyp(nc_hyp)
);

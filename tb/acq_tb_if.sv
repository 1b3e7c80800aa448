// Ports of acq as the bench drives and watches them
`timescale 1ns/1ps

interface acq_tb_if;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [3:0] smp_i = 4'h0;
  logic [3:0] smp_q = 4'h0;
  logic pk_valid;
  logic [31:0] pk_data;
  logic pk_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [8:0] ring_in = 9'h000;
  logic [8:0] ring_out;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  // clock grids; a clock that is not running stays low
  real clk_period = 7.692;
  real smp_period = 61.095;
  real ring_period = 40.0;
  real clk_offset = 1.37;
  real smp_offset = 4.21;
  real ring_offset = 13.9;
  bit clk_run = 1'b1;
  bit smp_run = 1'b1;
  bit ring_run = 1'b1;

  // checks start once the resets have acted
  logic armed = 1'b0;
endinterface

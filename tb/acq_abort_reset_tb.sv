// Testbench of acq for the ABORT swept across a ring reset
`timescale 1ns/1ps

module acq_abort_reset_tb;

  import acq_abort_reset_pkg::*;

  acq_tb_if port ();

  acq dut (
    .clk(port.clk),
    .rst_n(port.rst_n),
    .smp_clk(port.smp_clk),
    .smp_rst_n(port.smp_rst_n),
    .smp_valid(port.smp_valid),
    .smp_i(port.smp_i),
    .smp_q(port.smp_q),
    .pk_valid(port.pk_valid),
    .pk_data(port.pk_data),
    .pk_ready(port.pk_ready),
    .ring_clk(port.ring_clk),
    .ring_rst_n(port.ring_rst_n),
    .ring_in(port.ring_in),
    .ring_out(port.ring_out),
    .scan_en(1'b0),
    .test_mode(port.test_mode),
    .scan_in(8'h00),
    .scan_out(port.scan_out)
  );

  // Clocks with unrelated phases, each edge placed from time zero so that
  // the bench can tell where the edges fall
  initial begin : core_clock
    string text;
    longint edge_index;
    real edge_time;
    if ($value$plusargs("period_ns=%s", text)) port.clk_period = text.atoreal();
    edge_index = 0;
    forever begin
      edge_time = port.clk_offset + edge_index * port.clk_period / 2.0;
      #(edge_time - $realtime);
      port.clk = (edge_index % 2 == 0) ? port.clk_run : 1'b0;
      edge_index++;
    end
  end

  initial begin : sample_clock
    longint edge_index;
    real edge_time;
    edge_index = 0;
    forever begin
      edge_time = port.smp_offset + edge_index * port.smp_period / 2.0;
      #(edge_time - $realtime);
      port.smp_clk = (edge_index % 2 == 0) ? port.smp_run : 1'b0;
      edge_index++;
    end
  end

  initial begin : ring_clock
    longint edge_index;
    real edge_time;
    edge_index = 0;
    forever begin
      edge_time = port.ring_offset + edge_index * port.ring_period / 2.0;
      #(edge_time - $realtime);
      port.ring_clk = (edge_index % 2 == 0) ? port.ring_run : 1'b0;
      edge_index++;
    end
  end

  // A word held against pk_ready stays valid and unchanged
  property held_word;
    @(posedge port.clk) disable iff (!port.armed || !port.rst_n)
      (port.pk_valid && !port.pk_ready) |=> (port.pk_valid && $stable(port.pk_data));
  endproperty

  assert property (held_word) else $error("pk_valid or pk_data changed before the word transferred");

  initial begin
    AcqAbortResetBench bench;
    bench = new(port);
    bench.run();
  end

endmodule

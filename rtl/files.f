# RTL of acq, leaf modules first
rtl/acq_reset_sync.sv
rtl/acq_reset_flag.sv
rtl/acq_sync.sv
rtl/acq_clock_gate.sv
rtl/acq_pipe.sv
rtl/acq_bank_sram.sv
rtl/acq_code_sram.sv
rtl/acq_smp_front.sv
rtl/acq_ring_node.sv
rtl/acq_cfg.sv
rtl/acq_seq.sv
rtl/acq_lane.sv
rtl/acq_code_feed.sv
rtl/acq_sorter.sv
rtl/acq_report.sv
rtl/acq_gated_pipe.sv
rtl/acq.sv

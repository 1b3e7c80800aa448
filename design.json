{
 "top": "acq",
 "files": [
  "rtl/acq_reset_sync.sv",
  "rtl/acq_reset_flag.sv",
  "rtl/acq_sync.sv",
  "rtl/acq_clock_gate.sv",
  "rtl/acq_pipe.sv",
  "rtl/acq_bank_sram.sv",
  "rtl/acq_code_sram.sv",
  "rtl/acq_smp_front.sv",
  "rtl/acq_ring_node.sv",
  "rtl/acq_cfg.sv",
  "rtl/acq_seq.sv",
  "rtl/acq_lane.sv",
  "rtl/acq_code_feed.sv",
  "rtl/acq_sorter.sv",
  "rtl/acq_report.sv",
  "rtl/acq_gated_pipe.sv",
  "rtl/acq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  },
  {
   "port": "smp_clk",
   "period_ns": 61.095,
   "target_ns": 61.095
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "smp_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "acq_tb",
  "files": [
   "tb/acq_tb_pkg.sv",
   "tb/acq_tb_if.sv",
   "tb/acq_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=wrap",
   "+test=ring_reset",
   "+test=code_busy",
   "+test=core_reset_start",
   "+test=backpressure",
   "+test=overrun",
   "+test=resets",
   "+test=resets_together",
   "+test=reset_sweep",
   "+test=review",
   "+test=strong"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/acq_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/acq_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_report_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
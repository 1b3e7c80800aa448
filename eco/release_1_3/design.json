{
 "top": "acq",
 "files": [
  "build/eco_1_3/tree/rtl/acq_reset_sync.sv",
  "build/eco_1_3/tree/rtl/acq_reset_flag.sv",
  "build/eco_1_3/tree/rtl/acq_sync.sv",
  "build/eco_1_3/tree/rtl/acq_clock_gate.sv",
  "build/eco_1_3/tree/rtl/acq_pipe.sv",
  "build/eco_1_3/tree/rtl/acq_bank_sram.sv",
  "build/eco_1_3/tree/rtl/acq_code_sram.sv",
  "build/eco_1_3/tree/rtl/acq_smp_front.sv",
  "build/eco_1_3/tree/rtl/acq_ring_node.sv",
  "build/eco_1_3/tree/rtl/acq_cfg.sv",
  "build/eco_1_3/tree/rtl/acq_seq.sv",
  "build/eco_1_3/tree/rtl/acq_lane.sv",
  "build/eco_1_3/tree/rtl/acq_code_feed.sv",
  "build/eco_1_3/tree/rtl/acq_sorter.sv",
  "build/eco_1_3/tree/rtl/acq_report.sv",
  "build/eco_1_3/tree/rtl/acq_gated_pipe.sv",
  "build/eco_1_3/tree/rtl/acq.sv"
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
   "build/eco_1_3/tree/tb/acq_tb_pkg.sv",
   "build/eco_1_3/tree/tb/acq_tb_if.sv",
   "build/eco_1_3/tree/tb/acq_tb.sv"
  ],
  "inc": [
   "build/eco_1_3/tree/tb"
  ],
  "data": [
   "build/eco_1_3/tree/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+cases=build/eco_1_3/tree/tests/cases +test=workload",
   "+cases=build/eco_1_3/tree/tests/cases +test=wrap",
   "+cases=build/eco_1_3/tree/tests/cases +test=ring_reset",
   "+cases=build/eco_1_3/tree/tests/cases +test=code_busy",
   "+cases=build/eco_1_3/tree/tests/cases +test=core_reset_start",
   "+cases=build/eco_1_3/tree/tests/cases +test=backpressure",
   "+cases=build/eco_1_3/tree/tests/cases +test=overrun",
   "+cases=build/eco_1_3/tree/tests/cases +test=resets",
   "+cases=build/eco_1_3/tree/tests/cases +test=resets_together",
   "+cases=build/eco_1_3/tree/tests/cases +test=reset_sweep",
   "+cases=build/eco_1_3/tree/tests/cases +test=review",
   "+cases=build/eco_1_3/tree/tests/cases +test=strong"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco_1_3/tree/model/acq_model.py",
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

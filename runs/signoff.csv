name,figure,value
acq,bench_blocks_dropped,0
acq,bench_report_latency_cycles,1226
acq,bench_search_end_ns,150854
acq,bench_search_start_ns,59054
acq,cell_area_um2,2.44897e+06
acq,core_area_um2,6.61829e+06
acq,die_area_um2,6.71238e+06
acq,excepted_endpoints,52658
acq,exceptions,21
acq,hold_slack_ns,0.072993
acq,max_delays_ns,7.692
acq,period_ns,7.692
acq,power_mw,106.229
acq,setup_slack_ns,0.918186
acq,synth_cells,94340
acq,timed_endpoints,150687
acq,wire_length_um,9.22454e+06
acq-eco,bench_blocks_dropped,0
acq-eco,bench_report_latency_cycles,1236
acq-eco,bench_search_end_ns,150934
acq-eco,bench_search_start_ns,59054
acq-eco,cell_area_um2,2.45446e+06
acq-eco,core_area_um2,6.61829e+06
acq-eco,die_area_um2,6.71238e+06
acq-eco,excepted_endpoints,52670
acq-eco,exceptions,21
acq-eco,hold_slack_ns,0.072993
acq-eco,max_delays_ns,7.692
acq-eco,period_ns,7.692
acq-eco,power_mw,106.137
acq-eco,setup_slack_ns,0.796182
acq-eco,synth_cells,94708
acq-eco,timed_endpoints,150723
acq-eco,wire_length_um,9.33582e+06
acq-eco-1-3,bench_blocks_dropped,0
acq-eco-1-3,bench_report_latency_cycles,1236
acq-eco-1-3,bench_search_end_ns,150934
acq-eco-1-3,bench_search_start_ns,59054
acq-eco-1-3,cell_area_um2,2.45463e+06
acq-eco-1-3,core_area_um2,6.61829e+06
acq-eco-1-3,die_area_um2,6.71238e+06
acq-eco-1-3,excepted_endpoints,52672
acq-eco-1-3,exceptions,21
acq-eco-1-3,hold_slack_ns,0.072993
acq-eco-1-3,max_delays_ns,7.692
acq-eco-1-3,period_ns,7.692
acq-eco-1-3,power_mw,106.14
acq-eco-1-3,setup_slack_ns,0.796182
acq-eco-1-3,synth_cells,94749
acq-eco-1-3,timed_endpoints,150729
acq-eco-1-3,wire_length_um,9.34082e+06

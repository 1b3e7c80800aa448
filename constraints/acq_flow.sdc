# Layout and synthesis: functional clocks with the test pins free, so that shift paths get hold repair

set here [file dirname [info script]]
source $here/acq_clocks.sdc
source $here/acq_common.sdc
source $here/acq_crossings.sdc
source $here/acq_scan.sdc

# scan_en changes only between shift and capture, and test_mode only between tests, so neither has a
# clock edge to meet. The bound keeps their buffer trees within one core period. The input delay only
# gives the paths a clocked start, without which the timer calls the clock gate enables unconstrained.
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

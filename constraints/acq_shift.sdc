# Scan shift mode, every clock from the tester at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set here [file dirname [info script]]
source $here/acq_common.sdc
source $here/acq_crossings.sdc
source $here/acq_scan.sdc

# Functional clocks

create_clock -name clk -period 7.692 [get_ports clk]
create_clock -name smp_clk -period 61.095 [get_ports smp_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Setup uncertainty is 3% of each period, rounded up
set_clock_uncertainty -setup 0.231 [get_clocks clk]
set_clock_uncertainty -setup 1.833 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan ports, each chain on the clock of its domain

# Chains 0 to 5 hold the core flops, chain 6 the sample domain and chain 7 the ring domain.
# A port gets 16/40 of its clock's period on each side, which is 16 ns at the 40 ns shift clock.
set scan_chains {clk {0 1 2 3 4 5} smp_clk {6} ring_clk {7}}
foreach {clock chains} $scan_chains {
    set edge [at_mean_arrival $clock]
    set budget [expr {[get_property [get_clocks $clock] period] * 16.0 / 40.0}]
    set inputs [get_ports [lmap chain $chains { set _ "scan_in\[$chain\]" }]]
    set outputs [get_ports [lmap chain $chains { set _ "scan_out\[$chain\]" }]]
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0.0 $inputs
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0.0 $outputs
}

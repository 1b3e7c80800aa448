# Functional mode

set here [file dirname [info script]]
source $here/acq_clocks.sdc

# Test pins held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $here/acq_common.sdc
source $here/acq_crossings.sdc
source $here/acq_scan.sdc

# The chains only shift with scan_en high, so their outputs carry nothing in this mode. Until the
# chains are stitched the outputs are tied low and there is no path to cut.
set chain_ends {}
foreach pin [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        lappend chain_ends $pin
    }
}
if {[llength $chain_ends]} {
    set_false_path -to [get_ports {scan_out[*]}]
}

# Detailed routing on Metal2 to Metal5

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

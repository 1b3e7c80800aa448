# Global routing, with timing repaired on the global routes and antennas cured ahead of detailed routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Capacity
# Metal2 carries most of the pin access under the rows, so it is kept freest. The banks block
# Metal1 to Metal4 over 191 um, which leaves the bands and the gaps to every net.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
puts "On the global routes"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes
# Only the nets that the repair touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# Antennas
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair on the global routes"
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt

write_db $::env(RESULTS_DIR)/5_1_grt.odb

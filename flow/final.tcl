# Fill, supply connections and the views that sign-off and the neighbours read

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Plain fill only, since the decap cells break rule M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

source [file join [file dirname [info script]] extract.tcl]
extract_corners $::env(RESULTS_DIR)/6_final
puts "Final, extracted"
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/6_final_hold.rpt

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/6_final.v

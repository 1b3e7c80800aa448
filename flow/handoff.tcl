# Hand-off views of the routed block at one corner, in a session of its own: with two corners
# loaded, the fast timing model would get the slow corner's clock-to-output.

source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# One set of extraction rules serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/acq_$corner.spef
read_spef $::env(HANDOFF_DIR)/acq_$corner.spef
write_timing_model -library_name acq_$corner $::env(HANDOFF_DIR)/acq_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/acq.lef
}

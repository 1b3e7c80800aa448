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

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name acq_$corner $::env(HANDOFF_DIR)/acq_$corner.lib

if {$corner eq "slow"} {
  write_spef $::env(HANDOFF_DIR)/acq.spef
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/acq.lef
}

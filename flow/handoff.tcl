# Hand-off views of the routed block, in one session for each corner and for each mode

source [file join [file dirname [info script]] views.tcl]
set handoff $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(MODE)] ? "slow" : $::env(CORNER)}]

# One corner's Liberty only. With two corners loaded, the fast timing model would get the slow
# corner's clock-to-output.
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1

if {[info exists ::env(MODE)]} {
  # Constraints of one mode as the timer holds them, so that they read without the helper that the
  # SDC sources. The reference pins of the port budgets are chosen with the slow corner's parasitics.
  read_spef $handoff/acq_slow.spef
  read_sdc $::env(SDC_FILE)
  write_sdc $handoff/acq_$::env(MODE).sdc
} else {
  # Parasitics of this corner, as the sign-off extracts them
  source [file join [file dirname [info script]] extract.tcl]
  restore_via_resistance
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $handoff/raw/acq_$corner.spef
  write_spef $nominal
  set spef $handoff/acq_$corner.spef
  scale_spef $nominal $spef [dict get $corner_capacitance $corner]
  file delete $nominal
  read_spef $spef

  # Timing model
  set ::handoff_views 1
  read_sdc $::env(SDC_FILE)
  write_timing_model -library_name acq_$corner $handoff/raw/acq_$corner.lib

  # Port timing for the view check: mean register clock arrival per clock, and the latest arrival
  # at each output port with the SDC's derates and load
  set report [open $handoff/reports/acq_${corner}_ports.txt w]
  puts $report "corner $corner"
  foreach clock [all_clocks] {
    puts $report [format "clock %s %.6f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
    foreach end [find_timing_paths -to [get_ports $port] -path_delay max] {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $report [format "output %s %s %.6f" $port [get_name [get_property $end startpoint_clock]] $arrival]
    }
  }
  close $report

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/raw/acq.lef
  }
}

# ECO on the routed design: clock trees evened out and timing repaired on extracted parasitics, and only what they touched routed again

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
source [file join [file dirname [info script]] extract.tcl]

# The timer reads the extraction back as a SPEF for each corner
proc extract {} {
  extract_corners $::env(RESULTS_DIR)/5_3_eco
}

proc timing_summary {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

extract
timing_summary "Routed, extracted"

# Clock trees evened out on the routed, extracted wires, where the layout tool has a command for it
# in tools/hooks, before the timing repair below pads hold for the trees as they then stand
set hook [file join [file dirname [info script]] .. tools hooks clock_repair.tcl]
if {[file exists $hook]} {
  source $hook
  extract
  timing_summary "Clock trees evened out, extracted"
}
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1 -endpoint_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "Misses: setup $setup_misses, hold $hold_misses, slew $slew_misses, capacitance $cap_misses"

if {$setup_misses + $hold_misses + $slew_misses + $cap_misses > 0} {
  # Where each cell stands, so that the nets of new, resized and moved cells can be found after
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Cells that stay where they are keep their wires
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net on a changed cell are taken up and routed again
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets routed again: [dict size $changed_nets]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

  extract
  timing_summary "After the ECO, extracted"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt
write_db $::env(RESULTS_DIR)/5_3_eco.odb

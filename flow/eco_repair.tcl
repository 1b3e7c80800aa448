# Release 1.2 ECO, second stage: timing repair of the changed logic on extracted parasitics. Only
# the cells and nets that the netlist update made or rewired may change, and every released cell
# and net is held as it is.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
source [file join [file dirname [info script]] extract.tcl]

proc read_names {file} {
  set list [open $file]
  set names [dict create]
  foreach name [split [read $list] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $list
  return $names
}
set eco_cells [read_names $::env(RESULTS_DIR)/eco_cells.txt]
set eco_nets [read_names $::env(RESULTS_DIR)/eco_nets.txt]

proc timing_summary {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

extract_corners $::env(RESULTS_DIR)/eco_repair
timing_summary "Before repair, extracted"

# Released cells locked and untouchable, released nets untouchable; the flags of the release come
# back afterwards
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  } elseif {![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

global_route -start_incremental
repair_design
# Sign-off read the new paths about 60 ps above the flow in run 31, and the ECO's target is 0.77 ns
set ::eco_setup_margin 0.75
set hook [file join [file dirname [info script]] .. tools hooks eco_setup_repair.tcl]
if {[file exists $hook]} {
  source $hook
} else {
  repair_timing -setup -setup_margin $::eco_setup_margin
}
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Nets on new, resized or moved cells are routed again
set changed_nets [dict create]
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[dict exists $before $name] && ![dict exists $eco_cells $name]} {
    error "released cell $name changed in the repair"
  }
  incr repaired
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
puts "Repair: $repaired cells new or changed, [dict size $changed_nets] nets routed again"

# Every cell that the ECO added, for the record and its picture
set list [open $::env(RESULTS_DIR)/eco_cells_final.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_cells $name] || ![dict exists $before $name]} {
    puts $list $name
  }
}
close $list
global_route -end_incremental
# The changed nets in detail, where the layout tool can keep the other wires in place
set ::eco_drc_report $::env(REPORTS_DIR)/eco_repair_drc.rpt
set hook [file join [file dirname [info script]] .. tools hooks eco_route.tcl]
if {[file exists $hook]} {
  source $hook
} else {
  detailed_route -output_drc $::eco_drc_report -droute_end_iter 64 -verbose 0
}

extract_corners $::env(RESULTS_DIR)/eco_repair
timing_summary "Repaired, routed, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt

write_db $::env(RESULTS_DIR)/5_3_eco.odb

# Release 1.2 ECO, first stage: release 1.1's final layout takes on the changed netlist. Every
# released cell stays where it is, the new cells go into free sites near the logic they join, and
# only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Fill goes, and comes back around the new cells in the final stage
remove_fillers

# Released cells and the pins of every net, to find what the update changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set released_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_pins [$net getName] [net_pins $net]
  }
}

# Netlist update, in the layout tool's own command
global_route -start_incremental
set hook [file join [file dirname [info script]] .. tools hooks netlist_update.tcl]
if {![file exists $hook]} {
  error "no netlist update for the layout tool in $hook"
}
source $hook

# New cells into free sites, released ones held
detailed_placement
check_placement -verbose

set added {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $released $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
set removed {}
dict for {name place} $released {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
puts "Cells added [llength $added], removed [llength $removed], moved $moved, resized $resized"
puts "Removed: [lsort $removed]"
if {$moved > 0} {
  error "$moved released cells moved"
}

# Every net that gained or lost a pin, or is new, is routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "Nets routed again: [llength $rerouted]"

# The repair stage changes only these cells and nets
set list [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $added {
  puts $list [$inst getName]
}
close $list
set list [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $list [join $rerouted "\n"]
close $list

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_update_drc.rpt -droute_end_iter 64 -verbose 0

# Released cells free again for the repair stage, which holds them by itself
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] extract.tcl]
extract_corners $::env(RESULTS_DIR)/eco_update
puts "Netlist changed, routed, extracted"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/eco_update.odb

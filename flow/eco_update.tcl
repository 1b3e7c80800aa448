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

# The update joins a new flop's reset and scan enable to the roots of their trees, which are
# functionally the same nets. Each new flop takes instead the leaf nets of the nearest released
# flops that hang on the same trees as the released flop ahead of it in its chain, where a leaf
# still has room under the fanout limit of 8.
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set max_fanout 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_driver {inst} {
  set driver [driver_of [[$inst findITerm SCD] getNet]]
  if {$driver eq ""} {
    error "no driver on the scan input of [$inst getName]"
  }
  return $driver
}

# Net at the top of a buffer tree
proc tree_root {net} {
  while {true} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set released_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [[$inst getMaster] getName] in $scan_flops} {
    lappend released_flops $inst
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] getName] ni $scan_flops} continue
  set source [scan_driver $inst]
  while {![dict exists $released [$source getName]]} {
    if {[[$source getMaster] getName] ni $scan_flops} {
      error "the scan input of [$inst getName] comes from [$source getName], not from a flop"
    }
    set source [scan_driver $source]
  }
  if {[[$source getMaster] getName] ni $scan_flops} {
    error "the scan input of [$inst getName] comes from [$source getName], not from a flop"
  }
  lassign [$inst getLocation] x y
  set by_distance {}
  foreach flop $released_flops {
    lassign [$flop getLocation] fx fy
    lappend by_distance [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set by_distance [lsort -integer -index 0 $by_distance]

  # The reset trees are dont-touch, which also bars new connections
  foreach pin {RESET_B SCE} {
    set root [tree_root [[$source findITerm $pin] getNet]]
    set net ""
    foreach pair $by_distance {
      set candidate [[[lindex $pair 1] findITerm $pin] getNet]
      if {[sinks $candidate] < $max_fanout && [tree_root $candidate] eq $root} {
        set net $candidate
        break
      }
    }
    if {$net eq ""} {
      error "no leaf of [$root getName] has room for [$inst getName]"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [list [$net isDoNotTouch] [$old isDoNotTouch]]
    $net setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $old setDoNotTouch [lindex $held 1]
    puts "New flop [$inst getName]: $pin on [$net getName] ([sinks $net] sinks), a leaf of [$root getName]"
  }
}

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
# The changed nets in detail, where the layout tool can keep the other wires in place
set ::eco_drc_report $::env(REPORTS_DIR)/eco_update_drc.rpt
set hook [file join [file dirname [info script]] .. tools hooks eco_route.tcl]
if {[file exists $hook]} {
  source $hook
} else {
  detailed_route -output_drc $::eco_drc_report -droute_end_iter 64 -verbose 0
}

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

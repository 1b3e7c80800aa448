# Reset trees of the routed block at one corner in one mode: depth, insertion delay, spread, and
# the recovery and removal slack at the clears

source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
# Parasitics extracted from the routed layout, or else estimated from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc worst {values} {
  set values [lmap value $values {expr {$value eq "INF" || abs($value) > 1e6 ? [continue] : $value}}]
  if {![llength $values]} {
    return "none"
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}

puts "Reset trees, corner $corner, constraints [file tail $::env(MODE_SDC)], parasitics $parasitics"
puts [format "%-14s %7s %6s %6s %9s %9s %8s %9s %9s" unit clears depth "" "insertion" "" spread recovery removal]
puts [format "%-14s %7s %6s %6s %9s %9s %8s %9s %9s" "" "" min max "min ns" "max ns" ns "slack ns" "slack ns"]
foreach unit {u_core_reset u_smp_reset u_ring_reset} {
  set stage ""
  foreach inst [$block getInsts] {
    if {[string match "$unit.second_stage*" [plain_name $inst]]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    error "no second stage found for $unit"
  }

  # The select mux behind the second stage is the root
  set root ""
  set nets [list [[$stage findITerm Q] getNet]]
  while {$root eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} {
        set root [$inst findITerm X]
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {$root eq ""} {
    error "no select mux found for $unit"
  }
  set root_pin [get_pins [pin_name $root]]
  set root_rise [get_property $root_pin arrival_max_rise]

  # Clears, with their depth in buffers
  set clears {}
  set depths {}
  set frontier [list [list [$root getNet] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
        lappend frontier [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      } else {
        lappend clears [pin_name $iterm]
        lappend depths $depth
      }
    }
  }

  set insertion {}
  set recovery {}
  set removal {}
  foreach name $clears {
    set pin [get_pins $name]
    lappend insertion [expr {[get_property $pin arrival_max_rise] - $root_rise}]
    lappend recovery [get_property $pin slack_max_rise]
    lappend removal [get_property $pin slack_min_rise]
  }
  set low [tcl::mathfunc::min {*}$insertion]
  set high [tcl::mathfunc::max {*}$insertion]
  puts [format "%-14s %7d %6d %6d %9.3f %9.3f %8.3f %9s %9s" $unit [llength $clears] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $low $high [expr {$high - $low}] \
    [worst $recovery] [worst $removal]]
}

# Clock gates after the clock tree: enable slack at the slow corner, each gate's clock lead on its
# registers, and the gates and registers by unit

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set output [open $::env(OUTPUT) w]

proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each gate: enable slack, clock arrival at the gate and the earliest and latest of its registers
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gate_pin [get_pins [pin_name [$inst findITerm GATE]]]
  set clock_pin [get_pins [pin_name [$inst findITerm CLK]]]
  set slack [get_property $gate_pin slack_max]
  set gate_arrival [get_property $clock_pin arrival_max_rise]
  # Registers below the gate, through the buffers of its subtree
  set nets [list [[$inst findITerm GCLK] getNet]]
  set registers 0
  set earliest ""
  set latest ""
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[$load findITerm CLK] eq $iterm} {
        set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        incr registers
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      } elseif {[string match "sg13g2_buf_*" [[$load getMaster] getName]] || [string match "sg13g2_inv_*" [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  set name [string map {\\ "" .u_cell ""} [$inst getName]]
  lappend rows [list $name $slack $gate_arrival $earliest $latest $registers]
}

set rows [lsort -real -index 1 $rows]
puts $output "# gate, enable slack (ns), clock at gate, earliest and latest register clock (ns), registers"
foreach row $rows {
  lassign $row name slack gate_arrival earliest latest registers
  if {$registers == 0} {
    puts $output [format "%-60s %7.3f %6.3f      -      - %5d" $name $slack $gate_arrival $registers]
  } else {
    puts $output [format "%-60s %7.3f %6.3f %6.3f %6.3f %5d" $name $slack $gate_arrival $earliest $latest $registers]
  }
}
close $output
puts "Clock gates: [llength $rows], worst enable slack [lindex $rows 0 1] ns at [lindex $rows 0 0]"

# Clock trees, balanced by the tree builder from each clock pin, with the memories hung above the leaves

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

set db [ord::get_db]
set clock_net [$block findNet clk]

# Memory clock pins
# The banks and the code RAM come off the core clock before the tree is built, so that the tree
# builder does not balance them with the registers. They are hung back on after it, above the leaves.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] A_CLK is not on clk"
  }
  $pin disconnect
  lappend memory_pins $pin
}
puts "Memory clock pins taken off clk: [llength $memory_pins]"

# Trees
# The core clock's tree grows from the clk pin in the clock gap, and the tree builder balances its
# arms and the gated branches. Leaves drive eight sinks at most, as the Liberty fanout limit of 8
# binds clock nets too.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_options {}
set hook [file join [file dirname [info script]] .. tools hooks cts.tcl]
if {[file exists $hook]} {
  source $hook
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  {*}$tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memories above the leaves
# Each memory's clock pin gets a buffer of its own beside the pin, fed from the level of the tree
# that reaches its read register's leaf about 1.1 ns earlier at the slow corner, less the delay of
# its tap and buffer. The read path from the memory is the longest in the design, and the early clock pays
# for it and for the memory's input hold. The lead shrinks to about a third at the fast corner, and
# only from about 0.9 ns on does that third, with the register's clock-to-output, cover the 0.37 ns DIN
# hold without hold cells.
set memory_offset 1.1
set memory_buffer_delay 0.25

proc clock_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return $driver
    }
  }
  return ""
}

proc level_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc arrival {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}

set memory_report {}
set memory_registers [dict create]
set memory_levels [dict create]
foreach pin $memory_pins {
  set inst [$pin getInst]
  set read_register ""
  foreach data_pin [$inst getITerms] {
    if {[string match "A_DOUT*" [[$data_pin getMTerm] getName]] && [$data_pin getNet] ne "NULL"} {
      foreach load [[$data_pin getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst && [[$load getInst] findITerm CLK] ne "NULL"} {
          set read_register [$load getInst]
          break
        }
      }
    }
    if {$read_register ne ""} break
  }
  # The code RAM's read data passes a mux first, so any register of the unit that owns the memory
  # stands in for its read register there.
  if {$read_register eq ""} {
    set owner [join [lrange [split [$inst getName] .] 0 end-2] .]
    foreach candidate [$block getInsts] {
      if {[string first "$owner." [$candidate getName]] == 0 && [$candidate findITerm CLK] ne "NULL"
          && ![[$candidate getMaster] isBlock]} {
        set read_register $candidate
        break
      }
    }
  }
  if {$read_register eq ""} {
    error "no read register found for [$inst getName]"
  }

  # Registers that drive the memory's inputs, through buffers, which hold repair will pad
  set input_registers {}
  foreach input_pin [$inst getITerms] {
    if {![$input_pin isInputSignal] || [$input_pin getNet] eq "NULL" || $input_pin eq $pin} continue
    set source [clock_driver $input_pin]
    while {$source ne "" && [[$source getInst] findITerm CLK] eq "NULL"
           && [string match "sg13g2_buf_*" [[[$source getInst] getMaster] getName]]} {
      set source [clock_driver [[$source getInst] findITerm A]]
    }
    if {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL"} {
      lappend input_registers [$source getInst]
    }
  }
  dict set memory_registers [$inst getName] [list $read_register [lsort -unique $input_registers]]

  # Walk up the tree from the earliest of these registers, and take the level nearest the aim, so
  # that every input register and the read register see the memory at least that much earlier
  set earliest $read_register
  foreach register $input_registers {
    if {[arrival [$register findITerm CLK]] < [arrival [$earliest findITerm CLK]]} {
      set earliest $register
    }
  }
  set leaf [$earliest findITerm CLK]
  set register_arrival [arrival $leaf]
  set aim [expr {$register_arrival - $memory_offset - $memory_buffer_delay}]
  set levels {}
  set best ""
  set sink $leaf
  while {[set driver [clock_driver $sink]] ne ""} {
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      # Levels below a clock gate would gate the memory's clock too
      set levels {}
      set best ""
      set sink [[$driver getInst] findITerm CLK]
      continue
    }
    if {![string match "sg13g2_buf_*" [$master getName]]} break
    lappend levels $driver
    # The memory's buffer must leave the level within the fanout limit of 8
    set level_arrival [arrival $driver]
    set loads [level_loads [$driver getNet]]
    if {$loads < 8 && ($best eq "" || abs($level_arrival - $aim) < abs([lindex $best 1] - $aim))} {
      set best [list $driver $level_arrival]
    }
    set sink [[$driver getInst] findITerm A]
  }
  # Above the root buffer the clock pin's own net is a level too, with room for taps
  if {[clock_driver $sink] eq "" && [$sink getNet] eq $clock_net && [llength $levels]} {
    lappend levels $sink
    set level_arrival [arrival $sink]
    if {abs($level_arrival - $aim) < abs([lindex $best 1] - $aim) && [level_loads [$sink getNet]] < 8} {
      set best [list $sink $level_arrival]
    }
  }
  if {$best eq ""} {
    error "no clock tree level found above [$read_register getName]"
  }
  lassign $best driver level_arrival
  dict set memory_levels [$inst getName] [list $levels [lsearch $levels $driver]]

  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  set keep_out [expr {10.0 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $keep_out - 2 * $row_height : [$box yMax] + $keep_out + $row_height}]
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set buffer [new_buffer clock_buffer_$name sg13g2_buf_8 [um $x] [um $y]]
  set net [new_net clock_memory_$name]
  [$buffer findITerm X] connect $net
  $pin connect $net

  # A tap beside the level's driver takes the long wire to the memory off the tree's own net, which
  # would otherwise make every register below that level late
  lassign [[$driver getInst] getLocation] tap_x tap_y
  set tap [new_buffer clock_tap_$name sg13g2_buf_8 [um $tap_x] [um $tap_y]]
  set tap_net [new_net clock_tapped_$name]
  [$tap findITerm A] connect [$driver getNet]
  [$tap findITerm X] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  lappend memory_report [list [$inst getName] [[$driver getNet] getName] $register_arrival $level_arrival]
}
foreach line $memory_report {
  puts [format "  %-48s on %-28s earliest register at %.3f, level at %.3f ns" {*}$line]
}

# Timing with the tree built
# The port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Memory offsets
# The offset is the memory clock's lead on the earliest register that reads or drives it, at the
# slow corner (latest arrivals) and the fast corner (earliest). The read path and the input hold
# rely on it, so a memory outside the window stops the run.
proc pin_arrival {iterm corner} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc memory_offsets {name} {
  global block memory_registers
  lassign [dict get $memory_registers $name] read_register input_registers
  set memory_pin [[$block findInst $name] findITerm A_CLK]
  set offsets {}
  foreach corner {slow fast} {
    set memory_arrival [pin_arrival $memory_pin $corner]
    set least [expr {[pin_arrival [$read_register findITerm CLK] $corner] - $memory_arrival}]
    foreach register $input_registers {
      set least [expr {min($least, [pin_arrival [$register findITerm CLK] $corner] - $memory_arrival)}]
    }
    lappend offsets $least
  }
  return $offsets
}

# Each memory tries its tap on every level of its branch that has room, with the tap at two
# strengths and with or without a relay buffer halfway to the memory, and keeps the choice whose
# slow-corner lead lies in the window nearest the aim. The delay of the tap, the wire and the
# memory's buffer grows with the distance from the level's driver, which the aim above can only
# guess, and a shallow tree leaves little room to guess wrong. A second pass settles each choice
# against the loads that the others put on the shared levels.
set offset_window {0.9 1.4}
set tap_masters {sg13g2_buf_8 sg13g2_buf_16}

proc memory_suffix {name} {
  return [string map {\\ "" [ _ ] _ . _} $name]
}

proc place_tap {name levels index master relay} {
  global block db
  set suffix [memory_suffix $name]
  set tap [$block findInst clock_tap_$suffix]
  set buffer [$block findInst clock_buffer_$suffix]
  set tap_net [$block findNet clock_tapped_$suffix]
  set level [lindex $levels $index]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [$level getNet]
  $tap setLocation {*}[[$level getInst] getLocation]
  if {[[$tap getMaster] getName] ne $master} {
    $tap swapMaster [$db findMaster $master]
  }

  set relay_buffer [$block findInst clock_relay_$suffix]
  [$buffer findITerm A] disconnect
  if {$relay} {
    if {$relay_buffer eq "NULL"} {
      set relay_buffer [new_buffer clock_relay_$suffix sg13g2_buf_16 0 0]
      [$relay_buffer findITerm X] connect [new_net clock_relayed_$suffix]
    }
    lassign [$tap getLocation] tap_x tap_y
    lassign [$buffer getLocation] buffer_x buffer_y
    $relay_buffer setLocation [expr {($tap_x + $buffer_x) / 2}] [expr {($tap_y + $buffer_y) / 2}]
    [$relay_buffer findITerm A] connect $tap_net
    [$buffer findITerm A] connect [$block findNet clock_relayed_$suffix]
  } else {
    if {$relay_buffer ne "NULL"} {
      [$relay_buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $tap_net
  }
}

proc lead_score {slow} {
  global offset_window memory_offset
  lassign $offset_window low high
  set score [expr {abs($slow - $memory_offset)}]
  if {$slow < $low || $slow > $high} {
    set score [expr {$score + 10.0}]
  }
  return $score
}

set memory_choices [dict create]
dict for {name level} $memory_levels {
  dict set memory_choices $name [list [lindex $level 1] sg13g2_buf_8 0]
}
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name level} $memory_levels {
    set levels [lindex $level 0]
    set best [list {*}[dict get $memory_choices $name] [lead_score [lindex [memory_offsets $name] 0]]]
    set tap [$block findInst clock_tap_[memory_suffix $name]]
    for {set candidate 0} {$candidate < [llength $levels]} {incr candidate} {
      # The level must stay within the fanout limit of 8 with the tap on it
      set net [[lindex $levels $candidate] getNet]
      set loads [level_loads $net]
      if {[[$tap findITerm A] getNet] eq $net} {
        incr loads -1
      }
      if {$loads >= 8} continue
      foreach master $tap_masters {
        foreach relay {0 1} {
          place_tap $name $levels $candidate $master $relay
          estimate_parasitics -placement
          set score [lead_score [lindex [memory_offsets $name] 0]]
          if {$score < [lindex $best 3]} {
            set best [list $candidate $master $relay $score]
          }
        }
      }
    }
    lassign $best index master relay
    place_tap $name $levels $index $master $relay
    dict set memory_choices $name [list $index $master $relay]
    dict set memory_levels $name [list $levels $index]
  }
}

# Relays that no memory kept
dict for {name choice} $memory_choices {
  set suffix [memory_suffix $name]
  set relay_buffer [$block findInst clock_relay_$suffix]
  if {[lindex $choice 2] == 0 && $relay_buffer ne "NULL"} {
    odb::dbInst_destroy $relay_buffer
    odb::dbNet_destroy [$block findNet clock_relayed_$suffix]
  }
}
estimate_parasitics -placement

puts "Memory clock offsets (ns), least lead on the read and input registers: memory, level, slow, fast"
set outside {}
dict for {name level} $memory_levels {
  lassign $level levels index
  lassign [memory_offsets $name] slow fast
  lassign [dict get $memory_choices $name] index master relay
  puts [format "  %-48s %-24s %6.3f %6.3f  %s%s" $name [[[lindex $levels $index] getNet] getName] $slow $fast \
    $master [expr {$relay ? " with relay" : ""}]]
  if {$slow < [lindex $offset_window 0] || $slow > [lindex $offset_window 1]} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  error "memory clock offsets outside $offset_window ns at the slow corner: $outside"
}

puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair"
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/4_cts_hold.rpt

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# Placement, with the scan chains stitched between two global placements

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Two points above the cells' share of the rows, so the logic spreads evenly over the bands
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {ceil(100 * $cell_area / $row_area + 2) / 100.0}]
puts [format "Cells take %.1f%% of the rows, placement density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# Anchors
# Only the banks and the pins hold the logic in place. Left free, the pipeline stages along the
# bands, the lanes' control logic behind them, the sorter's lists and the control units all drift
# towards the middle of the block. The first placement therefore holds their registers where the
# floorplan puts them: each stage at the centre of its column, in the band of the lanes that it
# serves, the sample front end and the code feed in the west end, and the sorter, the sequencer,
# the loader, the report link and the ring node in the east end.
set bank_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro
      && [regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
    dict set bank_of $lane $inst
  }
}
set core [$block getCoreArea]
set bank_height [[[dict get $bank_of 0] getMaster] getHeight]
set band_height [expr {([$core dy] - 3 * $bank_height) / 2}]
set band_y [list [expr {[$core yMax] - $bank_height - $band_height / 2}] \
  [expr {[$core yMin] + $bank_height + $band_height / 2}]]

# Column c is that of lane 3c. A lane's band is the one that its bank's pins face: north (0) for
# a bank in R0 with the pins on its south edge, south (1) for one in MX.
proc column_x {column} {
  global bank_of
  set box [[dict get $bank_of [expr {3 * $column}]] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc lane_band {lane} {
  global bank_of
  set bank [dict get $bank_of $lane]
  set y [expr {([[$bank getBBox] yMin] + [[$bank getBBox] yMax]) / 2}]
  set below [expr {[$bank getOrient] eq "R0"}]
  set middle [expr {abs($y - [[[ord::get_db_block] getCoreArea] yCenter]) < [[$bank getMaster] getHeight] / 2}]
  return [expr {$middle ? $below : ($below ? 0 : 1)}]
}

set west_end [list [expr {([$core xMin] + [[[dict get $bank_of 0] getBBox] xMin]) / 2}] [lindex $band_y 1]]
set east_edge 0
dict for {lane bank} $bank_of {
  set east_edge [expr {max($east_edge, [[$bank getBBox] xMax])}]
}
set east_end [list [expr {($east_edge + [$core xMax]) / 2}] [$core yCenter]]
set west_units {u_smp_front u_code_feed}
set east_units {u_sorter u_seq u_cfg u_report u_ring_node}

# Registers by place, and the width of the rows that they take there
set anchors [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name .] 0]
  if {[regexp {^g_column\[(\d+)\]\.g_band\[(\d+)\]\.} $name -> column band]} {
    set place [list [column_x $column] [lindex $band_y $band] 400]
  } elseif {[regexp {^g_lane_path\[(\d+)\]\.g_(west|east)\[(\d+)\]\.} $name -> lane way stage]} {
    set column [expr {$lane / 3 + ($way eq "west" ? -$stage : $stage)}]
    set place [list [column_x $column] [lindex $band_y [lane_band $lane]] 400]
  } elseif {$unit in $west_units} {
    set place [list {*}$west_end 200]
  } elseif {$unit in $east_units} {
    set place [list {*}$east_end 400]
  } else {
    continue
  }
  dict lappend anchors $place $inst
}

# Each place's registers in rows around it, fixed for the first placement only
set anchored {}
dict for {place insts} $anchors {
  lassign $place x_centre y_centre row_limit
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set cell_height [[[lindex $insts 0] getMaster] getHeight]
  set rows [expr {int(ceil($width / ($row_limit * $dbu)))}]
  set row_width [expr {$width / $rows}]
  set x0 [expr {$x_centre - $row_width / 2}]
  set x $x0
  set y [expr {$y_centre - $rows * $cell_height / 2}]
  foreach inst $insts {
    if {$x - $x0 >= $row_width} {
      set x $x0
      incr y $cell_height
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend anchored $inst
  }
}
puts "Anchored [llength $anchored] registers at [dict size $anchors] places"

# First placement, wire length only, to give the chains their order
global_placement -density $density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# A bank's read data goes straight into its register, so the register is drawn to the pins and no
# buffer is put between them. The bank read is the longest path of the design.
set read_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} continue
  foreach iterm [$inst getITerms] {
    if {[string match "A_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $read_nets]

# Port buffers
# Every data port gets a buffer of its own, so that the logic behind it never sees the
# neighbour's wire and the port's load stays one buffer input.
buffer_ports -inputs -outputs

# Placement of the stitched netlist, from where the cells stand, timing-driven now that the netlist
# is complete
global_placement -incremental -timing_driven -density $density

# Clock gates at the centre of their registers
# The tree builder hangs a gate's registers in clusters below it, so a gate at the middle of its
# group gives the shortest subtree and the least early clock at the gate, which its enable must meet.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {int($x_sum / $sinks - [$master getWidth] / 2)}] \
    [expr {int($y_sum / $sinks - [$master getHeight] / 2)}]
  incr moved_gates
}
puts "Clock gates moved to the centre of their registers: $moved_gates"

# Reset trees, then electrical repair and legal places
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_check_types -violators -max_slew -max_capacitance -max_fanout
puts "Setup at the slow corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/3_place_setup.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

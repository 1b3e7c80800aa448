# Floorplan: columns of three banks, in a north, a middle and a south row, with the lane logic
# in the two bands between the rows

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Macros
set banks [dict create]
set code_rams {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch [$master getName] \
    $bank_macro {
      if {![regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
        error "bank [$inst getName] names no lane"
      }
      dict set banks $lane $inst
    } \
    $code_macro {
      lappend code_rams $inst
    } \
    default {
      error "unexpected macro [$inst getName] ([$master getName])"
    }
}

set lanes [dict size $banks]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $banks $lane]} {
    error "no bank for lane $lane among $lanes banks"
  }
}
if {[llength $code_rams] != 1} {
  error "expected one code RAM, found [llength $code_rams]"
}
set code_ram [lindex $code_rams 0]

# Column c holds lanes 3c (north row), 3c + 1 (south row) and 3c + 2 (middle row). The outline
# and the gaps are checked below, so the plan holds 6 to 12 lanes in two to four columns.
if {$lanes < 6 || $lanes > 12} {
  error "$lanes lanes: the three-row floorplan holds 6 to 12"
}
set columns [expr {($lanes + 2) / 3}]

# Cell area as synthesized, and with the scan cells in
set synthesized_area [cell_area $block]
source [file join [file dirname [info script]] scan_replace.tcl]
set cell_area [cell_area $block]

# Outline
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set utilization 0.62
set aspect 3.5
set row_height 3.78
set site_width 0.48

# The code RAM and the sample front end take the west end. The east end holds the sorter, the
# sequencer, the loader, the report link and the ring node, about 0.6 mm2 of cells at twelve
# lanes, which 830 um keep below the block's utilization.
set west_end 260.0
set east_end_min 830.0

# Gaps of at least 80 um leave 40 um of rows between the keep-outs for the buffers of the links
# and the clock trunk that cross the bank rows there.
set gap_min 80.0
set width_min [expr {$west_end + ($columns - 1) * ($bank_width + $gap_min) + $bank_width + $east_end_min}]

set placed_area [expr {$cell_area + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
set width_rule "frozen"

# The outline was frozen at RTL freeze (62% of that design at 3.5:1), and the chip has release
# 1.0.1's abstract, so the die is taken from the held pin list and the core from the die, whatever
# the area of the present netlist.
set pin_list [file join [file dirname [info script]] pins_release_1_0_1.txt]
set list_file [open $pin_list]
set frozen_die {}
foreach line [split [read $list_file] "\n"] {
  if {[lindex $line 0] eq "units"} {
    set list_units [lindex $line 1]
  } elseif {[lindex $line 0] eq "die"} {
    set frozen_die [lrange $line 1 end]
  }
}
close $list_file
if {[llength $frozen_die] != 4} {
  error "no die in $pin_list"
}
set die_width [expr {double([lindex $frozen_die 2] - [lindex $frozen_die 0]) / $list_units}]
set die_height [expr {double([lindex $frozen_die 3] - [lindex $frozen_die 1]) / $list_units}]

# Die margin
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set sites [expr {int(round(($die_width - 2 * $margin_x) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $margin_x - $die_width) > 0.001 || abs($core_height + 2 * $margin_y - $die_height) > 0.001} {
  error "die $die_width x $die_height um is not a whole core of sites and rows inside the margins"
}
if {$core_width < $width_min} {
  error [format "frozen core %.2f um is narrower than the least width %.2f um" $core_width $width_min]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# Columns and bands, on the site and row grid
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set west_end [expr {ceil($west_end / $site_width) * $site_width}]
set column_pitch $bank_width
if {$columns > 1} {
  set column_pitch [expr {floor(($core_width - $west_end - $bank_width - $east_end_min) / ($columns - 1) / $site_width) * $site_width}]
}
set gap [expr {$column_pitch - $bank_width}]
set bank_span [expr {$west_end + ($columns - 1) * $column_pitch + $bank_width}]
set east_end [expr {$core_width - $bank_span}]
set middle_y [expr {$core_y0 + [on_grid [expr {($core_height - $bank_height) / 2}] $row_height]}]
set south_band [list [expr {$core_y0 + $bank_height}] $middle_y]
set north_band [list [expr {$middle_y + $bank_height}] [expr {$core_y1 - $bank_height}]]
set band_height [expr {[lindex $south_band 1] - [lindex $south_band 0]}]
if {$columns > 1 && $gap < $gap_min} {
  error [format "gaps of %.2f um between the columns, less than %.0f" $gap $gap_min]
}

puts "Floorplan derivation"
puts [format "  lanes %d in %d columns of three bank rows" $lanes $columns]
puts [format "  cells %.0f um2 synthesized + %.0f um2 of scan cells + macros %.0f um2 = %.0f um2 placed" \
  $synthesized_area [expr {$cell_area - $synthesized_area}] $macro_area $placed_area]
puts [format "  core at %.0f%%: %.0f um2, %.2f x %.2f um at %.1f:1 (%s, least width %.2f um)" \
  [expr {100 * $utilization}] $core_area [expr {sqrt($core_area * $aspect)}] \
  [expr {sqrt($core_area / $aspect)}] $aspect $width_rule $width_min]
puts [format "  snapped: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um (%.2f:1)" \
  $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization %.1f%%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
puts [format "  west end %.2f um, column pitch %.2f um, gaps %.2f um, east end %.2f um" \
  $west_end $column_pitch $gap $east_end]
puts [format "  bands %.2f um high: south %.2f to %.2f, north %.2f to %.2f" $band_height \
  {*}$south_band {*}$north_band]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cell grid: sites of 0.48 um, rows of nine 0.42 um tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}

# TopMetal1 holds no signals, but the grid's straps snap to its tracks.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set top_pitch [microns [$top_metal getPitch]]
set top_offset [microns [$top_metal getOffset]]
make_tracks TopMetal1 -x_offset $top_offset -x_pitch $top_pitch -y_offset $top_offset -y_pitch $top_pitch
set_routing_layers -signal $signal_layers

# Banks, each facing the band that holds its lane's logic: the north row faces south, the south row
# north, and the middle row alternates from column to column.
puts "Macros"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inst [dict get $banks $lane]
  set column [expr {$lane / 3}]
  set x [expr {$core_x0 + $west_end + $column * $column_pitch}]
  switch [expr {$lane % 3}] {
    0 {
      set row north
      set y [expr {$core_y1 - $bank_height}]
      set orientation R0
    }
    1 {
      set row south
      set y $core_y0
      set orientation MX
    }
    2 {
      set row middle
      set y $middle_y
      set orientation [expr {$column % 2 ? "R0" : "MX"}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "  lane %2d  column %d  %-6s  %-3s  %8.2f %8.2f  %s" $lane $column $row $orientation $x $y [$inst getName]]
}

# The code RAM sits in the west end at the south row's height, so the west end stays open at the
# middle row's height for the broadcast buses that split into both bands.
place_macro -macro_name [$code_ram getName] -location [list $core_x0 $core_y0] -orientation MX -exact
puts [format "  code RAM  west   south   MX   %8.2f %8.2f  %s" $core_x0 $core_y0 [$code_ram getName]]

# Keep-outs: 20 um beside each macro and 10 um at its pin and far edges
set halo_x 20.0
set halo_y 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [concat [dict values $banks] $code_ram] {
  set box [$inst getBBox]
  set x0 [expr {max([microns [$box xMin]] - $halo_x, $core_x0)}]
  set y0 [expr {max([microns [$box yMin]] - $halo_y, $core_y0)}]
  set x1 [expr {min([microns [$box xMax]] + $halo_x, $core_x1)}]
  set y1 [expr {min([microns [$box yMax]] + $halo_y, $core_y1)}]
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Constraints are read once the registers have their final names, since an exception on a swapped
# register would lapse.
read_sdc $::env(SDC_FILE)

# Pins
# The chip is built on release 1.0.1's abstract, so every pin is placed from that release's pin list
# instead of by the pin placer, and fixed. The list is checked both ways against the netlist's ports.
set pin_list [file join [file dirname [info script]] pins_release_1_0_1.txt]
set held_pins [dict create]
set supply_shapes [dict create]
set list_file [open $pin_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  switch [lindex $line 0] {
    units {
      if {[lindex $line 1] != $dbu} {
        error "$pin_list is in [lindex $line 1] units a micron, the design in $dbu"
      }
    }
    die {
      set die [$block getDieArea]
      set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      if {[lrange $line 1 end] ne $die_box} {
        error "die $die_box differs from the held pins' die [lrange $line 1 end] in $pin_list"
      }
    }
    default {
      lassign $line name direction use layer x0 y0 x1 y1
      if {$use in {POWER GROUND}} {
        dict lappend supply_shapes $name [list $layer $x0 $y0 $x1 $y1]
      } elseif {[dict exists $held_pins $name]} {
        error "pin $name is listed twice in $pin_list"
      } else {
        dict set held_pins $name [list $direction $layer $x0 $y0 $x1 $y1]
      }
    }
  }
}
close $list_file

set unlisted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $held_pins $name]} {
    lappend unlisted $name
    continue
  }
  lassign [dict get $held_pins $name] direction layer_name x0 y0 x1 y1
  dict unset held_pins $name
  if {[$bterm getIoType] ne $direction} {
    error "port $name is [$bterm getIoType] in the netlist, $direction in $pin_list"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin $name is on $layer_name, which the technology lacks"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}
if {[llength $unlisted] > 0} {
  error "ports missing from $pin_list: [join $unlisted {, }]"
}
if {[dict size $held_pins] > 0} {
  error "pins of $pin_list that the netlist lacks: [join [dict keys $held_pins] {, }]"
}
puts "Pins: [llength [$block getBTerms]] ports placed from $pin_list"

# One tie cell for each tied pin, placed by its load
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source [file join [file dirname [info script]] pdn.tcl]

# The grid's TopMetal1 straps are the supply pins, so they must equal the held ones as well.
foreach {name listed} $supply_shapes {
  set bterm [$block findBTerm $name]
  set shapes {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[lsort $shapes] ne [lsort $listed]} {
    error "supply pin $name: [llength $shapes] straps from the grid differ from the [llength $listed] of $pin_list"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && ![dict exists $supply_shapes [$bterm getName]]} {
    error "supply pin [$bterm getName] is not in $pin_list"
  }
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def

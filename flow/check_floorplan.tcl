# Holds the placed layout and the flow's settings to the floorplan and scan targets.
# Run in openroad on a DEF: DEF, NETLIST (synthesized) and RTL_LIST name the inputs.

source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.006}]
}

# Targets
set utilization_target 0.62
set aspect_target 3.5
set west_end_min 260.0
set east_end_min 830.0
set gap_min 80.0
set halo_x 20.0
set halo_y 10.0
set sample_band 30.0

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$die_width / $die_height}]
check outline [expr {abs($aspect - $aspect_target) < 0.1}] \
  [format "die %.2f x %.2f um, %.2f:1 with the long edges north and south" $die_width $die_height $aspect]

# Macros
set banks [dict create]
set code_rams {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $bank_macro && [regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
    dict set banks $lane $inst
  } elseif {[$master getName] eq $code_macro} {
    lappend code_rams $inst
  } else {
    check macros 0 "unexpected macro [$inst getName]"
  }
}
set lanes [dict size $banks]
set columns [expr {($lanes + 2) / 3}]
set complete [expr {$lanes >= 6 && $lanes <= 12 && [llength $code_rams] == 1}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $banks $lane]} {
    set complete 0
  }
}
check lanes $complete "$lanes banks in $columns columns of three rows, [llength $code_rams] code RAM"
if {!$complete} {
  puts "$passed passed, $failed failed"
  exit 1
}
set bank_width [um [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [um [[[dict get $banks 0] getMaster] getHeight]]

# Utilization, counted as the plan does: synthesized cells with the scan cells in, and macros, over
# the core
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set cell_area 0.0
foreach {match name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\S} $text] {
  if {[dict exists $scan_twin $name]} {
    set name [dict get $scan_twin $name]
  }
  set master [[ord::get_db] findMaster $name]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set width_min [expr {$west_end_min + ($columns - 1) * ($bank_width + $gap_min) + $bank_width + $east_end_min}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set at_width_min [expr {$core_width < $width_min + 1.0}]
check utilization \
  [expr {$utilization <= $utilization_target + 0.005}] \
  [format "%.1f%% of the core, at most %.1f%% (scan cells %.0f um2, macros %.0f um2)%s" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target + 0.5}] $cell_area $macro_area [expr {$at_width_min ? ", core at its least width" : ""}]]

# The outline was frozen at 62% of the design at RTL freeze, and the chip has release 1.0.1's
# abstract, so the die must equal the one of the held pin list, whatever the present netlist's area.
set pin_list [file join [file dirname [info script]] pins_release_1_0_1.txt]
set frozen_die {}
if {[file readable $pin_list]} {
  set list_file [open $pin_list]
  foreach line [split [read $list_file] "\n"] {
    if {[lindex $line 0] eq "units"} {
      set list_units [lindex $line 1]
    } elseif {[lindex $line 0] eq "die"} {
      set frozen_die [lrange $line 1 end]
    }
  }
  close $list_file
}
if {[llength $frozen_die] == 4} {
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set scaled {}
  foreach value $frozen_die {
    lappend scaled [expr {int(round(double($value) * $dbu / $list_units))}]
  }
  check frozen_outline [expr {$die_box eq $scaled}] \
    [format "die %s against the frozen %s (database units)" $die_box $scaled]
} else {
  check frozen_outline 0 "no die read from $pin_list"
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "sg13g2_fill*" [$master getName]]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "NOTE placed cells %.0f um2, %.1f%% of the core with the macros" $placed_area \
  [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# Columns: the banks of a column line up, the columns stand at one pitch, and the west end, the
# gaps and the east end keep their widths
set column_x {}
set column_faults {}
for {set column 0} {$column < $columns} {incr column} {
  set x [um [[[dict get $banks [expr {3 * $column}]] getBBox] xMin]]
  lappend column_x $x
  for {set lane [expr {3 * $column}]} {$lane < min(3 * $column + 3, $lanes)} {incr lane} {
    if {![near [um [[[dict get $banks $lane] getBBox] xMin]] $x]} {
      lappend column_faults "lane $lane is not in line with column $column"
    }
  }
}
set west_end [expr {[lindex $column_x 0] - $core_x0}]
set east_end [expr {$core_x1 - [lindex $column_x end] - $bank_width}]
set pitches {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  lappend pitches [expr {$right - $left}]
}
set pitch [expr {[llength $pitches] ? [lindex $pitches 0] : $bank_width}]
foreach other $pitches {
  if {![near $other $pitch]} {
    lappend column_faults [format "pitches %s differ" [join [lmap p $pitches {format %.2f $p}] ", "]]
    break
  }
}
set gap [expr {$pitch - $bank_width}]
if {$west_end < $west_end_min || $west_end > $west_end_min + 0.5} {
  lappend column_faults [format "west end %.2f um" $west_end]
}
if {$columns > 1 && $gap < $gap_min} {
  lappend column_faults [format "gaps of %.2f um" $gap]
}
if {$east_end < $east_end_min} {
  lappend column_faults [format "east end %.2f um" $east_end]
}
check columns [expr {[llength $column_faults] == 0}] \
  [format "west end %.2f, pitch %.2f, gaps %.2f, east end %.2f um%s" $west_end $pitch $gap $east_end \
    [expr {[llength $column_faults] ? ": [join $column_faults {; }]" : ""}]]

# Bank rows. Each bank faces the band of its lane's logic: the north row faces south (R0), the
# south row north (MX), and the middle row, centred on the core, alternates from MX in column 0.
set middle_y [expr {($core_y0 + $core_y1 - $bank_height) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inst [dict get $banks $lane]
  set box [$inst getBBox]
  set column [expr {$lane / 3}]
  switch [expr {$lane % 3}] {
    0 {
      set row north
      set orientation R0
      set ok [near [um [$box yMax]] $core_y1]
    }
    1 {
      set row south
      set orientation MX
      set ok [near [um [$box yMin]] $core_y0]
    }
    2 {
      set row middle
      set orientation [expr {$column % 2 ? "R0" : "MX"}]
      set ok [expr {abs([um [$box yMin]] - $middle_y) <= 3.78}]
    }
  }
  set ok [expr {$ok && [$inst getOrient] eq $orientation}]
  check "bank $lane" $ok [format "%s at %.2f %.2f, planned %s in the %s row of column %d" \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $orientation $row $column]
}

# The code RAM in the south-west corner, pins facing north, clear of column 0
set south_band [list [expr {$core_y0 + $bank_height}] $middle_y]
foreach inst $code_rams {
  set box [$inst getBBox]
  check "code RAM" [expr {[$inst getOrient] eq "MX" && [near [um [$box xMin]] $core_x0] \
      && [near [um [$box yMin]] $core_y0] && [um [$box xMax]] <= [lindex $column_x 0]}] \
    [format "%s at %.2f %.2f, planned MX in the west end at the south row's height" \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs: a placement blockage over each macro and its halo, and no row or cell inside
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach inst [concat [dict values $banks] $code_rams] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo_x * $dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_y * $dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_x * $dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_y * $dbu, [$core yMax])}]
  set covered 0
  foreach area $blockages {
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr rows
    }
  }
  set cells 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set area [$other getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr cells
    }
  }
  check "keep-out [$inst getName]" [expr {$covered && $rows == 0 && $cells == 0}] \
    "blockage [expr {$covered ? "present" : "missing"}], $rows rows and $cells cells within ${halo_x} x ${halo_y} um"
}

# Pins by interface
set east_x [expr {$core_x1 - $east_end}]
set sample_y [expr {([lindex $south_band 0] + [lindex $south_band 1]) / 2}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set clock_gap {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  set middle [expr {($left + $bank_width + $right) / 2}]
  if {$clock_gap eq "" || abs($middle - $core_middle) < abs([tcl::mathop::+ {*}$clock_gap] / 2 - $core_middle)} {
    set clock_gap [list [expr {$left + $bank_width}] $right]
  }
}
set pin_rules [list \
  {smp_*} west "middle of the south band" \
    {abs($y - $sample_y) <= $sample_band} \
  {pk_* ring_out*} north "east end" \
    {$x >= $east_x} \
  {ring_in* ring_clk ring_rst_n scan_* test_mode} south "east end" \
    {$x >= $east_x} \
  {clk rst_n} south "gap nearest the centre" \
    {$x >= [lindex $clock_gap 0] && $x <= [lindex $clock_gap 1]}]
set pin_faults {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          lappend pin_faults "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {$x <= 0.5} {
    set side west
  } elseif {$x >= $die_width - 0.5} {
    set side east
  } elseif {$y <= 0.5} {
    set side south
  } elseif {$y >= $die_height - 0.5} {
    set side north
  } else {
    set side inside
  }
  set rule ""
  foreach {patterns edge place test} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $place $test]
      }
    }
  }
  incr pins
  if {$rule eq ""} {
    lappend pin_faults "$name is in no interface"
  } elseif {$side ne [lindex $rule 0] || ![expr [lindex $rule 2]]} {
    lappend pin_faults [format "%s at %.1f %.1f (%s), planned %s, %s" $name $x $y $side {*}[lrange $rule 0 1]]
  }
}
check pins [expr {[llength $pin_faults] == 0}] \
  "$pins signal pins by interface[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 9] {; }]" : ""}]"

# Scan chains
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set registers {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_flops $master] >= 0} {
    lappend registers $inst
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    incr plain
  }
}
check "scan cells" [expr {$plain == 0 && [llength $registers] > 0}] \
  "[llength $registers] scan registers, $plain registers without scan"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net back through buffers, inverters and clock gates: a port or a cell pin
proc root_of {net} {
  while {true} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next ""
    if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]]} {
      foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net $next
  }
}

# Loads of a net beyond buffers, inverters and the hold repair's delay cells
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd1)_} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm [expr {[string match "*inv*" [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_of $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Synchronizer instances named in the RTL, and their first stages
set sync_names {}
set rtl_list [open $::env(RTL_LIST)]
foreach file [split [read $rtl_list] "\n"] {
  set file [string trim $file]
  if {![regexp {\.s?v$} $file]} continue
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  foreach {match module name} [regexp -all -inline \
      {\m(acq_sync|acq_reset_sync|acq_reset_flag)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
close $rtl_list
set sync_of [dict create]
foreach inst $registers {
  set path {}
  foreach part [split [string map {\\ ""} [$inst getName]] .] {
    lappend path $part
    if {[lsearch -exact $sync_names [regsub {\[\d+\]$} $part ""]] >= 0} {
      dict set sync_of $inst [join $path .]
      break
    }
  }
}
set first_stages [dict create]
dict for {inst sync} $sync_of {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} continue
  foreach iterm [$q getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $sync_of $other] && [dict get $sync_of $other] eq $sync} {
      dict set first_stages $inst 1
    }
  }
}
check synchronizers [expr {[dict size $first_stages] > 0}] \
  "[dict size $sync_of] registers in [llength [lsort -unique [dict values $sync_of]]] synchronizers, [dict size $first_stages] first stages"

# The scan ports' constraints put the core on every chain but the last two
set on_chain [dict create]
set chain_domains {}
set chain_lengths {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chains\]"] getNet]
  set flops {}
  set fault ""
  while {$fault eq ""} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$chains\]"} {
          set next end
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq "end"} break
    if {$next eq ""} {
      set fault "breaks after [llength $flops] registers"
    } elseif {[dict exists $on_chain $next]} {
      set fault "meets [$next getName] a second time"
    } else {
      dict set on_chain $next $chains
      lappend flops $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        set fault "[$next getName] has no Q net"
      }
    }
  }
  set domains {}
  set enables {}
  foreach inst $flops {
    lappend domains [root_of [[$inst findITerm CLK] getNet]]
    lappend enables [root_of [[$inst findITerm SCE] getNet]]
  }
  set domains [lsort -unique $domains]
  set enables [lsort -unique $enables]
  if {$fault eq "" && [llength $flops] == 0} {
    set fault "holds no register"
  }
  if {$fault eq "" && [llength $domains] != 1} {
    set fault "mixes clocks $domains"
  }
  if {$fault eq "" && $enables ne "scan_en"} {
    set fault "has scan enables from $enables"
  }
  if {$fault eq "" && [dict exists $first_stages [lindex $flops end]]} {
    set fault "ends on the first stage [[lindex $flops end] getName]"
  }
  foreach inst [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {$fault eq "" && [dict exists $first_stages $inst] && [[$next findITerm D] getNet] ne [[$inst findITerm Q] getNet]} {
      set fault "goes from the first stage [$inst getName] to [$next getName]"
    }
  }
  lappend chain_domains [join $domains]
  lappend chain_lengths [llength $flops]
  check "chain $chains" [expr {$fault eq ""}] \
    "[llength $flops] registers on [join $domains]; scan_in\[$chains\] to scan_out\[$chains\][expr {$fault ne "" ? ", $fault" : ""}]"
  incr chains
}
check "chain count" [expr {$chains == 8 && [dict size $on_chain] == [llength $registers]}] \
  "$chains chains hold [dict size $on_chain] of [llength $registers] scan registers"
check "chain clocks" [expr {$chain_domains eq [concat [lrepeat [expr {$chains - 2}] clk] smp_clk ring_clk]}] \
  "chains by clock: $chain_domains"

# Core chains within 1% of each other
set core_lengths [lrange $chain_lengths 0 end-2]
set spread 1.0
if {[llength $core_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set spread [expr {($longest - [tcl::mathfunc::min {*}$core_lengths]) / double($longest)}]
}
check "chain lengths" [expr {$spread <= 0.01}] \
  "core chains of [join $core_lengths {, }] registers, sample chain [lindex $chain_lengths end-1], ring chain [lindex $chain_lengths end]"

# Routing layers: the flow's setting and the shapes in the layout
set setup [open [file join [file dirname [info script]] setup.tcl]]
set text [read $setup]
close $setup
set layers ""
regexp -line {^set signal_layers (Metal(\d)-Metal(\d))$} $text -> layers low high
check "signal layers" [expr {$layers ne "" && $low >= 1 && $high <= 5 && $low <= $high}] \
  "the flow routes signals on [expr {$layers eq "" ? "an unknown range" : $layers}]"

set def [open $::env(DEF)]
set text [read $def]
close $def
set faults {}
foreach section {PINS SPECIALNETS NETS} {
  set start [string first "\n$section " $text]
  set end [string first "\nEND $section" $text]
  if {$start >= 0 && $end > $start} {
    set body [string range $text $start $end]
    if {[string first TopMetal2 $body] >= 0} {
      lappend faults "TopMetal2 in $section"
    }
    if {$section eq "NETS" && [string first TopMetal1 $body] >= 0} {
      lappend faults "TopMetal1 in signal nets"
    }
  } else {
    lappend faults "no $section section"
  }
}
check "top layers" [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "nothing on TopMetal2, signals below TopMetal1"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

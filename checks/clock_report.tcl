# Clock arrival by column and bank at the slow and fast corners
# Run in openroad on a DEF: DEF, SDC and optionally SPEF_SLOW and SPEF_FAST name the inputs.

set skew_limit [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.35}]
set early_min [expr {[info exists ::env(BANK_EARLY_MIN)] ? $::env(BANK_EARLY_MIN) : 0.8}]
set early_max [expr {[info exists ::env(BANK_EARLY_MAX)] ? $::env(BANK_EARLY_MAX) : 1.4}]
set early_fast_min [expr {[info exists ::env(BANK_EARLY_FAST_MIN)] ? $::env(BANK_EARLY_FAST_MIN) : 0.3}]
set clocks {clk smp_clk ring_clk}

proc result {name passed figure limit} {
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit"
  if {!$passed} {
    set ::failed 1
  }
}

# A check that cannot measure fails, with every result line
proc give_up {message} {
  global clocks skew_limit early_min early_max early_fast_min
  puts "clock: ERROR: $message"
  foreach clock $clocks {
    result clock_skew_$clock 0 unread $skew_limit
  }
  result bank_early_slow 0 unread $early_min..$early_max
  result bank_early_fast 0 unread $early_fast_min
  exit 1
}

# Design, libraries and constraints
source [file join [file dirname [info script]] .. flow views.tcl]
if {[catch {
  foreach name {DEF SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "no readable $name given"
    }
  }
  define_corners slow fast
  dict for {corner files} $liberty {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(DEF)

  # The port budgets count from the tree's mean arrival, so the constraints must know it is built
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} message]} {
  give_up $message
}

# Parasitics
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow ne "" || $spef_fast ne ""} {
  if {[catch {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
  } message]} {
    give_up "SPEF: $message"
  }
  set parasitics "extracted ($spef_slow, $spef_fast)"
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "estimated from placement, so every figure is an estimate"
}

# Arrivals are read from the timer's paths, which the slack report brings up to date
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Buffers and inverters of a clock's network, through clock gates
proc tree_cells {net} {
  set count 0
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master] || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {![string match "*lgcp*" $master]} {
        incr count
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $count
}

# Clock arrival of a clock pin by corner, in ns, midway between early and late. Only the rising
# source edge that reaches the pin as a rise is taken, as every register and memory is rising-edge.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
      set time [expr {[$path arrival] * 1e9}]
      set key [list $clock $corner $side]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side eq "min"} {
        dict set found $key [expr {min($time, [dict get $found $key])}]
      } else {
        dict set found $key [expr {max($time, [dict get $found $key])}]
      }
    }
    $paths finish
  }
  set result [dict create]
  dict for {key time} $found {
    lassign $key clock corner side
    if {$side ne "min" || ![dict exists $found [list $clock $corner max]]} continue
    dict set result $clock $corner [expr {($time + [dict get $found [list $clock $corner max]]) / 2}]
  }
  return $result
}

proc stats {values} {
  if {![llength $values]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Banks and columns
set banks {}
set columns [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $bank_macro $code_macro]} continue
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {$master eq $code_macro} {
    lappend banks [list $name code u_code_feed.]
    continue
  }
  if {![regexp {g_column\[(\d+)\]\.g_lane\[(\d+)\]} $name -> column lane]} {
    give_up "bank $name is in no column and lane"
  }
  lappend banks [list $name $lane "g_column\[$column\].g_lane\[$lane\]."]
  foreach {index edge} {0 xMin 1 xMax} {
    set x [um [$box $edge]]
    if {![dict exists $columns $column]} {
      dict set columns $column [list $x $x]
    }
    set span [dict get $columns $column]
    lset span $index [expr {$index ? max($x, [lindex $span 1]) : min($x, [lindex $span 0])}]
    dict set columns $column $span
  }
}
set columns [lsort -integer -index 0 -stride 2 $columns]
if {[dict size $columns] == 0} {
  give_up "no $bank_macro in the layout"
}

# Regions along the strip: a column reaches to the middle of the gap on either side
set regions [list [list "west end" -1e9 [lindex [dict values $columns] 0 0]]]
set spans [dict values $columns]
dict for {column span} $columns {
  set west [expr {$column == 0 ? [lindex $span 0] : ([lindex $spans $column-1 1] + [lindex $span 0]) / 2}]
  set east [expr {$column == [dict size $columns] - 1 ? [lindex $span 1] \
    : ([lindex $span 1] + [lindex $spans $column+1 0]) / 2}]
  lappend regions [list "column $column" $west $east]
}
lappend regions [list "east end" [lindex $spans end 1] 1e9]

proc region_of {x} {
  foreach region $::regions {
    lassign $region name west east
    if {$x >= $west && $x < $east} {
      return $name
    }
  }
  return "east end"
}

# Register clock pins
set registers [dict create]
set memory_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set cell [get_name [$inst cell]]
  set times [arrivals $pin]
  if {$cell in [list $bank_macro $code_macro]} {
    dict set memory_pins $name $times
    continue
  }
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict for {clock corners} $times {
    dict set registers $clock $name [list [region_of $x] $corners]
  }
}

# Report
puts "clock: $::env(DEF)"
puts "clock: parasitics $parasitics"
foreach clock $clocks {
  set port [$block findNet $clock]
  set buffers [expr {$port eq "NULL" ? 0 : [tree_cells $port]}]
  puts "clock: $clock has [expr {[dict exists $registers $clock] ? [dict size [dict get $registers $clock]] : 0}] registers and $buffers buffers and inverters in its tree"
  if {$buffers == 0} {
    puts "clock: note: $clock has no clock tree, so its arrivals are those of the unbuffered net"
  }
}
puts ""
puts [format "%-9s %-6s %-10s %9s %8s %8s %8s %8s" Clock Corner Region Registers Min Mean Max Skew]
set skews [dict create]
foreach clock $clocks {
  foreach corner {slow fast} {
    set groups [dict create all {}]
    if {[dict exists $registers $clock]} {
      dict for {name entry} [dict get $registers $clock] {
        lassign $entry region corners
        if {![dict exists $corners $corner]} continue
        dict lappend groups all [dict get $corners $corner]
        dict lappend groups $region [dict get $corners $corner]
      }
    }
    set order [list all]
    if {$clock eq "clk"} {
      set order [concat [lmap region $regions {lindex $region 0}] all]
    }
    foreach region $order {
      if {![dict exists $groups $region]} continue
      set figures [stats [dict get $groups $region]]
      if {![llength $figures]} continue
      puts [format "%-9s %-6s %-10s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner $region {*}$figures]
      if {$region eq "all"} {
        dict set skews $clock $corner [lindex $figures end]
      }
    }
  }
}

# Memory clocks against their own lane's registers
puts ""
puts [format "%-48s %-5s %8s %8s %8s %8s %8s %8s" Memory Lane "Slow at" "Lane" "Early" "Fast at" "Lane" "Early"]
set early [dict create slow {} fast {}]
set missing {}
foreach bank [lsort -dictionary -index 1 $banks] {
  lassign $bank name lane prefix
  set row [list $name $lane]
  foreach corner {slow fast} {
    set lane_times {}
    if {[dict exists $registers clk]} {
      dict for {register entry} [dict get $registers clk] {
        if {[string first $prefix $register] == 0 && [dict exists [lindex $entry 1] $corner]} {
          lappend lane_times [dict get [lindex $entry 1] $corner]
        }
      }
    }
    set pin_name [string map {\\ ""} $name]
    if {![dict exists $memory_pins $pin_name clk $corner] || ![llength $lane_times]} {
      lappend missing "$name at $corner"
      lappend row - - -
      continue
    }
    set at [dict get $memory_pins $pin_name clk $corner]
    set mean [lindex [stats $lane_times] 2]
    set offset [expr {$mean - $at}]
    dict lappend early $corner $offset
    lappend row [format %.3f $at] [format %.3f $mean] [format %.3f $offset]
  }
  puts [format "%-48s %-5s %8s %8s %8s %8s %8s %8s" {*}$row]
}
puts "clock: Early is the mean arrival at the lane's registers (the code feed's, for the code RAM) less the memory's."

# Limits
set failed 0
foreach clock $clocks {
  if {[dict exists $skews $clock slow]} {
    set skew [dict get $skews $clock slow]
    result clock_skew_$clock [expr {$skew < $skew_limit}] [format %.3f $skew] $skew_limit
  } else {
    puts "clock: ERROR: no register of $clock has an arrival at the slow corner"
    result clock_skew_$clock 0 unread $skew_limit
  }
}
foreach name $missing {
  puts "clock: ERROR: no arrival for $name"
}
set slow [dict get $early slow]
set fast [dict get $early fast]
if {[llength $missing] || [llength $slow] != [llength $banks]} {
  result bank_early_slow 0 unread $early_min..$early_max
  result bank_early_fast 0 unread $early_fast_min
} else {
  set low [tcl::mathfunc::min {*}$slow]
  set high [tcl::mathfunc::max {*}$slow]
  result bank_early_slow [expr {$low >= $early_min && $high <= $early_max}] \
    [format %.3f..%.3f $low $high] $early_min..$early_max
  set low [tcl::mathfunc::min {*}$fast]
  result bank_early_fast [expr {$low >= $early_fast_min}] [format %.3f $low] $early_fast_min
}
exit $failed

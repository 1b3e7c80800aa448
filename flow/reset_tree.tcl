# Reset trees, sourced by the placement once the cells stand where the timing-driven placement put them
#
# Each domain's synchronized reset reaches its registers' clears through a tree of our own, built
# like a clock tree. The registers are split in halves until no group holds more than eight, one
# buffer sits at the middle of each group, and the buffers are grouped again in the same way, level
# by level up to the synchronizer's select mux. Every clear is then the same number of levels from
# the root. Electrical repair leaves the tree alone: it would otherwise cut every long reset net into
# short pieces against crosstalk, which made chains of 30 to 40 buffers and ate the recovery margin.
# The upper levels get strong drivers and double spacing instead.

set db [ord::get_db]
set reset_units {u_core_reset u_smp_reset u_ring_reset}
set reset_fanout 8

# Buffer by level, leaves first; the last one serves every level above
set reset_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Levels from this one up are long wires across the bands
set wide_level 2
create_ndr -name reset_spacing -spacing {Metal2:Metal5 *2}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# The synchronizer's select mux, fed by its second stage
proc reset_root {unit} {
  set stage ""
  foreach inst [$::block getInsts] {
    if {[string match "$unit.second_stage*" [plain_name $inst]]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    error "no second stage found for $unit"
  }
  set nets [list [[$stage findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} {
        return [$inst findITerm X]
      }
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "no select mux found behind [plain_name $stage]"
}

# A buffer never stands on a memory: a spot inside one, or within 10 um of it, moves to the nearer
# of the memory's top and bottom edges, where the bands are
proc free_spot {x y} {
  set halo [expr {10 * $::dbu}]
  foreach box $::memory_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $halo && $x < $x_max + $halo && $y > $y_min - $halo && $y < $y_max + $halo} {
      set y [expr {$y - $y_min < $y_max - $y ? $y_min - $halo : $y_max + $halo}]
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $size, by halving across the wider side. The first half takes whole groups, so
# that no more groups come out than the count needs. A group with members on both sides of the
# middle bank row is first split there, so that no net crosses the row to serve both bands.
proc split_groups {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set north [lsearch -all -inline -index 3 $nodes 1]
  if {[llength $north] > 0 && [llength $north] < $count} {
    return [concat [split_groups $north $size] [split_groups [lsearch -all -inline -index 3 $nodes 0] $size]]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_groups [lrange $sorted $first end] $size]]
}

# A node is {x y pin side}, side 1 above the middle of the core
proc node {x y pin} {
  return [list $x $y $pin [expr {$y > $::core_middle}]]
}

set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_middle [[$block getCoreArea] yCenter]
set tree_nets {}

foreach unit $reset_units {
  set root [reset_root $unit]
  set root_net [$root getNet]

  # Loads, and whatever buffers stand between them and the mux
  set sinks {}
  set old_buffers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  # Levels, from the clears up
  set nodes [lmap iterm $sinks {node {*}[centre $iterm] $iterm}]
  set level 0
  set count 0
  while {[llength $nodes] > 1} {
    set master [$db findMaster [lindex $reset_masters [expr {min($level, [llength $reset_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [split_groups $nodes $reset_fanout] {
      set x 0
      set y 0
      foreach node $group {
        incr x [lindex $node 0]
        incr y [lindex $node 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name "reset_${unit}_${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      lassign [free_spot $x $y] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $site_height / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      foreach node $group {
        [lindex $node 2] connect $net
      }
      lappend next [node $x $y [$buffer findITerm A]]
      lappend tree_nets $name
      if {$level >= $wide_level} {
        assign_ndr -ndr reset_spacing -net $name
      }
      incr index
      incr count
    }
    set nodes $next
    incr level
  }
  # The select mux stands beside the top buffer, so that the tree's root is where its loads are
  set top [[lindex $nodes 0 2] getInst]
  [lindex $nodes 0 2] connect $root_net
  lassign [$top getLocation] x y
  [$root getInst] setLocation [expr {$x + [[$top getMaster] getWidth]}] $y
  puts [format "Reset tree of %s: %d clears, %d levels, %d buffers (%d taken out)" \
    $unit [llength $sinks] $level $count [llength $old_buffers]]
}

# Repeaters
# A long branch of the upper levels gets a chain of its own, one strong buffer every 500 um along
# the way to its load, so that its edges stay sharp and a switching neighbour cannot flip it.
set repeater_pitch [expr {500 * $dbu}]
set repeater [$db findMaster [lindex $reset_masters end]]
set repeated 0
foreach name $tree_nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$block findNonDefaultRule reset_spacing] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  lassign [centre $driver] x0 y0
  foreach load $loads {
    lassign [centre $load] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $repeater_pitch)) - 1}]
    if {$count < 1} continue
    $load disconnect
    set from $net
    for {set step 1} {$step <= $count} {incr step} {
      # Along x first, then y
      set along [expr {double($step) / ($count + 1) * $length}]
      set dx [expr {abs($x1 - $x0)}]
      if {$along <= $dx} {
        set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $dx)}]
      }
      set chain "${name}_repeat_${repeated}_$step"
      set buffer [odb::dbInst_create $block $repeater "${chain}_buffer"]
      lassign [free_spot $x $y] x y
      $buffer setLocation [expr {$x - [$repeater getWidth] / 2}] [expr {$y - $site_height / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $from
      set from [odb::dbNet_create $block $chain]
      [$buffer findITerm X] connect $from
      assign_ndr -ndr reset_spacing -net $chain
      lappend tree_nets $chain
    }
    $load connect $from
    incr repeated
  }
}
puts "Reset tree repeaters: $repeated long branches"

set_dont_touch [get_nets $tree_nets]

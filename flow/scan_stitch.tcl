# Scan chains by location, after the first global placement.
# The core chains are cut at equal lengths from one path through the columns and the east end, and
# the sample and ring domains have one each. A chain never changes clock, since the library has no
# lockup latch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  while {true} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      error "clock net [$net getName] is driven by [[$inst getMaster] getName] [$inst getName]"
    }
    set net [$input getNet]
  }
}

# Output net of a register, made if the register's Q is not used
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Cells left without loads once a tie is cut off, back to the tie cell
proc remove_dead {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer instances, from the RTL
set sync_modules {acq_sync acq_reset_sync acq_reset_flag}
set sync_names {}
set rtl_list [open $::env(RTL_LIST)]
set rtl_files [split [read $rtl_list] "\n"]
close $rtl_list
foreach file $rtl_files {
  set file [string trim $file]
  if {![regexp {\.s?v$} $file]} continue
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  foreach {match module name} [regexp -all -inline \
      {\m(acq_sync|acq_reset_sync|acq_reset_flag)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
    if {[lsearch -exact $sync_modules $name] < 0} {
      lappend sync_names $name
    }
  }
}
set sync_names [lsort -unique $sync_names]
if {[llength $sync_names] == 0} {
  error "the RTL instantiates no synchronizer"
}

# Columns from the banks' places; the east end lies past the last bank
set bank_x {}
set bank_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    lappend bank_x [[$inst getBBox] xMin]
    set bank_width [[$inst getMaster] getWidth]
  }
}
set bank_x [lsort -integer -unique $bank_x]
set east_end [expr {[lindex $bank_x end] + $bank_width}]

# Columns meet in the middle of the gaps
proc column_of {x} {
  global bank_x bank_width east_end
  if {$x >= $east_end} {
    return east
  }
  set column 0
  foreach left [lrange $bank_x 1 end] {
    if {$x < ($left + [lindex $bank_x $column] + $bank_width) / 2} break
    incr column
  }
  return $column
}

# Registers by chain, each synchronizer's stages kept together in their own order
set units [dict create]
set sync_groups [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_flops [[$inst getMaster] getName]] < 0} continue
  incr registers
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set name [string map {\\ ""} [$inst getName]]
  set path {}
  set sync ""
  foreach part [split $name .] {
    lappend path $part
    if {[lsearch -exact $sync_names [regsub {\[\d+\]$} $part ""]] >= 0} {
      set sync [join $path .]
      break
    }
  }
  if {$sync ne ""} {
    dict lappend sync_groups "$domain $sync" $inst
  } else {
    dict lappend units $domain [list $inst]
  }
}

# A stage that feeds the next stage's data input directly comes right before it, so no chain ends
# on a first stage and the scan path adds no load to a first stage's output.
dict for {key members} $sync_groups {
  set domain [lindex $key 0]
  set next [dict create]
  set has_previous [dict create]
  foreach from $members {
    set q [[$from findITerm Q] getNet]
    if {$q eq "NULL"} continue
    foreach to $members {
      if {[[$to findITerm D] getNet] eq $q} {
        dict set next $from $to
        dict set has_previous $to 1
      }
    }
  }
  foreach inst $members {
    if {[dict exists $has_previous $inst]} continue
    set unit [list $inst]
    while {[dict exists $next [lindex $unit end]]} {
      lappend unit [dict get $next [lindex $unit end]]
    }
    dict lappend units $domain $unit
  }
}

# Chains in the order of the scan ports' constraints: the core chains from the west, then the
# sample and ring domains
foreach domain {clk smp_clk ring_clk} {
  if {![dict exists $units $domain]} {
    error "no register on $domain"
  }
}
foreach domain [dict keys $units] {
  if {$domain ni {clk smp_clk ring_clk}} {
    error "registers on $domain, which has no scan chain"
  }
}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set core_chains [expr {$ports - 2}]
if {$core_chains < 1} {
  error "$ports scan ports leave no chain for the core"
}

# Serpentine through 20 um stripes, east to west in the first stripe. Upward or downward, as given,
# so that one area can end where the next begins.
set stripe [expr {20 * $dbu}]
proc serpentine {list upward} {
  global stripe
  set keyed {}
  foreach unit $list {
    lassign [center [lindex $unit 0]] x y
    set row [expr {$upward ? $y / $stripe : -($y / $stripe)}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $along $unit]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Core registers by area: the columns from the west, then the east end
set areas [dict create]
set columns [llength $bank_x]
for {set column 0} {$column < $columns} {incr column} {
  dict set areas $column {}
}
dict set areas east {}
foreach unit [dict get $units clk] {
  dict lappend areas [column_of [lindex [center [lindex $unit 0]] 0]] $unit
}

# The core order runs up one column and down the next, and the core chains are cut from it at
# equal register counts. A chain thus takes one column or the end of one and the start of the
# next, and no chain is much longer than the others.
set core_order {}
set upward 1
dict for {area list} $areas {
  foreach unit [serpentine $list $upward] {
    lappend core_order [list $area $unit]
  }
  set upward [expr {!$upward}]
}
set core_registers [llength [concat {*}[dict get $units clk]]]

set ordered [dict create]
set areas_of [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set ordered "clk $chain" {}
  dict set areas_of "clk $chain" {}
}
set count 0
foreach item $core_order {
  lassign $item area unit
  set middle [expr {$count + [llength $unit] / 2.0}]
  set chain [expr {min(int($middle * $core_chains / $core_registers), $core_chains - 1)}]
  dict lappend ordered "clk $chain" $unit
  if {[lindex [dict get $areas_of "clk $chain"] end] ne $area} {
    dict lappend areas_of "clk $chain" $area
  }
  incr count [llength $unit]
}
foreach domain {smp_clk ring_clk} {
  dict set ordered $domain [serpentine [dict get $units $domain] 1]
  dict set areas_of $domain {}
}
dict for {chain list} $ordered {
  if {[llength $list] == 0} {
    error "chain $chain holds no register"
  }
}

# Stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts "Scan chains"
set index 0
set stitched 0
dict for {chain list} $ordered {
  set flops [concat {*}$list]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set wire 0
  set previous ""
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    set old [$scan_data getNet]
    if {$old ne "NULL"} {
      $scan_data disconnect
      remove_dead $old
    }
    $scan_data connect $net
    set net [q_net $inst]
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
    puts $chain_file "$index [$inst getName]"
    incr stitched
  }

  # The chain's last register takes the place of the tie on scan_out
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead $old
  }
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm X] connect $net
  }
  $scan_out connect $net

  set where [lmap area [dict get $areas_of $chain] {expr {$area eq "east" ? "east end" : "column $area"}}]
  puts [format "  scan_in\[%d\] -> scan_out\[%d\]  %-9s %-22s %6d registers  %8.0f um" \
    $index $index $chain [join $where ", "] [llength $flops] [expr {$wire / double($dbu)}]]
  incr index
}
close $chain_file

if {$stitched != $registers} {
  error "$stitched of $registers registers stitched"
}

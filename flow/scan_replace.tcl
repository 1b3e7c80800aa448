# Scan flops and test-enabled clock gates in place of the plain cells.
# This runs before the outline is sized, so that it counts the larger cells, and well before the
# grid is built, since the kit's own scan replacement crashes once the grid exists.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_slgcp_1}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# The twin keeps the name, place and every connection; the scan data input waits for stitching.
set swapped [dict create]
foreach inst $plain {
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  set twin [$db findMaster [dict get $scan_twin $from]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  dict incr swapped "$from -> [$twin getName]"
}

# Every scan enable of a register, also of those that synthesis chose as scan cells, and of the
# swapped clock gates on scan_en. Gates that the RTL instantiates keep their own test enable.
set enabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_cells $master] < 0} continue
  if {$master eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne "NULL"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
  }
  incr enabled
}

# No plain register may remain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl)} $master]} {
    error "register $master [$inst getName] has no scan twin"
  }
}

puts "Scan replacement"
dict for {swap count} $swapped {
  puts [format "  %-36s %6d" $swap $count]
}
puts [format "  %-36s %6d" "cells on scan_en" $enabled]

# Picture of the ECO's cells on the final layout, in openroad with QT_QPA_PLATFORM=offscreen:
# DEF, CELLS (one instance name a line) and IMAGE in; the view is the cells' bounding box and a
# margin around it

source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# ECO cells highlighted, and the box around them
set list [open $::env(CELLS)]
set names [split [string trim [read $list]] "\n"]
close $list
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
set found 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(DEF)"
  }
  incr found
  set box [$inst getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
puts "ECO cells: $found, in ([expr {$xmin / $dbu}] [expr {$ymin / $dbu}]) to ([expr {$xmax / $dbu}] [expr {$ymax / $dbu}]) um"

gui::set_display_controls "Nets/*" visible false
set margin [expr {40 * $dbu}]
set area [list [expr {($xmin - $margin) / $dbu}] [expr {($ymin - $margin) / $dbu}] \
  [expr {($xmax + $margin) / $dbu}] [expr {($ymax + $margin) / $dbu}]]
set width 700
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -area $area -width $width $::env(IMAGE)

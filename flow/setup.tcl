# Design and libraries, read at the start of each stage

source [file join [file dirname [info script]] views.tcl]

define_corners slow fast
dict for {corner files} $liberty {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Restricted library
set dont_use_cells {}
set list_file [open $::env(DONT_USE_FILE)]
foreach line [split [read $list_file] "\n"] {
  if {[string match "#*" $line]} continue
  lappend dont_use_cells {*}$line
}
close $list_file
set_dont_use $dont_use_cells

# Wire estimates from the platform's layer values, which are matched to its extraction rules. The
# technology LEF's own values read the east end's long routes about 2 ns short of the extraction.
source $platform/setRC.tcl

# Metal1 carries the rails and cell pins, so routing starts on Metal2.
# TopMetal1 holds the block's grid and TopMetal2 belongs to the chip.
set signal_layers Metal2-Metal5
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers
}

# Layout picture from a DEF, in openroad with QT_QPA_PLATFORM=offscreen: DEF in, IMAGE out

source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps and their pins would cover the cells
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)

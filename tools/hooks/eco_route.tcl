# ECO routing with laypnr's own finish: the router lays the changed nets without its rounds of
# search and repair, which push neighbouring wires aside, and finish_route then mends the
# violations that are left, each where it lies. That first pass leaves the antenna cure of some
# changed nets undone, and one more pass of the router cures them.
detailed_route -output_drc $::eco_drc_report -droute_end_iter 0 -verbose 1
set left [finish_route]
for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
  detailed_route -output_drc $::eco_drc_report -droute_end_iter 0 -verbose 1
  set left [finish_route]
}

# Where finish_route leaves a violation, the nets in it lose their wires and the
# router lays them again with a few rounds of repair
for {set pass 0} {$pass < 3 && $left > 0} {incr pass} {
  set report [open $::eco_drc_report]
  set nets [dict create]
  foreach line [split [read $report] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $report
  puts "Violations left on [dict keys $nets], which are routed again"
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::eco_drc_report -droute_end_iter [expr {4 * ($pass + 1)}] -verbose 1
  set left [finish_route]
}
if {$left > 0} {
  error "$left routing violations left after finish_route"
}
set faults [check_antennas]
if {$faults > 0} {
  error "$faults nets break an antenna rule after the ECO's routing"
}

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
if {$left > 0} {
  error "$left routing violations left after finish_route"
}
set faults [check_antennas]
if {$faults > 0} {
  error "$faults nets break an antenna rule after the ECO's routing"
}

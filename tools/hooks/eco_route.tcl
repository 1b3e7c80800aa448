# ECO routing with laypnr's own finish: the router lays the changed nets without its rounds of
# search and repair, which push neighbouring wires aside, and finish_route then mends the
# violations that are left, each where it lies
detailed_route -output_drc $::eco_drc_report -droute_end_iter 0 -verbose 1
set left [finish_route]
if {$left > 0} {
  error "$left routing violations left after finish_route"
}

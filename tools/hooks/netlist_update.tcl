# Functional ECO with the layout tool's own netlist update: registers, macros and ports take the
# signals of the new netlist, cells that still serve stay, and new cells get a place near their
# logic, not yet a legal one. The nets that it changes lose their detailed wires.
set ::eco_changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "Netlist update: $::eco_changed_nets nets with other pins"

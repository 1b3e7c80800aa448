# Clock arrival at every register and memory clock pin of the final layout, both corners, on the
# hand-off SPEF, first without the closure's drivers (as the views are written), then with them
source [file join [file dirname [info script]] views.tcl]
define_corners slow fast
dict for {corner files} $liberty {
  foreach file $files { read_liberty -corner $corner $file }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc summary {out label data} {
  dict for {clock pins} $data {
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e9}] }
      }
      set n [llength $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
      puts $out [format "%-16s %-8s %-5s %6d %.3f %.3f %.3f" $label $clock $corner $n $low $mean $high]
    }
  }
}

set out [open $::env(OUTPUT) w]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set everything [::clock_arrival::latencies {}]
summary $out registers $registers
summary $out all $everything
dict for {clock pins} $everything {
  dict for {pin corners} $pins {
    if {[dict exists $registers $clock $pin]} continue
    puts $out [format "memory %-8s %s slow %.3f fast %.3f" $clock [get_full_name $pin] \
      [expr {[dict get $corners slow] * 1e9}] [expr {[dict get $corners fast] * 1e9}]]
  }
}
flush $out

# The closure's drivers, as acq_common.sdc sets them outside the hand-off
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk smp_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
summary $out registers_driver [::clock_arrival::latencies [::clock_arrival::macros]]
close $out

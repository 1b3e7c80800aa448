# Power of each instance of the routed block on the sustained workload, typical corner

source [file join [file dirname [info script]] views.tcl]
set out_dir $::env(POWER_DIR)
file mkdir $out_dir

# Typical views, cells first
read_liberty [kit_view lib sg13g2_stdcell sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty $sram_lib/${bank_macro}_typ_1p20V_25C.lib
read_liberty $sram_lib/${code_macro}_typ_1p20V_25C.lib
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Clocks and port loads of the functional mode, with the built trees
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Pin activity over the power window, in transitions per second and share of time high, from the
# gate-level simulation. Only its table is read, and the activity is set here in the timer's units.
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file

proc activity_name {object} {
  return [string map {\\ "" / .} [get_full_name $object]]
}

set time_unit [sta::time_ui_sta 1.0]
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
  }
}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
  }
}

# The timer keeps its own activity on the ungated clock network, two edges a period. That must
# agree with the simulation to 0.1%, and a pin with neither stops the run.
set sources [dict create]
set clock_error 0.0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
    continue
  }
  lassign [get_property $pin activity] density duty source
  dict incr sources $source
  if {$source eq "clock"} {
    set name [activity_name $pin]
    if {![info exists ::so::activity($name)]} {
      error "no simulated activity for clock pin $name"
    }
    set simulated [lindex $::so::activity($name) 0]
    set clock_error [expr {max($clock_error, abs($density - $simulated) / $simulated)}]
  } elseif {$source ne "user"} {
    error "no simulated activity for [activity_name $pin]"
  }
}
puts "Pin activity by source: $sources"
puts [format "Clock network against the simulation: %.2e at most, relative" $clock_error]
if {$clock_error > 1e-3} {
  error "the clock network's activity differs from the simulation"
}

report_power -digits 4

# Registers, clock network and macros, as the power groups count them
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set scene [sta::cmd_scene]
set flops {}
set table [open $out_dir/instances.tsv w]
puts $table [join {instance cell register clock macro internal_w switching_w leakage_w} \t]
set total {0.0 0.0 0.0}
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
  if {[dict exists $registers $name] && !$clock && !$macro} {
    lappend flops $inst
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set total [lmap sum $total value [list $internal $switching $leakage] {expr {$sum + $value}}]
  puts $table [join [list [plain_name $name] [get_name $cell] [dict exists $registers $name] $clock $macro \
    $internal $switching $leakage] \t]
}
close $table
puts [format "Instances: internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
  {*}[lmap value $total {expr {$value * 1e3}}]]

# Power of each flip-flop again with its clock pin held still, which leaves its clock pin's share
# as the difference. The clocks go first, because the timer keeps its own activity on their network.
delete_clock [all_clocks]
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      set_power_activity -pins $pin -density 0 -duty 0
    }
  }
}
set table [open $out_dir/flops_still.tsv w]
puts $table [join {instance internal_w switching_w leakage_w} \t]
foreach inst $flops {
  puts $table [join [list [plain_name [get_full_name $inst]] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

# Signal nets with their driver and loads, for the grouping by connectivity
set nets [open $out_dir/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      lappend loads [$bterm getName]
    }
  }
  puts $nets [join [list [plain_name [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $nets

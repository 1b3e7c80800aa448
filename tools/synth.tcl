# Flat synthesis at the slow corner, run by tools/synth.mk

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "expected key=value, got '$word'"
    }
    set option($key) $value
}
set out $option(out)
file mkdir $out

# Slow corner, standard cells first because the first library sets the units
set pdk /opt/pdk/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef

# Approved cells only
set barred {}
set list [open kit/dont_use.txt]
foreach line [split [read $list] \n] {
    if {[string match "#*" [string trim $line]]} continue
    lappend barred {*}$line
}
close $list

# Scan flops come in with scan insertion and the delay cell is kept for hold repair
lappend barred sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1
set_dont_use $barred

# The library marks its clock gates dont_use, and ours is on the approved list
unset_dont_use sg13g2_slgcp_1
set_thread_count $option(threads)

# RTL in the order of the file list
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend sources $line
}
close $list
read_rtl -top $option(top) -parameter LANES=$option(lanes) {*}$sources

# Registers keep their names so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates come from the RTL alone. Gates added here covered only 33 bits of the sample
# domain's counters and left the equivalence proof without an answer.
set_clock_gating -off
read_sdc -read_dir /opt/signoff $option(sdc)

# Cell derate 5% over the layout's, for what placement and wires lose beyond the estimate
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages
write_hints $out/stages

# Reports at the constraints' own derate
set_timing_derate -late 1.05 -cell_delay
report_results > $out/results.txt
report_checks -path_count 50 > $out/checks.txt
report_estimate -path_count 20 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$option(top).v

# Derates, drive, load and port budgets shared by every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
# The hand-off timing views leave the drivers out, because a timing model would count the clock
# port's driver into every arc and the chip's own drivers are timed at the top.
if {![info exists ::handoff_views] || !$::handoff_views} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk smp_clk ring_clk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Peak report link, north edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.5 [get_ports pk_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports pk_ready]
set_output_delay {*}$core_edge -max 3.5 [get_ports {pk_valid pk_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pk_valid pk_data[*]}]

# Register ring, in on the south edge and out on the north edge
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 16.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 16.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out[*]}]

# Samples, west edge
set sample_edge [at_mean_arrival smp_clk]
set_input_delay {*}$sample_edge -max 27.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$sample_edge -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]

# Clock domain crossings and asynchronous inputs

# Every crossing below is a synchronizer or data that a synchronized level qualifies, so only its
# spread matters. Each gets one core period, measured without clock latency, and no hold check.
set crossing_bound 7.692

# Resets
# The raw resets assert asynchronously. Each reaches its own synchronizer and the capture flops of
# its status flags in the other domains, and in test mode every register of its domain.
set resets [get_ports {rst_n smp_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Sample block hand-off
# The request level from the sample domain meets its synchronizer in the core.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_smp_front.request$*}] -to [get_cells {u_smp_front.u_request_sync.first_stage*}]
set_false_path -hold \
    -from [get_cells {u_smp_front.request$*}] -to [get_cells {u_smp_front.u_request_sync.first_stage*}]

# The acknowledge level from the core meets its synchronizer in the sample domain.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_smp_front.acknowledge$*}] -to [get_cells {u_smp_front.u_acknowledge_sync.first_stage*}]
set_false_path -hold \
    -from [get_cells {u_smp_front.acknowledge$*}] -to [get_cells {u_smp_front.u_acknowledge_sync.first_stage*}]

# The buffer choice, block numbers and block buffers stand still while the request is high, and the
# core copies them only after it has seen the request.
set held_block [get_cells {u_smp_front.read_pointer* u_smp_front.number_* u_smp_front.buffer_*}]
set block_copy [get_cells {u_smp_front.copy_select* u_smp_front.blk_number* u_smp_front.copy[*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_block -to $block_copy
set_false_path -hold -from $held_block -to $block_copy

# Ring commands to the core
# The command request level meets its synchronizer in the core.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_ring_node.cmd_req*}] -to [get_cells {u_cfg.u_request_sync.first_stage*}]
set_false_path -hold \
    -from [get_cells {u_ring_node.cmd_req*}] -to [get_cells {u_cfg.u_request_sync.first_stage*}]

# The command, its code word and the ring configuration are held while the request is high, and
# the core takes them only after it has seen the request.
set held_command [get_cells {u_ring_node.cmd_kind* u_ring_node.cmd_code_addr* u_ring_node.cmd_code_data*
                             u_ring_node.cfg_mode* u_ring_node.cfg_coh_m1* u_ring_node.cfg_nc_m1*
                             u_ring_node.cfg_freq* u_ring_node.cfg_phase*}]
set command_copy [get_cells {u_cfg.kind* u_cfg.wr_addr* u_cfg.wr_data*
                             u_cfg.mode* u_cfg.coh_m1* u_cfg.nc_m1* u_cfg.cfg_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_command -to $command_copy
set_false_path -hold -from $held_command -to $command_copy

# Core status to the ring
# The acknowledge, search active and code dropped levels meet their synchronizer in the ring domain.
set core_levels [get_cells {u_cfg.cmd_ack* u_cfg.code_dropped* u_seq.core_active*}]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $core_levels -to [get_cells {u_ring_node.u_core_sync.first_stage*}]
set_false_path -hold \
    -from $core_levels -to [get_cells {u_ring_node.u_core_sync.first_stage*}]

# The results stand still while the search active level is low, and the ring copies them only
# after it has seen that level low.
set held_results [get_cells {u_seq.res_* u_sorter.top_value* u_sorter.top_lane* u_sorter.top_hyp* u_sorter.noise[*}]
set result_copy [get_cells {u_ring_node.result_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_results -to $result_copy
set_false_path -hold -from $held_results -to $result_copy

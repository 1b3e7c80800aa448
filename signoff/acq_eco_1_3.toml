# Release 1.3: blocks discarded while a report waits and the ring's result copy held against a core
# reset, as an ECO on release 1.2's routed layout. Every goal, mode, crossing, power window and
# setting of signoff/acq.toml is repeated here, and the ECO's own targets follow them.
include = ["signoff/acq.limits.toml", "signoff/acq_power.toml"]
name = "acq-eco-1-3"
design = "eco/release_1_3/design.json"
patience = 3

[files]
synth = "build/eco_1_3/synth/acq.v"
def = "build/eco_1_3/6_final.def"
gds = "build/eco_1_3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

# The release leaves the kit's extra rules out over 10,000 cells, and they run on one core for
# most of an hour here
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# Power over the search of the sustained workload, without the set-up before it
[power]
from_ns = "search_start_ns"
to_ns = "search_end_ns"

# the chip grid takes 1% of the 3% static drop, so the block keeps 2%
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Power limit of the specification on the sustained workload, over the window above
[[goal]]
figure = "power_mw"
max = 140.0

# In functional mode the scan ports keep the shift budget's share of their chain's clock period
# (16 of 40 ns), so that every port is timed. The scan outputs are false paths in this mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The sorter's lists are arrays inside a generate block, and each lane's tail and the peak list
# reach other units through aliases (head_value, peak_value), whose names the RTL reader gives to
# the registers where synthesis keeps the arrays' own. Equivalence of the final netlist with the
# RTL (make equiv-final) proves these registers.
[[retimed]]
registers = ["u_sorter.*", "peak_value*", "peak_lane*", "peak_hyp*"]
reason = "the sorter's list and peak registers are named by their aliases in the RTL reader; make equiv-final proves them"

# The sorter cases, in which one lane holds nearly all of the eight peaks, run on the same bench
# through the slots of its wrap test
[[extra_bench]]
top = "acq_tb"
files = ["build/eco_1_3/tree/tb/acq_tb_pkg.sv", "build/eco_1_3/tree/tb/acq_tb_if.sv", "build/eco_1_3/tree/tb/acq_tb.sv"]
inc = ["build/eco_1_3/tree/tb"]
plusargs = ["+cases=build/eco_1_3/tree/tests/cases_sorter +test=wrap"]

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_front.request"]
to = ["u_smp_front.u_request_sync.first_stage"]
reason = "block request level from the sample domain, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_front.acknowledge"]
to = ["u_smp_front.u_acknowledge_sync.first_stage"]
reason = "block acknowledge level from the core, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cmd_req"]
to = ["u_cfg.u_request_sync.first_stage"]
reason = "command request level from the ring, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cmd_ack", "u_cfg.code_dropped", "u_seq.core_active"]
to = ["u_ring_node.u_core_sync.first_stage"]
reason = "command acknowledge, code write dropped and search active are independent core levels"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_smp_front.read_pointer", "u_smp_front.number_0", "u_smp_front.number_1",
        "u_smp_front.buffer_0", "u_smp_front.buffer_1"]
to = ["u_smp_front.copy_select", "u_smp_front.blk_number", "u_smp_front.copy"]
reason = "the sample domain holds the buffer choice, block numbers and buffers while the request is high, and the core loads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_kind", "u_ring_node.cmd_code_addr", "u_ring_node.cmd_code_data"]
to = ["u_cfg.kind", "u_cfg.wr_addr", "u_cfg.wr_data"]
reason = "the ring holds the command and its code word while the request is high, and the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_mode", "u_ring_node.cfg_coh_m1", "u_ring_node.cfg_nc_m1",
        "u_ring_node.cfg_freq", "u_ring_node.cfg_phase"]
to = ["u_cfg.mode", "u_cfg.coh_m1", "u_cfg.nc_m1", "u_cfg.cfg_data"]
reason = "the ring refuses configuration writes while ACTIVE, and the core copies the registers only after a START that came through the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_seq.res_outcome", "u_seq.res_sat", "u_seq.res_first", "u_seq.res_blocks_m1",
        "u_sorter.top_value", "u_sorter.top_lane", "u_sorter.top_hyp", "u_sorter.noise"]
to = ["u_ring_node.result_*"]
reason = "the core holds its results while the search active level is low until a core reset clears them, and the ring's snapshot clock gate opens only after the synchronized level has fallen. ACTIVE falls three ring cycles after the copy, longer than the two edges in which a core reset reaches the core reset flag, and a flag seen before then records CORE_RESET with zero results over a copy that the reset may have torn"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released through the core reset synchronizer, and sets the ring domain's core reset flag"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "released through the sample reset synchronizer, and sets the core and ring domains' sample reset flags"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "released through the ring reset synchronizer, and sets the core domain's ring reset flag"

[[crossing]]
scheme = "other"
from = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every register's clear directly"

# Abstract and timing views for the neighbouring blocks, written by make handoff and copied by
# make views
[[rebuilt]]
committed = "views/acq.lef"
built = "build/eco_1_3/handoff/acq.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco_1_3/handoff/*.lib"

# The ECO starts from release 1.2's final layout as make rebuilds it. The new bit of the ring node's end
# count is a sink of the ring clock's tree, and the netlist update removes cells that no longer serve.
# The fill is placed again around the new cells, which the check does not count as a change.
[frozen]
start = "build/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring_node.end_count*", "_106871_", "_114885_", "_114888_", "_114889_", "_114894_", "_138881_", "_138882_"]
reason = "the new end count bit is a sink of the ring clock's tree, and the netlist update removes seven cells of the old discard and end count logic that no longer serve"

# ECO targets: no released cell moves, and the cells added and nets routed again stay within twice
# the estimate from the RTL change (30 cells and 60 nets)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 120

# Setup in func at the slow corner keeps a tenth of the period
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.77

# Windows of the release: hold, and the core clock's skew
[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_skew_ns"
max = 0.35

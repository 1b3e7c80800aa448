# Badgerhole-ACQ sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size corrected at trial synthesis to about 99,000 cells at 12 lanes;
# the ceiling allows for synthesis settings
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.692

# functional clocks, asynchronous to each other
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 61.095
uncertainty_ns = [0.05, 1.833]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# peak report link, north edge
[[timing.port]]
name = ["pk_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# register ring, in on the south edge and out on the north edge
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# samples, west edge, on the sample clock
[[timing.port]]
name = ["smp_valid", "smp_i*", "smp_q*"]
modes = ["func", "shift"]
input_ns = [0.0, 27.0]

# scan chains while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# clock roots are driven by the chip's clock buffers
[[timing.port]]
name = ["clk", "smp_clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# sustained workload at the nominal sample rate
[[goal]]
figure = "bench_blocks_dropped"
max = 0

[[goal]]
figure = "bench_report_latency_cycles"
max = 1398

# outline fixed at RTL freeze: 62% utilization of the frozen design at 3.5:1,
# core 4,810.08 x 1,375.92 um in a die of 4,825.44 x 1,391.04 um
[[goal]]
figure = "die_area_um2"
max = 6713000

include = "signoff/acq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/acq/synth/acq.v"
def = "build/acq/6_final.def"
gds = "build/acq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# the chip grid takes 1% of the 3% static drop, so the block keeps 2%
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# In functional mode the scan ports keep the shift budget's share of their chain's clock period
# (16 of 40 ns), so that every port is timed. The scan outputs are false paths in this mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Power grid: Metal1 rails and vertical TopMetal1 straps, which are the block's supply pins, with
# horizontal Metal5 straps over the SRAMs. TopMetal2 belongs to the chip and stays empty.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails reach TopMetal1 through via stacks. Metal5 is used over the SRAMs only: straps across
# the bands would run parallel to the Metal1 rails with no upright layer between them, and the grid
# generator cannot join the two.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4: VSS! over the full height, VDD! in the 38.8 um
# at the pin edge and VDDARRAY! above 45.5 um. Straps at a 38 um pitch from 8.9 um put one VDD
# strap into the VDD! band and the others over VDDARRAY!, in either orientation and on both sizes.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 38.0 -offset 8.9
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Kit views read by every stage

# The sign-off command reads the kit through the ORFS platform, whose technology LEF differs from
# the PDK's (TopMetal1 pitch, names of the generated vias), so the layout is made on the same
# views. What the platform lacks comes from the PDK.
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set kit_views $pdk_root/ihp-sg13g2/libs.ref

proc kit_view {kind library name} {
  global platform kit_views
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  return $kit_views/$library/$kind/$name
}

set bank_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set code_macro RM_IHPSG13_1P_256x16_c2_bm_bist

# Scan twin of each register and clock gate that synthesis may use
set scan_twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_lgcp_1 sg13g2_slgcp_1]

set tech_lef [kit_view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lefs [list \
  [kit_view lef sg13g2_stdcell sg13g2_stdcell.lef] \
  [kit_view lef sg13g2_sram $bank_macro.lef] \
  [kit_view lef sg13g2_sram $code_macro.lef]]

# Liberty by corner, cells first. The platform's bank Liberty limits A_DOUT to 6.4e-14 pF, which
# sign-off corrects to the PDK's 0.064 pF, so the SRAM views come from the PDK.
set sram_lib $kit_views/sg13g2_sram/lib
set liberty [dict create \
  slow [list \
    [kit_view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib] \
    $sram_lib/${bank_macro}_slow_1p08V_125C.lib \
    $sram_lib/${code_macro}_slow_1p08V_125C.lib] \
  fast [list \
    [kit_view lib sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib] \
    $sram_lib/${bank_macro}_fast_1p32V_m55C.lib \
    $sram_lib/${code_macro}_fast_1p32V_m55C.lib]]

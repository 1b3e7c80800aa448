include = ["signoff/acq.limits.toml"]
name = "acq"
design = "design.json"
# The deck of 179 rules runs flat on one core and did not end within 180 minutes (patience 3):
# this configuration gives each deck 300 minutes
patience = 5

# the layout under test, build/acq unless given with -D layout=FOLDER
[vars]
layout = "build/acq"

[files]
synth = "build/acq/synth/acq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

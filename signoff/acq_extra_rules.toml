include = ["signoff/acq.limits.toml"]
name = "acq"
design = "design.json"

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

include = "signoff/rce.limits.toml"
name = "rce-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/rce-$variant/synth/rce.v"
def = "build/rce-$variant/place/rce.def"
gds = "build/rce-$variant/final/rce.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

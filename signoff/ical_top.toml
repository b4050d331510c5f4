include = "signoff/ical_top.limits.toml"
design = "design.json"

[files]
synth = "build/ical_top/synth/ical_top.v"
def = "build/ical_top/final/ical_top.def"
gds = "build/ical_top/final/ical_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ical_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ical_top_shift.sdc"]

include = ["signoff/ical_top.limits.toml", "signoff/ical_top.common.toml"]

# the routed block; another layout is judged with -D build=FOLDER
design = "design.json"

[files]
synth = "build/ical_top/synth/ical_top.v"
def = "$build/final/ical_top.def"
gds = "$build/final/ical_top.gds"

[vars]
build = "build/ical_top"
variant = ""
func_sdc = "constraints/ical_top_func.sdc"

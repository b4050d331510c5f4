include = ["signoff/ical_top.limits.toml", "signoff/ical_top.common.toml"]
name = "ical_top-compact"

# the same netlist on the compact outline
design = "design.json"

[files]
synth = "build/ical_top/synth/ical_top.v"
def = "$build/final/ical_top.def"
gds = "$build/final/ical_top.gds"

[vars]
build = "build/ical_top_compact"
variant = "compact"
func_sdc = "constraints/ical_top_func.sdc"

# 80% of release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 2380000

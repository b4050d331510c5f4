include = ["signoff/ical_top_125.limits.toml", "signoff/ical_top.common.toml"]
name = "ical_top_125"

# the 125 MHz speed grade: a netlist of its own on the block's outline
design = "designs/ical_top_125.json"

[files]
synth = "build/ical_top_125/synth/ical_top.v"
def = "$build/final/ical_top.def"
gds = "$build/final/ical_top.gds"

[vars]
build = "build/ical_top_125"
variant = "125"
func_sdc = "constraints/grade125/ical_top_func.sdc"

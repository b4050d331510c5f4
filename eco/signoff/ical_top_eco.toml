include = ["signoff/ical_top.limits.toml", "signoff/ical_top.common.toml"]
name = "ical_top-eco"

# release 1.3: the block after the ECO of eco/, on the patched and resynthesized RTL
design = "build/eco/src/design.json"

[vars]
build = "build/ical_top_eco"
variant = ""
eco = "eco"
spares_used = "--used build/ical_top_eco/eco_spares.txt"

[files]
synth = "build/eco/synth/ical_top.v"
def = "$build/final/ical_top.def"
gds = "$build/final/ical_top.gds"

# release 1.2's routed layout as make rebuilds it, in the DEF that its hashes name;
# the ECO changes metal and via layers only
[frozen]
start = "build/ical_top/final/ical_top.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "metal-only fix of the sequencer port's reset on the spare cells of release 1.2"

# no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# five new nets and the 9 nets whose pins change
[[goal]]
figure = "nets_rerouted"
max = 14

# the spare registers that the ECO made the port's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["spare_35_sdfrbpq_1_0", "spare_35_sdfrbpq_1_1"]
modes = ["func"]
reason = "adc_rst_n released in the seq_clk domain after two seq_clk edges, clearing only the sequencer port registers"

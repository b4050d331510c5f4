include = "signoff/ical_top.limits.toml"
design = "design.json"

# the flow's build folder; another layout is judged with -D build=FOLDER
[vars]
build = "build/ical_top"

[files]
synth = "$build/synth/ical_top.v"
def = "$build/final/ical_top.def"
gds = "$build/final/ical_top.gds"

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

# scan chains are stitched in the layout; the RTL has the ports, outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by placement, so scan_in and scan_out connect only in the layout"

# reserved header bits
[[allow]]
what = "unread_input"
names = ["seq_cmd_data[24]", "seq_cmd_data[25]"]
reason = "bits 25 and 24 of a command word are reserved and ignored by the packet decoder"

# resets: each pin is released through its own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset.stage1_q", "u_adc_reset.stage2_q"]
modes = ["func"]
reason = "asynchronous reset pin of the adc_clk domain, asserted at once and released after two adc_clk edges"

[[crossing]]
scheme = "reset"
from = ["seq_rst_n"]
to = ["u_seq_reset.stage1_q", "u_seq_reset.stage2_q"]
modes = ["func"]
reason = "asynchronous reset pin of the seq_clk domain, asserted at once and released after two seq_clk edges"

# each domain learns of the other's reset through a synchronizer and clears its side of the link
[[crossing]]
scheme = "synchroniser"
from = ["u_seq_reset.stage2_q", "u_link.u_seq_running_sync.stage2_q"]
reason = "reset state of the other domain, used as a synchronous clear of the link in the running domain"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_link.cmd_rptr_q", "u_link.cmd_wptr_q", "u_link.rsp_rptr_q", "u_link.rsp_wptr_q"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

# FIFO words are written in the source domain and read behind the synchronized pointers
[[crossing]]
scheme = "qualified"
from = ["u_link.cmd_word_*", "u_link.rsp_word_*"]
reason = "FIFO storage is read only at addresses that the synchronized write pointer shows as written"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the data slew limit that every mode's constraints set
[timing]
max_slew_ns = 1.2

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_seq_reset.stage1_q", "u_adc_seq_reset.stage2_q"]
modes = ["func"]
reason = "adc_rst_n in the seq_clk domain, asserted at once and released after two seq_clk edges; it clears only the sequencer port's two handshake registers"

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

# the project's own checks, each seen to fail on a damaged copy of what it reads
[[fault]]
name = "clock_tree_small_trunk_buffers"
build = "python3 tests/faults/clock_tree_small_trunk_buffer.py $build/final/ical_top.v"
command = "scripts/check_clock_tree.sh --func-sdc $func_sdc $build/final/ical_top.v $build/handoff/ical_top_slow_1p08V_125C.spef $build/handoff/ical_top_fast_1p32V_m40C.spef"
says = "adc_clk: insertion"
release = true
needs = ["$build/final/ical_top.v", "$build/handoff/ical_top_slow_1p08V_125C.spef", "$build/handoff/ical_top_fast_1p32V_m40C.spef"]

[[fault]]
name = "grid_current_cut_strap"
build = "python3 tests/faults/grid_current_cut_strap.py $build/final/ical_top.def"
command = "python3 scripts/check_grid_current.py --ir $build/grid --def $build/final/ical_top.def"
says = "segments not found in"
release = true
needs = ["$build/final/ical_top.def", "$build/grid/VDD.current.csv", "$build/grid/VSS.current.csv"]

[[fault]]
name = "scan_flush_broken_link"
build = "python3 tests/faults/scan_flush_broken_link.py $build/final/ical_top.v"
command = "scripts/check_scan_flush.sh $build/final/ical_top.v"
says = "never repeats scan_in"
release = true
needs = ["$build/final/ical_top.v"]

[[fault]]
name = "sram_enabled_in_shift"
build = "python3 tests/faults/sram_enabled_in_shift.py $build/final/ical_top.v"
command = "scripts/check_scan_flush.sh $build/final/ical_top.v"
says = "enabled during shift"
release = true
needs = ["$build/final/ical_top.v"]

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/reset_tied_off.py $build/final/ical_top.v"
command = "tools/reset_sim.sh $build/final/ical_top.v"
says = "reads of unknown outputs after reset"
release = true
needs = ["$build/final/ical_top.v"]

# the views check also reads the sign-off timing tables kept beside the build, which a
# fault's copy of a large build leaves out unless they are needed
[[fault]]
name = "moved_abstract_pin"
build = "python3 tests/faults/moved_pin.py $build/handoff/ical_top.lef"
command = "make check_views VARIANT=$variant"
says = "FAIL  pins: adc_chirp on the west Metal3"
release = true
needs = ["$build/handoff/ical_top.v", "$build/handoff/ical_top_slow_1p08V_125C.spef", "$build/handoff/ical_top_fast_1p32V_m40C.spef", "$build/final/ical_top.def",
         "$build/handoff_reference/timing/func/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/func/fast_1p32V_m40C/sta.tsv", "$build/handoff_reference/timing/shift/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/shift/fast_1p32V_m40C/sta.tsv"]

[[fault]]
name = "scaled_model_arc"
build = "python3 tests/faults/scaled_arc.py $build/handoff/ical_top_slow_1p08V_125C.lib"
command = "make check_views VARIANT=$variant"
says = "FAIL  slow: clock-to-output of cor_valid"
release = true
needs = ["$build/handoff/ical_top.v", "$build/handoff/ical_top_slow_1p08V_125C.spef", "$build/handoff/ical_top_fast_1p32V_m40C.spef", "$build/final/ical_top.def",
         "$build/handoff_reference/timing/func/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/func/fast_1p32V_m40C/sta.tsv", "$build/handoff_reference/timing/shift/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/shift/fast_1p32V_m40C/sta.tsv"]

[[fault]]
name = "closing_arc_removed"
build = "python3 tests/faults/closing_arc_removed.py $build/handoff/ical_top_slow_1p08V_125C.lib"
command = "make check_views VARIANT=$variant"
says = "FAIL  slow: closing fall of adc_rst_n to seq_rsp_valid"
release = true
needs = ["$build/handoff/ical_top.v", "$build/handoff/ical_top_slow_1p08V_125C.spef", "$build/handoff/ical_top_fast_1p32V_m40C.spef", "$build/final/ical_top.def",
         "$build/handoff_reference/timing/func/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/func/fast_1p32V_m40C/sta.tsv", "$build/handoff_reference/timing/shift/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/shift/fast_1p32V_m40C/sta.tsv"]

[[fault]]
name = "handoff_sdc_sources_helper"
build = "python3 tests/faults/handoff_sdc_sources_helper.py $build/handoff/ical_top_func.sdc"
command = "make check_views VARIANT=$variant"
says = "FAIL  constraints: ical_top_func.sdc reads no other file"
release = true
needs = ["$build/handoff/ical_top_func.sdc", "$build/handoff/ical_top.v", "$build/handoff/ical_top_slow_1p08V_125C.spef", "$build/handoff/ical_top_fast_1p32V_m40C.spef", "$build/final/ical_top.def",
         "$build/handoff_reference/timing/func/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/func/fast_1p32V_m40C/sta.tsv", "$build/handoff_reference/timing/shift/slow_1p08V_125C/sta.tsv", "$build/handoff_reference/timing/shift/fast_1p32V_m40C/sta.tsv"]

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/spare_removed.py $build/final/ical_top.def"
command = "python3 scripts/check_spares.py --placed $build/7_scan_chains.def --final $build/final/ical_top.def"
says = "spare_02_mux2_1_0 missing"
release = true
needs = ["$build/7_scan_chains.def", "$build/final/ical_top.def"]

[[fault]]
name = "closing_slow_reset_wire"
build = "python3 tests/faults/slow_closing_net.py $build/handoff/ical_top_slow_1p08V_125C.spef"
command = "make check_closing VARIANT=$variant"
says = "CLOSING FAIL the port closes"
release = true
needs = ["$build/final/ical_top.def", "$build/handoff/ical_top_slow_1p08V_125C.spef"]

[[fault]]
name = "reset_tree_small_repeaters"
build = "python3 tests/faults/clock_tree_small_trunk_buffer.py $build/final/ical_top.v reset_trunk_repeater*"
command = "make check_reset_tree VARIANT=$variant"
says = "stands on the way to a region's stage"
release = true
needs = ["$build/final/ical_top.v", "$build/handoff/ical_top_slow_1p08V_125C.spef"]

# the placement gate fails on a single unconstrained endpoint and on an unclocked register
[[fault]]
name = "gate_output_delay_removed"
patch = "tests/faults/gate_output_delay_removed.patch"
command = "make check_gate"
says = "FLOW CHECK FAILED: unconstrained or unclocked endpoints"
release = true

[[fault]]
name = "gate_clock_removed"
patch = "tests/faults/gate_clock_removed.patch"
command = "make check_gate"
says = "FLOW CHECK FAILED: unconstrained or unclocked endpoints"
release = true

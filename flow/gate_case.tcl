# the placement gate on a small case, so that its failure can be shown on a bad input:
# GATE_CASE names a folder with two_flops.v and two_flops.sdc
source flow/settings.tcl
source flow/checks.tcl

set case $::env(GATE_CASE)
read_lef $tech_lef
read_lef $cell_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corners slow].lib
read_verilog $case/two_flops.v
link_design two_flops
read_checked_sdc $case/two_flops.sdc
check_unconstrained
puts "gate: every endpoint of $case is timed"

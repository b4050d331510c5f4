# timing model of one corner, and the abstract, from the routed block
source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
load_stage 14_route_repair [list $corner] 1
read_spef -corner $corner $build_dir/final/$design_top.spef

set handoff $build_dir/handoff
file mkdir $handoff
write_timing_model -library_name ${design_top}_$corner -corner $corner \
  $handoff/${design_top}_[dict get $corners $corner].lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
}

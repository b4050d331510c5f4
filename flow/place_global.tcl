source flow/load.tcl
load_stage 5_power

check_unconstrained
check_macros
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# buffers of timing-driven placement join the supplies too; the cells are not
# on rows yet, so the grid itself is checked after legalization
global_connect
check_supplies {VDD VSS} 0

save_stage 6_place_global
write_verilog $build_dir/6_place_global.v
write_def $build_dir/6_place_global.def

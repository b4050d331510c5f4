source flow/load.tcl
load_stage 11_cts {} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# hold against both corners with a margin; the delay cell is free here
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_supplies {VDD VSS}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "hold: [llength [get_cells -quiet -filter "ref_name == $hold_cell" *]] $hold_cell cells"
save_stage 12_hold

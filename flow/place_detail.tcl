source flow/load.tcl
source flow/reset_tree.tcl
load_stage 7_scan_chains
set_routing_layers -signal $signal_layers -clock $clock_layers

# the adc_clk reset distribution, ahead of the repairs below its stages
build_reset_tree

# a buffer at every switching port, then fan-out and slew, scan_en's buffer
# tree among them
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# long placed wires on late paths, with ideal clocks
repair_timing -setup -skip_pin_swap
repair_slow_stages $slow_stage_window
build_closing_net

detailed_placement
optimize_mirroring
check_placement -verbose

# the spares stay where legalization put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
check_supplies {VDD VSS}

save_stage 8_place_detail

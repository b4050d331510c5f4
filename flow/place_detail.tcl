source flow/load.tcl
source flow/reset_tree.tcl
load_stage 7_scan_chains
set_routing_layers -signal $signal_layers -clock $clock_layers

# the adc_clk reset distribution, ahead of the repairs below its stages
build_reset_tree

# a buffer at every switching port, then fan-out and slew, scan_en's buffer
# tree among them
buffer_ports -inputs -outputs

# an input that placement's repairs left driving a buffer far inside gets a buffer of its
# own beside the pin: some west inputs reached their first buffer over 700 um of wire, which
# the hand-off models cannot show. The wires from the pins to their port buffers are then
# held, so that no repair takes a port buffer away.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / $dbu}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / $dbu}]
    set far 0
    foreach iterm [$net getITerms] {
      lassign [instance_centre [$iterm getInst]] lx ly
      if {[$iterm isInputSignal] && abs($lx - $x) + abs($ly - $y) > $port_reach} {
        set far 1
      }
    }
    if {$far} {
      set loads [get_pins -of_objects [get_nets -of_objects [get_ports [$bterm getName]]] -filter "direction == input"]
      insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
      puts "ports: [$bterm getName] drove a load over $port_reach um away, now a buffer beside the pin"
    }
  }
  $net setDoNotTouch 1
}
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

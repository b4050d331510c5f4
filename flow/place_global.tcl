source flow/load.tcl
load_stage 5_power

check_unconstrained
check_macros
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the adc_clk reset synchronizer, root of every adc_clk reset, fixed by its pin; in the
# block the placer put it in the west table column, whose SRAMs the reset tree then crossed
if {$reset_synchronizer_inset ne ""} {
  set pin_y [[[lindex [[$block findBTerm adc_rst_n] getBPins] 0] getBBox] yMin]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set y [expr {$row_y + ($pin_y - $row_y) / [$site getHeight] * [$site getHeight]}]
  set x [expr {$row_x + round($reset_synchronizer_inset * $dbu) / [$site getWidth] * [$site getWidth]}]
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      set orient [$candidate getOrient]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_adc_reset.stage*_q* [$inst getName]]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
}

# the sequencer port's synchronizer and bypass join adc_rst_n only after global placement,
# so that the placer sees the net from the pin to the adc_clk reset synchronizer alone, as
# before they existed
set raw [[$block findBTerm adc_rst_n] getNet]
set apart [odb::dbNet_create $block adc_rst_n_placement]
set detached {}
foreach iterm [$raw getITerms] {
  if {[string match u_adc_reset.* [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $apart
  lappend detached $iterm
}
if {![llength $detached]} {
  flow_fail "placement: nothing but u_adc_reset on adc_rst_n"
}

# density screens in the congested channel mouths
set mouths [channel_mouths]
set screens {}
foreach slice $mouth_screens {
  lassign [dict get $mouths $slice] x0 y0 x1 y1
  set screen [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $screen setMaxDensity $mouth_screen_density
  lappend screens $screen
}

# and a lower density over whole channels, whose only way out for the wires is the mouth
foreach slice $channel_screens {
  lassign [dict get $mouths $slice] - y0 - y1
  set even [[$block findInst u_table.u_slice_$slice.u_even.u_macro] getBBox]
  set screen [odb::dbBlockage_create $block [$even xMin] $y0 [$even xMax] $y1]
  $screen setMaxDensity $channel_screen_density
  lappend screens $screen
}

global_placement -timing_driven -routability_driven -density $place_density

# the screens shape global placement alone; legalization would empty the mouths
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

foreach iterm $detached {
  $iterm disconnect
  $iterm connect $raw
}
odb::dbNet_destroy $apart
puts "placement: [llength $detached] pins joined adc_rst_n again"

# buffers of timing-driven placement join the supplies too; the cells are not
# on rows yet, so the grid itself is checked after legalization
global_connect
check_supplies {VDD VSS} 0

save_stage 6_place_global
write_verilog $build_dir/6_place_global.v
write_def $build_dir/6_place_global.def

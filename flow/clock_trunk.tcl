source flow/load.tcl
load_stage 8_place_detail

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set bands [macro_bands]
dict with bands {}
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($south_band_top + $north_band_bottom) / 2}]

# the table slices by the middle of their channels; with table_regions_by_slice each
# slice's channel is a region of its own, since the tree builder, which does not see the
# SRAMs, otherwise joins sinks of two channels and its wires go round the SRAMs between them
set slice_middles {}
foreach slice {0 1 2 3} {
  set even [[$block findInst u_table.u_slice_$slice.u_even.u_macro] getBBox]
  set odd [[$block findInst u_table.u_slice_$slice.u_odd.u_macro] getBBox]
  lappend slice_middles $slice [expr {([$even yMin] + [$odd yMax]) / 2 / $dbu}] [expr {[$even xMin] == [$core xMin]}]
}
proc table_region {side y} {
  global slice_middles table_regions_by_slice
  if {!$table_regions_by_slice} {
    return table_$side
  }
  set best {}
  foreach {slice middle west} $slice_middles {
    if {$west != ($side eq "west")} continue
    if {$best eq "" || abs($y - $middle) < abs($y - $best_middle)} {
      set best $slice
      set best_middle $middle
    }
  }
  return table_${side}_$best
}

# regions of the sample clock's sinks
proc region_of {x y} {
  global table_west table_east north_band_bottom south_band_top south_channel centre_x
  if {$y >= $north_band_bottom} {
    if {$x <= $table_west} { return [table_region west $y] }
    if {$x >= $table_east} { return [table_region east $y] }
    return north_strip
  }
  if {$y <= $south_band_top + $south_channel} { return south }
  return [expr {$x < $centre_x ? "middle_west" : "middle_east"}]
}

set clock_net [$block findNet adc_clk]
set regions {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend regions [region_of [expr {$x / $dbu}] [expr {$y / $dbu}]] [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# a tap sits at the mean of its sinks; a table column's at the mouth of its channels
proc tap_point {region sinks} {
  global table_west table_east
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  if {[string match table_west* $region]} { set x [expr {$table_west + 15.0}] }
  if {[string match table_east* $region]} { set x [expr {$table_east - 15.0}] }
  list $x $y
}

# buffers along a path of points, one every trunk_step; returns the last net
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_nets {}
set trunk_count 0
proc lay_path {name points net} {
  global block trunk_master trunk_step trunk_nets trunk_count dbu
  set cells {}
  set carried 0.0
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point qx qy
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    set along $carried
    while {$along < $length} {
      set fraction [expr {$along / $length}]
      lappend cells [list [expr {$px + ($qx - $px) * $fraction}] [expr {$py + ($qy - $py) * $fraction}]]
      set along [expr {$along + $trunk_step}]
    }
    set carried [expr {$along - $length}]
    lassign $point px py
  }
  lappend cells [lindex $points end]
  set index 0
  foreach cell $cells {
    lassign $cell x y
    set buffer [odb::dbInst_create $block $trunk_master "clock_${name}_buffer_$index"]
    set out [odb::dbNet_create $block "clock_${name}_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    $out setSigType CLOCK
    lappend trunk_nets [$out getName]
    set net $out
    incr index
    incr trunk_count
  }
  return $net
}

# sinks come off the port's net, which then feeds only the trunk
foreach {region sinks} $regions {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
}
set pin [[lindex [[$block findBTerm adc_clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
set trunk_y [expr {$south_band_top + $south_channel / 2}]
set middle [lay_path trunk [list [list [expr {$core_x0 + 5.0}] $pin_y] [list [expr {$core_x0 + $trunk_corner_x}] $pin_y] \
  [list [expr {$core_x0 + $trunk_corner_x}] $trunk_y] [list $centre_x $trunk_y] [list $centre_x $centre_y]] $clock_net]

# from the middle to each region's tap, upright first
foreach {region sinks} $regions {
  lassign [tap_point $region $sinks] tap_x tap_y
  set tap [lay_path $region [list [list $centre_x $centre_y] [list $centre_x $tap_y] [list $tap_x $tap_y]] $middle]
  set trunk_nets [lrange $trunk_nets 0 end-1]
  $tap rename clock_tap_$region
  foreach sink $sinks {
    [lindex $sink 0] connect $tap
  }
  puts [format "clock: region %-12s %4d sinks, tap at %.0f %.0f on %s" $region [llength $sinks] $tap_x $tap_y [$tap getName]]
}
puts "clock: $trunk_count trunk buffers"

# the trunk up to the taps keeps its cells, on double-width, double-spaced
# Metal4 and Metal5; the tree builder buffers the tap nets
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  set net [$block findNet $name]
  $net setDoNotTouch 1
  set driver [[$net getFirstOutput] getInst]
  $driver setDoNotTouch 1
}

detailed_placement
global_connect
check_supplies {VDD VSS}
save_stage 10_clock_trunk

source flow/load.tcl
load_stage 4_scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supplies: the SRAMs' array and periphery both run on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails under TopMetal1 straps, all running from edge to edge. Each tap
# continues into the core as a strap of its own rail, each channel between SRAMs in a
# row holds one strap of each rail, and the regular straps keep clear of both.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tap_straps {}
foreach fraction [concat $north_taps $south_taps] {
  set centre [expr {$fraction * $die_width}]
  foreach {net shift} [list VDD -$tap_offset VSS $tap_offset] {
    lappend tap_straps $net [expr {round(($centre + $shift) * 200) / 200.0}]
  }
}

set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend macro_spans [$box yMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set channel_straps {}
set channels {}
dict for {row spans} $macro_spans {
  set spans [lsort -real -index 0 $spans]
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    if {$x1 - $x0 >= $core_strap_pitch} continue
    lappend channels $x0 $x1
    lappend channel_straps VDD [expr {round(($x0 + $channel_strap_inset) * 200) / 200.0}] \
      VSS [expr {round(($x1 - $channel_strap_inset) * 200) / 200.0}]
  }
}

set straps [concat $tap_straps $channel_straps]
for {set x [expr {$core_x0 + $core_strap_offset}]; set k 0} {$x < $core_x1 - $core_strap_width} {set x [expr {$x + $core_strap_pitch / 2}]; incr k} {
  set clear 1
  foreach {net tap_x} $tap_straps {
    if {abs($x - $tap_x) < $tap_strap_clearance} {
      set clear 0
    }
  }
  foreach {x0 x1} $channels {
    if {$x > $x0 - $tap_strap_clearance / 2 && $x < $x1 + $tap_strap_clearance / 2} {
      set clear 0
    }
  }
  if {$clear} {
    lappend straps [expr {$k % 2 ? "VDD" : "VSS"}] $x
  }
}

# strap width against the current at 1.25 times the planned peak, shared by
# the rail's straps; the worst strap is taken to carry twice its share
proc dc_limit {layer} {
  global tech_lef
  set handle [open $tech_lef]
  set text [read $handle]
  close $handle
  if {![regexp "LAYER $layer\\s.*?DCCURRENTDENSITY AVERAGE (\[0-9.\]+) ;" $text -> limit]} {
    flow_fail "no DC current density for $layer"
  }
  return $limit
}
set rail_current [expr {$peak_power_mw / $supply_volts * $power_scale}]
foreach net {VDD VSS} {
  set count 0
  foreach {strap_net x} $straps {
    if {$strap_net eq $net} {
      incr count
    }
  }
  set strap_current [expr {2 * $rail_current / $count}]
  set least_width [expr {$strap_current / ($current_share * [dc_limit TopMetal1])}]
  puts [format "power: %s has %d straps, %.2f mA at most in each, least width %.2f um" $net $count $strap_current $least_width]
  if {$least_width > $core_strap_width} {
    flow_fail "$net straps of $core_strap_width um carry under [format %.2f $strap_current] mA"
  }
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {net x} $straps {
  set width [expr {[lsearch -exact $tap_straps $x] >= 0 ? $tap_strap_width : $core_strap_width}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -pitch $core_strap_pitch \
    -offset [expr {$x - $core_x0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
puts "power: [expr {[llength $straps] / 2}] TopMetal1 straps, [expr {[llength $tap_straps] / 2}] under taps, [expr {[llength $channel_straps] / 2}] in [expr {[llength $channels] / 2}] channels"

# SRAMs: Metal5 straps across the upright Metal4 supply pins and under the
# TopMetal1 straps, one grid for each master and orientation, since the pins of
# VDD and VDDARRAY flip with MX
set macro_groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict lappend macro_groups "[$master getName],[$inst getOrient]" [$inst getName]
}
set index 0
dict for {key names} $macro_groups {
  if {![dict exists $macro_straps $key]} {
    flow_fail "no Metal5 straps planned for $key"
  }
  set grid macro_$index
  incr index
  define_pdn_grid -macro -name $grid -instances $names -voltage_domains CORE -halo 1.0
  foreach {net first pitch count} [dict get $macro_straps $key] {
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -nets $net \
      -offset $first -pitch $pitch -number_of_straps $count
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# edge bars, jumpers and taps
source flow/power_edges.tcl

check_supplies {VDD VSS}
save_stage 5_power

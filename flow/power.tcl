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

# core: Metal1 rails under TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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

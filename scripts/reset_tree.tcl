set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
# a test may tighten the bound, never loosen it
set bound 3.0
if {[info exists ::env(CHECK_TIGHTEN)]} {
  set bound [expr {min($bound, $::env(CHECK_TIGHTEN))}]
}

# the views that sign-off reads: the flow platform's cells and table SRAM, the kit's
# snapshot SRAM
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design ical_top
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures {}

# a pin driven by the test_mode port, through the port's buffers
proc from_test_mode {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name $net] eq "test_mode"} {
      return 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return 0
}

# the synchronizer and the scan bypass behind it
set sync [get_cells -quiet u_adc_reset.stage2_q*]
if {[llength $sync] != 1} {
  puts "FAIL no single u_adc_reset.stage2_q register"
  exit 1
}
set origin [get_pins -of_objects $sync -filter "direction == output"]
set bypass {}
set queue [list $origin]
while {[llength $queue]} {
  set queue [lassign $queue driver]
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      lappend queue [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[string match sg13g2_mux2_* $master]} {
      if {[from_test_mode [get_pins -of_objects $cell -filter "lib_pin_name == S"]]} {
        lappend bypass $cell
      }
    }
  }
}
if {[llength $bypass] != 1} {
  puts "FAIL the synchronizer's output feeds no single scan bypass"
  exit 1
}

# the distribution from the bypass: buffers up to each region's stage, then the tree
set start [get_property $origin arrival_max_rise]
set queue [list [list [get_pins -of_objects $bypass -filter "direction == output"] 0]]
set stages 0
set clears 0
set outside 0
set latest 0.0
set latest_pin ""
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry driver below
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set stage [regexp {^reset_region_[0-9]+$} $name]
      if {!$below && [regexp {^sg13g2_buf_[12]$} $master]} {
        lappend failures "$name ($master) stands on the way to a region's stage"
      }
      incr stages $stage
      lappend queue [list [get_pins -of_objects $cell -filter "direction == output"] [expr {$below || $stage}]]
      continue
    }
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
      lappend failures "[get_full_name $pin] ($master) is no clear pin"
      continue
    }
    incr clears
    if {!$below} {
      incr outside
    }
    set arrival [expr {[get_property $pin arrival_max_rise] - $start}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
}
if {$clears == 0} {
  lappend failures "no clear pin behind the bypass"
}

# every other clear pin of the domain is a synchronizer's or tied off
set reached [dict create]
set queue [list [get_pins -of_objects $bypass -filter "direction == output"]]
while {[llength $queue]} {
  set queue [lassign $queue driver]
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      lappend queue [get_pins -of_objects $cell -filter "direction == output"]
    } else {
      dict set reached [get_full_name $pin] 1
    }
  }
}
set missed {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set cell [get_cells -of_objects $pin]
  set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {![llength $clock] || "adc_clk" ni [lmap found [get_property $clock clocks] {get_name $found}]} continue
  if {[dict exists $reached [get_full_name $pin]] || [string match u_adc_reset.stage* [get_full_name $cell]]} continue
  # a tie cell, through the buffers and inverters that the repairs put after it
  set source $pin
  set tied 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == output"]
    if {![llength $driver]} break
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match sg13g2_tie* $master]} {
      set tied 1
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} break
    set source [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  if {!$tied} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  lappend failures "[llength $missed] clear pins of adc_clk registers outside the distribution, first [lindex $missed 0]"
}
if {$outside} {
  lappend failures "$outside clear pins reached without a region's stage"
}
puts [format "reset tree: %d clear pins behind %d region stages, the latest %s %.3f ns after the synchronizer's output (bound %.1f ns)" \
  $clears $stages $latest_pin $latest $bound]
if {$latest > $bound} {
  lappend failures [format "%s is %.3f ns after the synchronizer's output, over %.1f ns" $latest_pin $latest $bound]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "reset tree: FAIL"
  exit 1
}
puts "reset tree: PASS"

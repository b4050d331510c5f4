source flow/settings.tcl
source flow/checks.tcl

set_thread_count $threads

proc read_libraries {{only {}}} {
  global tech_lef cell_lef sram_dir macro_masters corners macro_corners platform_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  set loaded [expr {[llength $only] ? $only : [dict keys $corners]}]
  define_corners {*}$loaded
  foreach corner $loaded {
    set suffix [dict get $corners $corner]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $macro_corners $corner].lib
    }
  }
}

proc read_constraints {} {
  global func_sdc platform_dir dont_use_cells
  read_checked_sdc $func_sdc
  # scan_en stays free in the layout, so that its buffer tree is sized and the
  # shift paths get their hold repair; sign-off holds it by mode
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# with built, the clocks are propagated and the port budgets follow the tree
proc load_stage {name {only {}} {built 0}} {
  global build_dir
  read_libraries $only
  read_db $build_dir/$name.odb
  set ::clock_tree_built $built
  read_constraints
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# the floorplan's bands, from the placed macros, in microns
proc macro_bands {} {
  global table_sram snapshot_sram
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bands [dict create table_west 0.0 table_east 1e9 north_band_bottom 1e9 south_band_top 0.0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $table_sram} {
      dict set bands north_band_bottom [expr {min([dict get $bands north_band_bottom], [$box yMin] / $dbu)}]
      if {[$box xMin] == [$core xMin]} {
        dict set bands table_west [expr {max([dict get $bands table_west], [$box xMax] / $dbu)}]
      } else {
        dict set bands table_east [expr {min([dict get $bands table_east], [$box xMin] / $dbu)}]
      }
    } elseif {$master eq $snapshot_sram} {
      dict set bands south_band_top [expr {max([dict get $bands south_band_top], [$box yMax] / $dbu)}]
    }
  }
  return $bands
}

# the inner end of each table channel, between a slice's even and odd SRAM, in database units
proc channel_mouths {} {
  global table_sram mouth_depth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [expr {round($mouth_depth * [$block getDbUnitsPerMicron])}]
  set mouths {}
  foreach slice {0 1 2 3} {
    set even [[$block findInst u_table.u_slice_$slice.u_even.u_macro] getBBox]
    set odd [[$block findInst u_table.u_slice_$slice.u_odd.u_macro] getBBox]
    if {[$even xMin] == [$core xMin]} {
      dict set mouths $slice [list [expr {[$even xMax] - $depth}] [$odd yMax] [$even xMax] [$even yMin]]
    } else {
      dict set mouths $slice [list [$even xMin] [$odd yMax] [expr {[$even xMin] + $depth}] [$even yMin]]
    }
  }
  return $mouths
}

# a slew bound on some nets alone: every other net is held for that one repair, and
# Liberty's limits hold again after it
proc repair_slew_of {nets slew} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set_max_transition $slew [current_design]
  repair_design
  set_max_transition 1000 [current_design]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# worst setup slack of the clocks' own paths, leaving out the flow's bounds on the port
proc worst_clock_slack {} {
  set worst 1e9
  foreach clock {adc_clk seq_clk} {
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# the nets of pins over the slow-stage bound whose worst setup path lies within the window
# of the worst
proc repair_slow_stages {window} {
  global slow_stage_slew
  set worst [worst_clock_slack]
  set_max_transition $slow_stage_slew [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
  set_max_transition 1000 [current_design]
  set nets {}
  set over 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr over
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > $worst + $window} continue
    # the net goes in by its database name, since repair_slew_of compares those and the
    # timer drops the escapes of a bus bit (even_q[2] for even_q\[2\])
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [[sta::sta_to_db_net [lindex $net 0]] getName] 1
    }
  }
  puts [format "slow stages: %d pins over %.2f ns, %d nets within %.1f ns of the worst clock slack %.3f ns" \
    $over $slow_stage_slew [dict size $nets] $window $worst]
  repair_slew_of $nets $slow_stage_slew
}

# the raw adc_rst_n net runs across the die to the sequencer port's synchronizer, on the
# 3 ns closing that the timer does not follow through the clear arcs; a chain of repair
# buffers on it took over 2 ns, so it becomes one net from a strong port buffer, which the
# later repairs leave alone
proc build_closing_net {} {
  global closing_driver
  set synchronizer [get_pins u_adc_seq_reset.stage2_q*/RESET_B]
  if {[llength $synchronizer] != 1} {
    flow_fail "closing: the port's reset synchronizer not found"
  }
  set path [lindex [find_timing_paths -from [get_ports adc_rst_n] -to $synchronizer] 0]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [get_property $pin direction] eq "output"} {
      lappend buffers [get_full_name $cell]
    }
  }
  set buffers [lsort -unique $buffers]
  if {![llength $buffers]} {
    flow_fail "closing: no port buffer on adc_rst_n"
  }
  set port_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports adc_rst_n]] -filter "direction == input"]]]
  set chain [lsearch -all -inline -not -exact $buffers $port_buffer]
  puts "closing: [llength $chain] buffers taken off adc_rst_n, $port_buffer sized to $closing_driver"
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  replace_cell $port_buffer $closing_driver
  set block [ord::get_db_block]
  set inst [$block findInst $port_buffer]
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
  estimate_parasitics -placement
  report_checks -from [get_ports adc_rst_n] -to $synchronizer -digits 3
}

# extracted wires, read back at every corner
proc extract_and_read {spef} {
  global rcx_rules cut_ohms corners
  if {![info exists ::extraction_ready]} {
    dict for {layer ohms} $cut_ohms {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    set ::extraction_ready 1
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
}

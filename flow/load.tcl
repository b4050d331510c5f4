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
  global func_sdc platform_dir dont_use_cells repair_slew
  read_checked_sdc $func_sdc
  if {$repair_slew ne ""} {
    set_max_transition $repair_slew [current_design]
  }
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

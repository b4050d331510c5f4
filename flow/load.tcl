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
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc load_stage {name {only {}}} {
  global build_dir
  read_libraries $only
  read_db $build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

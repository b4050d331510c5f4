set out_dir $::env(CHECK_OUT)
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $lib_dir/sg13g2_sram/lef/$macro.lef
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(CHECK_DEF)
read_sdc constraints/ical_top_func.sdc
set_propagated_clock [all_clocks]

# one source at the middle of each tap pin
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach {net_name volts} {VDD 1.2 VSS 0.0} {
  set sources [open $out_dir/$net_name.loc w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / $dbu}]
        puts $sources [format "%.3f, %.3f, %.3f, %.1f" $x $y $size $volts]
      }
    }
  }
  close $sources
}

foreach {net_name volts} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -enable_em -vsrc $out_dir/$net_name.loc \
    -em_outfile $out_dir/$net_name.current.csv -voltage_file $out_dir/$net_name.voltage.csv
}

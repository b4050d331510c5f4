# the fall of adc_rst_n to seq_cmd_ready and seq_rsp_valid at their pins, through the clear
# arcs, on the routed layout with sign-off's parasitics of one corner
source flow/settings.tcl
set def $::env(CLOSING_DEF)
set spef $::env(CLOSING_SPEF)
set corner [expr {[info exists ::env(CLOSING_CORNER)] ? $::env(CLOSING_CORNER) : "slow"}]
if {![dict exists $corners $corner]} {
  puts "CLOSING FAIL no corner $corner"
  exit 1
}

# The 3 ns bound holds at the slow corner. The other corner is only measured, for the
# comparison with the timing models, unless a bound is given.
if {[info exists ::env(CLOSING_BOUND)]} {
  set bound $::env(CLOSING_BOUND)
} elseif {$corner eq "slow"} {
  set bound 3.0
} else {
  set bound ""
}
set suffix [dict get $corners $corner]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$suffix.lib]
foreach master $macro_masters {
  lappend libraries $sram_dir/lib/${master}_[dict get $macro_corners $corner].lib
}

foreach file [concat [list $def $spef $func_sdc $tech_lef $cell_lef] $libraries] {
  if {![file exists $file]} {
    puts "CLOSING FAIL no file $file"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def
read_spef $spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# sign-off and the timer leave clear arcs out by default
set ::sta_preset_clear_arcs_enabled 1

set worst 0.0
set count 0
foreach port {seq_cmd_ready seq_rsp_valid} {
  set paths [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port] -group_path_count 1]
  if {[llength $paths] != 1} {
    puts "CLOSING FAIL no path from the fall of adc_rst_n to $port"
    exit 1
  }
  set path [lindex $paths 0]
  set points [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  if {![llength [lsearch -all -glob $points u_adc_seq_reset.*]]} {
    puts "CLOSING FAIL the path to $port does not pass u_adc_seq_reset: [join $points { }]"
    exit 1
  }
  set arrival [sta::format_time [$path data_arrival_time] 4]
  report_checks -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port] -fields {slew cap} -digits 3
  puts [format "CLOSING %s falls %.3f ns after adc_rst_n" $port $arrival]
  set worst [expr {max($worst, $arrival)}]
  incr count
}
if {$count != 2 || $worst <= 0.0} {
  puts "CLOSING FAIL no arrival read"
  exit 1
}
if {$bound eq ""} {
  puts [format "CLOSING MEASURED the port closes %.3f ns after adc_rst_n falls at %s" $worst $suffix]
  exit 0
}
if {$worst > $bound} {
  puts [format "CLOSING FAIL the port closes %.3f ns after adc_rst_n falls, over %.3f ns" $worst $bound]
  exit 1
}
puts [format "CLOSING PASS the port closes %.3f ns after adc_rst_n falls, within %.3f ns" $worst $bound]

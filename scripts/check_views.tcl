# setup time or clock-to-output of each timed port at one corner, from the routed block with
# its parasitics or from its timing model in a wrapper; or the port delays and slacks of the
# routed block under one hand-off constraint file
source flow/load.tcl
source $::env(VIEWS_SESSION)

read_libraries [list $corner]

# the hand-off constraints of one mode as a chip team loads them, without the sign-off helper
if {$side eq "constraints"} {
  foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands $helper] ne ""} {
      puts "VIEWS helper $helper"
      exit 1
    }
  }
  read_verilog $netlist
  link_design $design_top
  read_spef -corner $corner $spef
  # The timer's with_output_to_variable runs its body in a frame of its own and hides an error,
  # so the outcome is kept in global variables.
  trace add execution source enter {apply {{call operation} {puts "VIEWS sourced [lindex $call end]"}}}
  with_output_to_variable messages { set ::failed [catch {read_sdc $::sdc} ::outcome] }
  trace remove execution source enter {apply {{call operation} {puts "VIEWS sourced [lindex $call end]"}}}
  puts -nonewline $messages
  if {![info exists failed] || $failed} {
    puts "VIEWS unread [string map {\n { }} [expr {[info exists outcome] ? $outcome : "read_sdc did not run"}]]"
    exit 1
  }
  foreach line [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages] {
    puts "VIEWS unread $line"
  }
  foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands $helper] ne ""} {
      puts "VIEWS helper $helper"
    }
  }
  write_sdc -digits 6 $written
  set_propagated_clock [all_clocks]
  foreach pin $references {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      puts "VIEWS reference $pin none"
      continue
    }
    puts "VIEWS reference $pin [get_property $found is_register_clock] [lmap clock [get_property $found clocks] {get_name $clock}]"
  }

  # worst slack of each port where sign-off ends its paths
  foreach {port side ends} $checks {
    set through [list -to [get_ports $port]]
    if {[llength $ends]} {
      set through [list -from [get_ports $port] -to [get_pins $ends]]
    }
    with_output_to_variable report [list report_checks {*}$through -path_delay $side -format end -digits 6]
    set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $report]
    if {![llength $slacks]} {
      puts "VIEWS slack $side $port [expr {[string match "*No paths*" $report] ? "none" : "unread"}]"
      continue
    }
    puts "VIEWS slack $side $port [tcl::mathfunc::min {*}[lmap {- value} $slacks {set value}]]"
  }
  puts "VIEWS end"
  exit 0
}

if {$side eq "block"} {
  read_verilog $netlist
  link_design $design_top
  read_spef -corner $corner $spef
} else {
  read_lef $lef
  read_liberty -corner $corner $model
  read_verilog $wrapper
  link_design $wrapper_top
}

# functional constraints, with no uncertainty and the port delays at zero, so that the
# figures are the block's own
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach {port clock direction} $ports {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

set number {(-?[0-9.]+)}
foreach {port clock direction} $ports {
  # an output's paths from its own clock alone, since the model's closing arcs also end there
  set through [expr {$direction eq "in" ? [list -from [get_ports $port]] : [list -from [get_clocks $clock] -to [get_ports $port]]}]
  with_output_to_variable report [list report_checks {*}$through -path_delay max -digits 4]
  if {[string match "*No paths*" $report]} {
    puts "VIEWS $port none"
    continue
  }
  set edges [regexp -all -inline -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $report]
  if {[llength $edges] != 6 || ![regexp -line "^\\s*$number\\s+data arrival time" $report -> arrival]} {
    puts "VIEWS $port unread"
    continue
  }
  set launch [lindex $edges 2]
  set capture [lindex $edges 5]
  if {$direction eq "out"} {
    puts "VIEWS $port [format %.4f [expr {$arrival - $launch}]]"
    continue
  }
  if {![regexp -line "^\\s*$number\\s+$number\\s+\[\\^v\] input external delay" $report -> external] || $external != 0.0
      || ![regexp -line "^\\s*$number\\s+data required time" $report -> required]} {
    puts "VIEWS $port unread"
    continue
  }
  puts "VIEWS $port [format %.4f [expr {($arrival - $launch) - ($required - $capture)}]]"
}

# fall of adc_rst_n through the model's closing arcs, with the drive and loads of the constraints
if {$side eq "model"} {
  foreach port $closing {
    set path [lindex [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port] -group_path_count 1] 0]
    if {$path eq ""} {
      puts "VIEWS closing $port none"
      continue
    }
    puts "VIEWS closing $port [format %.4f [sta::format_time [$path data_arrival_time] 4]]"
  }
}
puts "VIEWS end"
